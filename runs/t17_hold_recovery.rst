==========================================================
t17: hold padding repaired at its causes, make signoff
==========================================================

Release 1.2 implements release 1.1's function again with the hold padding that the routed layout needs and no more (plan, Hold budget; design review H1 to H5).
``make signoff`` ran whole in a fresh clone of commit 7698e9a with an empty build folder, standing where the lock files are, from 01:13 to 02:09 (56 min).

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bastia_attn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and check passed

Two builds on the way
=====================

Two earlier whole runs built the same layouts (the final DEFs of both levels are identical byte for byte) and failed one project check each. The first one's sign-off runs passed at both levels; the second was stopped during the top's sign-off, once the flat timing had failed, after the tile's had passed.

- On commit 29d816b the views' read-back failed. The hand-off constraints took each clock's reference register at SS alone, and the register port's, ``u_csr_cfg.state_q[0]``, arrived 7.3 ps off the sign-off's reference at FF, so the read-back found the hold of the 62 register port pins 7.3 ps from the sign-off's, over the check's 5 ps. The hand-off constraints now take the register nearest the mean at SS and FF together (``flow/bastia_attn/handoff_sdc.tcl``), and the read-back of this run lies within 0.5 ps there.
- On commit 1386bb5 the final flat timing failed at FF without a verdict: the hand-off constraints, written in a session of both corners, named the slow library in each driving cell, which a session at FF cannot read. They are now written without it.

What changed in the flow
========================

- The tree stage has no hold repair of its own; its setup repair still pads ends that miss hold, with no margin.
- The global route stage repairs hold first, only at ends that miss the margin (3 ps at the top, 8 ps in the tile, on top of the SDC's 8 ps), in the session that also times SS; at the top the net where each ``op_data``, ``op_valid`` and ``res_ready`` pin first fans out is kept whole for the repair, so that each pin gets one chain.
- The ECO stage of both levels reads the sign-off's extraction of the routed DEF (``flow/extract_rc.tcl``) in the functional mode at SS and FF and in the shift mode at FF, takes out each hold buffer whose removal leaves every scene at the margin and 2 ps more (``flow/lib/hold.tcl``), pads what misses, and reroutes the nets it touched.
- A hold stage after the ECO reads the sign-off's extraction of the ECO's result and pads what the reroute left under the margin.
- The tile's setup repair on global routes aims 12 ps past zero, where it aimed 5.
- The final flat timing reads the hand-off constraints (see below).

Hold buffers
============

By the stage in whose DEF each final hold buffer first stands, and by cone (``make report-hold-cone``; release 1.1 from the build of c5):

.. list-table::
   :header-rows: 1

   * - hold buffers
     - 1.1 top
     - 1.2 top
     - 1.1 tile
     - 1.2 tile
   * - all
     - 9,007
     - 4,554
     - 1,339
     - 1,004
   * - first in the tree stage / global route / ECO / hold stage
     - 6,120 / 2,717 / 170 / -
     - 65 / 4,463 / 24 / 2
     - 855 / 484 / 0 / -
     - 28 / 794 / 180 / 2
   * - taken out by the ECO as surplus
     - -
     - 1,645
     - -
     - 12
   * - operand inputs (``op_data``; in the tile ``bus_in``): on each pin's own chain / after its first fan-out
     - 3,251 / 2,734
     - 3,193 / 45
     - 44 / 1,065
     - 32 / 857
   * - the other inputs
     - 94
     - 81
     - 91
     - 48
   * - elsewhere (register to register, mostly scan hops)
     - 2,928
     - 1,235
     - 139
     - 67

In the tile the padding of an operand bit stands after its feedthrough repeater, on the branch to its entry register, so that the feedthrough is not delayed; there one chain a register is one chain a bit.

The plan's reference is 4,332 buffers at the top, derived from release 1.1's layout.
The same budget on t17's own layout (``make report-hold-budget``, margin 3 ps) needs 4,884 buffers of 12.8 ps or 4,093 of 16.2 ps: 3,463 or 2,784 on ``op_data``, 1,119 or 1,027 on the scan hops, 210 on the register paths and 92 or 72 on the other inputs.
t17's 4,554 thus lie within its own derived figure, and stand 222 above the plan's reference because t17's tree needs more on the scan hops (1,119 against 433 in 1.1's) and on the register paths (210 against 12): the top was placed and its tree built again, since the tile's new views changed the top's synthesis, and its worst scan hop lacks 27.3 ps of hold without its padding where 1.1's lacked 20.4 ps.
The ``op_data`` cones hold 3,238 buffers, between their needs with either cell.

An earlier trial of the same flow without the kept nets, on release 1.1's tile views, left 2,429 of its ``op_data`` buffers after the input buffer, a chain for each entry register, in about 230 of the 768 bits; keeping the net whole leaves 45.

Timing
======

.. list-table::
   :header-rows: 1

   * - check
     - 1.1 (t16)
     - 1.2 (t17)
     - worst path in t17
   * - tile sign-off, setup at SS / hold at FF
     - +4.3 / +7.1 ps
     - +5.2 / +8.0 ps
     - ``bus_in_q[100]`` to ``bus_out_q[84]`` (feedthrough); ``bus_in_kv[290]`` to ``entry_kv[290]``
   * - top sign-off, setup at SS / hold at FF
     - +15.0 / +9.0 ps
     - +44.8 / +3.1 ps
     - ``op_valid`` to ``u_ingress.op_ready``; ``u_egress.res_data[326]`` to ``u_egress.deskew_first[202]``
   * - flat timing, func, setup at SS / hold at FF
     - +0.3 / +7.7 ps
     - +17.8 / +1.2 ps
     - into ``u_pe.accumulator_low[1][8]`` of a PE in tiles 1 and 2; the scan input of ``u_mid.tile_shift[3]``
   * - flat timing, shift, setup / hold
     - +253.4 / +7.7 ps
     - +249.0 / +1.2 ps
     -
   * - flat timing on the sign-off's extraction of both levels, func
     - +16.8 / +8.2 ps (t12, h3)
     - +23.8 / +3.1 ps
     -

Flat timing reads the router's extraction of both levels, one corner a session; the fast library's default XOR and XNOR groups are timed there and by the sign-off, which gave the hold figures above.
In release 1.1 the tile's merge lane adder (into ``u_merge.lane[23]``) had +7.3 ps at SS on the router's extraction; with the setup aim of 5 ps a trial of 1.2's flow left it at +5.7 ps, which then bounded flat setup, and with the aim of 12 ps the tile's worst register path has +17.8 ps.

Why flat timing read the top's inputs worse than the top's sign-off
--------------------------------------------------------------------

The top's constraints take the port budgets from the register nearest the mean clock arrival (``at_mean_arrival``).
The top's sign-off times the tiles by their views, so the mean is that of the top's own 10,355 registers; a flat run links the tiles' netlists, and the mean takes in their 82,448 registers too.
On release 1.1's final layouts (the build of c5), in a session at SS with the router's extraction, the input budget of ``op_valid`` starts at 609.8 ps with the top alone and at 622.2 ps flat, 12.4 ps later, which is all of the difference on the path into ``u_ingress.op_ready`` (+12.7 ps alone, +0.3 ps flat).
On t17's layout at FF the flat reference came 3.1 ps earlier than the top's, and read the hold of ``u_ingress.entry0[75]`` at -0.3 ps where the top alone reads +2.8 ps.
The macro's budgets are the hand-off constraints', which name the top's own reference registers, so the final flat timing and ``make flat-timing-signoff-rc`` now read ``build/handoff/bastia_attn_MODE.sdc``.

Figures against release 1.1
===========================

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (t16)
     - 1.2 (t17)
     - why it moved
   * - cells: tile, top, macro
     - 38,310, 38,083, 651,043
     - 37,933, 33,909, 640,837
     - 335 fewer hold buffers and 42 fewer other cells a tile; 4,453 fewer hold buffers and 279 more other cells at the top, whose placement and tree were made again
   * - hold buffers: tile, top, macro
     - 1,339, 9,007, 30,431
     - 1,004, 4,554, 20,618
     - as above
   * - SLVT share
     - 11.0%
     - 12.5%
     - the tile's setup aim of 12 ps: 4,822 SLVT cells a tile against 4,323
   * - gated-flop share
     - 99.7% of 92,803
     - 99.7% of 92,803
     - unchanged
   * - IR drop, tile / top / together (VDD, VSS)
     - 0.30 / 1.12 / 1.42%, 0.31 / 1.35 / 1.67%
     - 0.30 / 1.11 / 1.41%, 0.30 / 1.20 / 1.50%
     - the top's new placement; its worst VSS point is in the mid-array stage
   * - macro power at TT, sustained at 400 cycles a block
     - 277.8 mW
     - 275.3 mW
     - hold buffers 4.6 mW against 6.8 mW at sustained load; more leakage in the tiles
   * - idle / sustained, half load / sustained
     - 0.023, 0.5708 (margin 0.0292)
     - 0.024, 0.5714 (margin 0.0286)
     - the recovery takes more from sustained power than from half-load power, so the half-load ratio rises a little
   * - stream inputs' hold at FF in the hand-off models (Liberty, worst)
     - +25.7 ps
     - +3.7 ps (``op_data``)
     - the padding that routing did not need is gone

Power by kind
=============

Dynamic power at TT by kind, from ``make power-macro`` on both builds (mW); the clock network holds the clock tree buffers and gates, and leakage is that of all cells:

.. code-block:: text

   by kind (mW)            clock  registers       hold      logic    leakage
   1.1 sustained  top      3.508      6.309      2.171      4.192     0.0726
   1.1 sustained  tiles   58.580    110.532      4.603    116.624     2.2290
   1.2 sustained  top      3.358      6.425      1.047      4.327     0.0787
   1.2 sustained  tiles   58.625    110.468      3.582    115.826     2.2944
   1.1 halfload   top      2.701      3.429      1.057      2.058     0.0751
   1.1 halfload   tiles   33.802     58.636      2.020     52.459     2.3358
   1.2 halfload   top      2.625      3.500      0.500      2.115     0.0809
   1.2 halfload   tiles   33.828     58.599      1.583     52.082     2.4125
   1.1 idle       top      1.785      0.394      0.000      0.000     0.0871
   1.1 idle       tiles    0.988      0.044      0.000      0.000     3.1085
   1.2 idle       top      1.792      0.415      0.000      0.000     0.0949
   1.2 idle       tiles    0.990      0.044      0.000      0.000     3.2042

The hold buffers of 1.2 draw 4.6 mW at sustained load (back to back) against 6.8 mW, 1.1 mW of it at the top against 2.2 mW.
The tiles' leakage rises by 3% with their SLVT cells.

The other checks
================

- ``lock`` passed at both levels (the run stood where the lock files are); coverage was 100% of lines and branches at both levels; mutants with the gate rules caught 100% and 100% of control at the tile and 100% and 95% at the top, and by the design's own testbench alone, which binds at a release, 100% and 85% at the tile and 96.7% and 80% at the top, as in t16 (the RTL and the testbench did not change).
- The scan shift of all 21 chains passed on the routed netlists with the chain lengths and inversions of t16; the sign-off's shift setup is +1,924 ps (tile) and +264.1 ps (top).
- ``make check-views`` passed: all 3,254 port figures within 5 ps of the top's sign-off, the release named in the Liberty and the LEF; both GDS files carry their release label.
- ``make check-spares`` passed (worst register 40.6 um in the tile and 40.8 um at the top from its cluster), and so did the four-state reset check of the RTL and of the final netlists, the cell mix and the IR sum.
- The longest steps were the top's sign-off (1,676 s, at most 9.4 GB) and the tile's (1,473 s), which ran beside the top's layout and the checks.

Not run or not judged here: the rehearsals of a fix in spares (e1 to e3) were not run on 1.2's layouts; the skew of the top's entry registers toward the mean, 13.8 ps at FF in t17, was not taken (plan, Hold budget); the scan chains' order across clock-gate branches, which sets the scan hops' need, was not changed.
