=======================================
t11: both levels to GDS and sign-off
=======================================

Both levels were built from synthesis to a merged GDS in one build and went through the sign-off command, the tile first, and through the project's own checks on the final databases.
The layout is that of t10 with the top's last ECO, from commit 991e77d, with the top's ECO stage of commit f71c071; the RTL is frozen (``rtl_freeze.rst``).

How it ran
==========

``make signoff`` ran whole once on commit 991e77d.
The tile's sign-off passed in it, and the project's checks passed, but the top's sign-off failed ``electrical``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 184 s
           fail slew/func/SS: 79 pins over; worst load_slew13266/A 0.351 ns (at most 0.32), rebuffer4231/A 0.3509 ns (at most 0.32)

Two BUFx2 cells drove two branches of ``scan_en``, 40 and 39 loads, and no repair saw them while the test controls are held constant.
The top's ECO stage now lifts that case analysis, takes each such driver to BUFx12f and routes its nets again (2 cells, 4 nets, 0 router violations, setup and hold unchanged).
That run was stopped during DRC, and the steps after the top's layout were then run one at a time with the target's own commands: ``make gds-top handoff``, the reset check on the final netlists, the scan shift, the cell mix, flat timing and, last, ``signoff run signoff/bastia_attn.toml --record --out build/signoff/bastia_attn``.
The first such run passed every check up to LVS, and LVS itself, but failed the row for LVS in ``signoff/pending``, which had nothing left to fail under it (``fail pending/*: nothing fails under the pending row bastia_attn:lvs: remove the row``).
It was stopped, the rows of the top's LVS, DRC, levels and record and of the power ratio were taken out of ``signoff/pending``, and the top's sign-off ran again whole, with ``-j 12`` to shorten DRC.
The tile's sign-off of the whole run stands, since the tile did not change after it.

Tile
====

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 204 s
   PASS  drc          3 of 3 items passed, 1016 s
   PASS  gatesim      22 of 22 items passed, 1296 s
   PASS  power        3 of 3 items passed, 1853 s
   PASS  ir           2 of 2 items passed, 1914 s
   SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, SS, ``func`` (feedthrough ``res_in[280]`` to ``res_out[328]``)
     - +2.1 ps
     - 0
   * - hold slack, FF, ``func`` / ``shift``
     - +7.7 ps / +8.1 ps
     - 0
   * - setup slack, SS, ``shift``
     - +1,922 ps
     - 0
   * - clock latency, skew, port skew at SS; clock slew at TT
     - 246 ps, 23 ps, 16 ps; 27.4 ps
     - port skew 44 ps, slew 60 ps
   * - power, sustained run at TT
     - 15.28 mW (clock 3.07 mW, leakage 0.12 mW)
     -
   * - static IR drop
     - 0.37%
     - 1%
   * - lines and branches covered; mutants caught, all and control
     - 100% and 100%; 100% and 85%
     - 90%; 85% and 70%
   * - placed cells, utilization, wire
     - 37,971, 67.0%, 288,168 um
     - 56,000 cells

The tile's record in ``runs/signoff.csv`` was written by this run and then lost from the working tree before it was committed.
The tile's whole sign-off therefore ran once more on the same layout, with ``--record`` and its own output folder (``build/tile_record``), beside the top's last run, and gave SIGNOFF PASS with the same figures; its rows stand in ``runs/signoff.csv``.
They differ from t7 only in the cell area (5,814.45 against 5,813.79 um2, the 15 tie cells) and the wire length (288,168 against 288,147 um).

Top
===

The last run of the top passed every check (about 55 minutes on 12 cores, the last 37 beside the tile's record run above):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 387 s
   PASS  gatesim      22 of 22 items passed, 471 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  lvs          7 of 7 items passed, 855 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: attn_tile
   PASS  drc          3 of 3 items passed, 3193 s
           note: the deck ran on 347 of the die's 1734 windows; --seed draws others
           note: 215610 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bastia_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, SS, ``func`` / ``shift`` (tiles by their views)
     - +11.9 ps / +263.2 ps
     - 0
   * - hold slack, FF, both modes
     - +6.9 ps
     - 0
   * - clock latency, skew, port skew at SS; clock slew at TT
     - 592 ps, 30 ps, 12 ps; 30.5 ps
     -
   * - static IR drop, VDD and VSS
     - 1.12% and 1.32%; with the tile's 0.29% and 0.37%, 1.41% and 1.69%
     - 2% at the top, 3% for both levels
   * - power, sustained run at TT
     - 257.0 mW, of which 244.4 mW in the 16 tiles (each at its own run's 15.28 mW)
     -
   * - lines and branches covered; mutants caught, all and control
     - 100% and 100%; 96.7% and 80%
     - 90%; 85% and 70%
   * - placed cells of the top's own, cell area, wire
     - 34,929, 6,043 um2, 390,888 um
     - synthesized 21,670 against 1.5 x 34,000
   * - cells of both levels as sign-off counts them
     - 545,044
     -
   * - DRC, LVS, router violations
     - 0 in the 347 sampled windows; clean; 0
     -

The sign-off times the top by the tiles' views, so its setup slack leaves out the paths inside the tiles; flat timing below covers them.
DRC ran on a sample of a fifth of the die's windows, as the command draws them, and LVS traced the metal to the cells' pins without a device deck.

Project checks on the final databases
=====================================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset check, RTL and routed netlists (``make reset-check``, ``RESET_CHECK_STAGE=finish``)
     - pass; no control output unknown after either reset
   * - scan shift of the routed netlists (``make scan SCAN_STAGE=finish``)
     - pass; 16 chains of the tile (5,106 flops), 21 chains of the top (91,957 flops)
   * - cell mix (``make check-cell-mix CELL_MIX_STAGE=finish``)
     - pass; SLVT 11.1% of 642,465 cells (limit 35%), 99.8% of 91,961 flops behind a clock gate (limit 90%)
   * - flat timing, ``func``, both routed levels with extracted wires and propagated clocks
     - pass; setup +11.1 ps at SS, hold +7.3 ps at FF
   * - flat timing, ``shift``
     - pass; setup +249.5 ps at SS, hold +7.3 ps at FF
   * - power ratio of tile 0 on the routed tile with extracted wires, TT (``make power-ratio``)
     - pass; idle 1.6%, half load 56.6% of sustained (18.86 mW back to back)
   * - IR drop of both levels per rail (``make check-ir-sum``)
     - pass; VDD 0.29% + 1.12% = 1.41%, VSS 0.37% + 1.32% = 1.69% (limit 3%)

The flat groups, setup at SS and hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup
     - hold
   * - ingress to tile 7
     - +176.9
     - +175.0
   * - ingress to mid-array stage
     - +222.9
     - +125.3
   * - mid-array stage to tile 15
     - +211.1
     - +154.9
   * - stall to tiles 0 to 7
     - +250.7
     - +84.7
   * - stall into mid-array stage (from the ``res_ready`` port flop)
     - +216.4
     - +233.1
   * - stall from mid-array stage to tiles 8 to 15
     - +245.8
     - +102.0
   * - lanes of tile 15 to mid-array stage
     - +191.4
     - +208.4
   * - lanes from mid-array stage to west end
     - +158.2
     - +173.7

The power ratio ran on this build's tile after the whole run, with ``make power-ratio`` in place of the placed estimate that the target then still called.
The IR sum (``checks/ir_sum.py``) was written after the run and read the two sign-off reports of this build; ``make signoff`` now runs it after the top's sign-off.
It was seen to fail on a copy of the top's report with 2.72% on VSS (``fail  VSS: tile 0.37% + top 2.72% = 3.09% (limit 3.0%)``, exit 1) and on a missing report (exit 1).

The routed top's picture is ``doc/images/bastia_attn_routed.png`` and the routed tile's ``doc/images/attn_tile_routed.png``, both drawn from this build by ``make doc-pictures``.

Clock trees
===========

The flow's own reports (``finish_clock.rpt`` of each level) give, at SS:

- tile: mean arrival at the flops 247.5 ps (152.0 ps at FF), latency 219 to 307 ps, 88 ps of skew on the falling edge;
- top: mean arrival at the top's flops 573.8 ps, the tiles' clock pins 290 to 346 ps, so that a tile's flops, 247.5 ps further in, meet the top's; 26 to 32 ps of skew on ``cfg_clk``.
