=====================================================
t12: make signoff whole from a clean checkout
=====================================================

``make signoff`` ran whole on commit 0e7125c, in a fresh clone with an empty build folder, and passed: both levels gave SIGNOFF PASS with the outline goals, and every project check passed, with no step run by hand.
It took 1 h 26 min (01:41 to 03:07 on the machine's clock), on 15 cores and 48 GB.

.. code-block:: text

   SIGNOFF PASS attn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bastia_attn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: every level and check passed

``lock`` is not applicable in a clone outside the project's home, which holds no lock files to compare with; CI compares them on every landing.
Both levels' figures were written with ``--record`` into ``runs/signoff.csv``; the tile's rows did not change from t11, since its layout did not.

Steps
=====

``checks/step.sh`` wrote each step's wall time and the peak memory of its largest process; the thread counts are the ones pinned in the makefiles.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - wall
     - threads
     - peak memory
   * - tile synthesis, layout and views
     - 01:41:37
     - 194 s
     - 8
     - 1.4 GB
   * - tile sign-off, beside the steps below
     - 01:44:51
     - 1,933 s
     - 8 jobs
     - 6.9 GB
   * - top synthesis and layout
     - 01:44:51
     - 445 s
     - 8
     - 2.3 GB
   * - hand-off views
     - 01:52:17
     - 106 s
     - 8
     - 0.8 GB
   * - reset check, RTL and routed netlists
     - 01:54:03
     - 6 s
     - 4
     - 1.6 GB
   * - scan shift of both routed netlists
     - 01:54:09
     - 33 s
     - 4
     - 1.0 GB
   * - cell mix
     - 01:54:41
     - 21 s
     - 1
     - 0.5 GB
   * - power of the macro
     - 01:55:02
     - 788 s
     - 6
     - 6.6 GB
   * - flat timing, both modes
     - 02:08:11
     - 193 s
     - 4
     - 5.6 GB
   * - top sign-off, after the tile's
     - 02:17:04
     - 3,022 s
     - 12 jobs
     - 9.6 GB
   * - IR drop of both levels
     - 03:07:26
     - 0.3 s
     - 1
     -
   * - read-back of the hand-off views
     - 03:07:26
     - 15 s
     - 2
     - 0.9 GB

The top's DRC took 3,011 s of its sign-off, on the 347 of 1,734 windows that the command samples.

What changed since t11
======================

The tile is the layout of t11, bit for bit.
The top differs in two steps of its flow (commit 0e7125c):

- Input port buffers are held beside their pins through timing-driven placement. In t11 the placer had drawn ``op_data`` buffers up to 112 um into the macro (median 17 um), and the hand-off Liberty, whose input pins are one lumped capacitance each, read 45 port figures more than 5 ps away from the sign-off (h2). With the buffers held, the farthest ``op_data`` buffer of the routed top lies 22 um from its pin (median 11 um, to the cell's origin), and the read-back agrees with the sign-off at every port.
- The ECO stage repairs hold where extraction finds it under 3 ps. The first layout with held buffers showed one scan path in the mid-array stage at -1.6 ps hold at SS after extraction (``u_mid.tile_margin[5]`` to ``u_mid.res_out[11]``, 78 ps of clock skew between them); the repair inserted 118 buffers and rerouted 238 nets, with no router violation.

.. list-table::
   :header-rows: 1

   * - figure
     - t11
     - t12
   * - top setup slack, SS, ``func`` (sign-off, tiles by their views)
     - +11.9 ps (``op_valid``)
     - +17.5 ps (``u_ingress.bus_kv[285]`` to tile 7)
   * - top setup slack, SS, ``shift``
     - +263.2 ps
     - +342.8 ps
   * - top hold slack, FF
     - +6.9 ps
     - +8.4 ps
   * - flat timing across both routed levels, ``func``, setup / hold
     - +11.1 / +7.3 ps
     - +11.1 / +8.4 ps
   * - flat timing, ``shift``, setup / hold
     - +249.5 / +7.3 ps
     - +324.3 / +8.4 ps
   * - top static IR drop, VDD / VSS (limit 2%)
     - 1.12% / 1.32%
     - 1.12% / 1.56%
   * - IR drop of both levels added, VDD / VSS (limit 3%)
     - 1.41% / 1.69%
     - 1.41% / 1.93%
   * - top clock latency, skew, port skew at SS
     - 592, 30, 12 ps
     - 582, 29, 16 ps
   * - top's own placed cells, cell area, wire
     - 34,929, 6,043 um2, 390,888 um
     - 35,885, 6,110 um2, 398,927 um
   * - placed cells of both levels, SLVT share, flops behind gates
     - 642,465, 11.1%, 99.8%
     - 643,421, 11.2%, 99.8%
   * - top power, sustained run, sign-off at TT
     - 257.0 mW
     - 257.5 mW
   * - macro power at TT (p3 method), idle / half load of sustained
     - 0.023 / 0.571 (t11 layout)
     - 0.023 / 0.571, sustained 277.5 mW at 400 cycles a block
   * - hand-off views read back, figures over 5 ps of the sign-off
     - 45 of 3,254 (h2)
     - 0 of 3,254
   * - outline (goal 170,557 um2 top, 9,223 um2 tile)
     - 170,556.5 / 9,222.5 um2
     - same

The VSS drop at the top rose by 0.24 points with the held input buffers and the hold buffers, and stays under the top's 2% share.

Project checks
==============

.. code-block:: text

   pass  SLVT share 11.2% of 643421 cells, limit 35%
   pass  flops behind a clock gate 99.8% of 91961, limit 90%
   SCAN SHIFT PASS: 16 chains, 1489 shift cycles
   SCAN SHIFT PASS: 21 chains, 20694 shift cycles
   pass  idle/sustained 0.023 (limit 0.15, margin 0.127), 0.021 against blocks back to back
   pass  halfload/sustained 0.571 (limit 0.60, margin 0.029), 0.514 against blocks back to back
   flat-timing: func, whole design, setup at SS: WNS 11.1 ps, TNS 0.0 ps
   flat-timing: func, whole design, hold at FF: WNS 8.4 ps, TNS 0.0 ps
   flat-timing: shift, whole design, setup at SS: WNS 324.3 ps, TNS 0.0 ps
   flat-timing: shift, whole design, hold at FF: WNS 8.4 ps, TNS 0.0 ps
   pass  VDD: tile 0.29% + top 1.12% = 1.41% (limit 3.0%)
   pass  VSS: tile 0.37% + top 1.56% = 1.93% (limit 3.0%)
   check-views: compare: PASS, 3254 port figures within 5.0 ps of the sign-off's

The four-state reset check passed on the RTL and on both routed netlists.

Hand-off views
==============

After the run, the abstract's script was changed to leave M9 to the supply pins (commit bebfb0b), and ``make handoff check-views`` ran again on a copy of this build with that commit.
Only the LEF changed: the Liberty at SS, TT and FF and both SDC files came out byte for byte as in the run, and the read-back passed again, now also holding that M9 carries no obstruction.
The views handed over are those of this second pass, on the layout of t12.

Trial run
=========

Earlier the same day ``make signoff`` ran whole once in a fresh clone of commit d8fec66, before the changes above and before the macro's power and the views' read-back joined it, and passed too (1 h 57 min, top sign-off 4,512 s on a more loaded machine).

Not run, or left open
=====================

- The sign-off's DRC judged 347 of the top's 1,734 windows and 36 of the tile's 102; LVS traced the metal to the cells' pins without a device deck.
- The mutant survivors of both levels are those of t11; the clock gates' array-idle rule that catches four of them runs outside the sign-off (m2).
- The release run of both levels is recorded in ``r2_release.rst``.
