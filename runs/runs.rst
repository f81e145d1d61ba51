====
Runs
====

One row a run that decided something; each has a record beside this table.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty, ideal clocks before the clock tree.
Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - t1
     - ``attn_tile``
     - detailed placement, no repair
     - -15.5
     - -11,440
     - not run
     - 8 gcell edges (trial global route)
     - not run
     - 36,057
     - 5,428
     - ``t1_first_placement.rst``
   * - t2
     - ``attn_tile``
     - detailed placement with repair
     - +3.6
     - 0
     - +0.7 (FF, scratch script)
     - not run
     - not run
     - 36,099
     - 5,658
     - ``t2_outline_and_feedthroughs.rst``
   * - t3
     - ``bastia_attn``
     - detailed placement with repair
     - +47.4
     - 0
     - not run
     - none (trial global route)
     - not run
     - 26,661 own, 16 tiles
     - 4,098 own (synthesis)
     - ``t3_top_placement.rst``
   * - t4
     - both, flat
     - placement, flat timing of all 16 tiles
     - +21.7
     - 0
     - +0.3 (FF, ideal clocks)
     - not run
     - not run
     - 604,245
     - not run
     - ``t4_flat_timing_placed.rst``
   * - t5
     - ``attn_tile``
     - routed, filled, GDS; full sign-off
     - +2.1 (sign-off, extracted)
     - 0
     - +7.7 (FF)
     - 4 gcell edges one track over the reserve; 0 after detailed route
     - 0
     - 37,956
     - 5,866
     - ``t5_port_budget_reference.rst``, ``t5_routed_tile.rst``
   * - t6
     - ``bastia_attn``
     - routed, filled, GDS; sign-off groups
     - +22.6 (sign-off, tiles by their views)
     - 0
     - +7.8 (FF)
     - 1 gcell edge at global route; 0 after detailed route
     - router 0; sign-off DRC no verdict, LVS 16 shorts
     - 36,760 own
     - 6,169 own
     - ``t6_top_route.rst``
   * - t7
     - ``attn_tile``
     - full sign-off, SIGNOFF PASS
     - +2.1
     - 0
     - +7.7 (FF)
     - none after detailed route
     - 0
     - 37,956
     - 5,814
     - ``t7_tile_signoff.rst``
   * - t8
     - both, flat
     - routed, flat timing of all 16 tiles, ``func``
     - +11.1
     - 0
     - +7.5 (FF)
     - not run
     - not run
     - 644,056
     - not run
     - ``t8_flat_timing_routed.rst``
   * - t9
     - both, flat
     - routed (t6 and t7), flat timing in the layout tool, ``func`` and ``shift``
     - +11.1 (``func``), +275.1 (``shift``)
     - 0
     - +8.0 (FF, both modes)
     - not run
     - not run
     - 644,056
     - not run
     - ``t9_flat_timing_timer.rst``
   * - t10
     - both
     - routed, filled, GDS; tie cells and test-control slew by ECO stages
     - +0.9 (tile), +17.6 (top), flow's extraction
     - 0
     - +8.0 (tile), +7.3 (top), FF
     - 0 after detailed route
     - router 0
     - 37,971; 34,929 own
     - 5,814 (tile)
     - ``t10_tie_cells_and_eco.rst``
   * - t11
     - both, and flat
     - full sign-off of both levels, project checks on the final databases
     - +2.1 (tile), +11.9 (top, sign-off), +11.1 (flat)
     - 0
     - +7.7 (tile), +6.9 (top, sign-off), +7.3 (flat), FF
     - 0 after detailed route
     - 0 (sign-off, 347 sampled windows at the top)
     - 642,465 with the top's own
     - 5,814 (tile)
     - ``t11_full_signoff.rst``
   * - t12
     - both, and flat
     - ``make signoff`` whole from a clean checkout; top input buffers held at their pins, hold repaired in the top's ECO
     - +2.1 (tile), +17.5 (top, sign-off), +11.1 (flat)
     - 0
     - +7.7 (tile), +8.4 (top, sign-off), +8.4 (flat), FF
     - 0 after detailed route
     - 0 (sign-off, 347 sampled windows at the top)
     - 643,421 with the top's own
     - 5,814 (tile)
     - ``t12_whole_signoff.rst``
   * - t13, t14
     - both, routed
     - ``make signoff`` whole from clean checkouts with the gate rules in the sign-off (t13) and the register cases of i2 (t14); the layouts of t12 DEF for DEF
     - +2.1 (tile), +17.5 (top, sign-off), +11.1 (flat)
     - 0
     - +7.7 (tile), +8.4 (top, sign-off), +8.4 (flat), FF
     - 0 after detailed route
     - 0 (sign-off, 347 sampled windows at the top)
     - 643,421 with the top's own
     - 5,814 (tile)
     - ``t14_whole_signoff.rst``
   * - t15
     - both, flat
     - routed (t14), flat timing with one corner a session, ``func`` and ``shift``
     - +11.1 (``func``), +324.3 (``shift``)
     - 0
     - +8.4 (FF, both modes)
     - not run
     - not run
     - 643,421 with the top's own
     - not run
     - ``t15_fast_library_arcs.rst``
   * - t16
     - both, routed
     - ``make signoff`` whole from a clean checkout with the spare clusters and the revision ties (release 1.1 base layers)
     - +4.3 (tile), +15.0 (top, sign-off), +0.3 (flat)
     - 0
     - +7.1 (tile), +9.0 (top, sign-off), +7.7 (flat), FF
     - 0 after detailed route
     - 0 (sign-off, sampled windows)
     - 651,043 with the top's own
     - 5,844 (tile)
     - ``t16_spare_cells.rst``
   * - t17
     - both, routed
     - ``make signoff`` whole from a clean checkout with the hold padding repaired at its causes (release 1.2)
     - +5.2 (tile), +44.8 (top, sign-off), +17.8 (flat)
     - 0
     - +8.0 (tile), +3.1 (top, sign-off), +1.2 (flat), FF
     - 0 after detailed route
     - 0 (sign-off, sampled windows)
     - 640,837 with the top's own
     - 5,814 (tile)
     - ``t17_hold_recovery.rst``
   * - e4
     - top, routed
     - the HELD change in metal on 1.2's final top, three trial routes (release 1.3)
     - +38.4 (top, router's extraction)
     - 0
     - +1.2 (top, router's extraction), FF; new paths +71.2
     - 0 after detailed route
     - 0 (sign-off, sampled windows)
     - 33,909 top's own, 0 added
     - unchanged
     - ``e4_held_trial.rst``
   * - t19
     - both, routed
     - ``make signoff`` whole from a clean checkout: 1.2's levels, the HELD ECO on the top, three sign-offs (release 1.3)
     - +5.2 (tile), +44.8 (top, sign-off), +17.8 (flat)
     - 0
     - +8.0 (tile), +2.7 (top, sign-off), +1.2 (flat), FF
     - 0 after detailed route
     - 0 (sign-off, sampled windows)
     - 640,837 with the top's own, 0 added by the ECO
     - 5,814 (tile)
     - ``t19_release_13.rst``
   * - t20, t21
     - both, routed
     - ``make signoff`` whole from a clean checkout: 1.2's levels, both ECOs, three sign-offs; the final top's failed in mutants on the read data check and passed again alone with the mended testbench (t21) (release 1.4)
     - +5.2 (tile), +44.3 (top, sign-off), +17.8 (flat)
     - 0
     - +8.0 (tile), +2.7 (top, sign-off), +1.2 (flat), FF; new paths +53.8
     - 0 after detailed route
     - 0 (sign-off, sampled windows)
     - 640,837 with the top's own, 0 added by the ECOs
     - 5,814 (tile)
     - ``t20_release_14.rst``

Records of runs that are not layouts:

- ``s1_sizing.rst``: the array size rule on the placed counts of t2 and t3;
- ``c1_scan_shift.rst``: the scan shift of the placed netlists of both levels;
- ``c2_project_checks.rst``: the project's own checks on bad inputs;
- ``m1_mutants.rst``: the mutants of both levels and their survivors;
- ``m2_gating_checks.rst``: the testbench rule that no tile clock gate passes an edge while the array is idle, run by ``make check-gating`` outside the sign-off, which catches the faults of survivors 92, 98, 99 and top 29;
- ``p1_power_estimate.rst``: the power estimate of the placed tile and its phase budget;
- ``r1_reset_netlist.rst``: the four-state reset check on the routed netlists of t6 to t8, which passes;
- ``p2_power_final.rst``: power of the routed tile of t7 from its own netlist's activity, idle / sustained 0.016 and half load / sustained 0.566 at TT;
- ``rtl_freeze.rst``: the RTL freeze and the outline it keeps;
- ``c3_clock_latency.rst``: the tile's clock arrivals by register, 21 ps of real spread at SS behind the 88 ps of the clock report;
- ``i1_register_port.rst``: the register port's access time on the RTL bench, longest 6 ``cfg_clk`` cycles as derived in the interface;
- ``h1_views_readback.rst``: the hand-off views of t11 read back in a one-instance wrapper from the LEF and Liberty; pins, arcs and budgets agree, and 1,640 of 3,254 port figures lie more than 5 ps from the sign-off's, so ``make check-views`` fails;
- ``h2_views_derates_references.rst``: the read-back with the chip's derates on the model's delay arcs and the sign-off's reference arrivals, and views from the top's parasitics extracted as the sign-off extracts them; 45 of 3,254 port figures stay more than 5 ps off, at ``op_data`` bits with long wires inside the macro;
- ``p3_macro_power.rst``: power of the whole routed macro of t11, the top and its 16 tiles, from the bench run on the final netlists of both levels, idle / sustained 0.023 and half load / sustained 0.571 at TT;
- ``r2_release.rst``: the release run of both levels on the build of t12, SIGNOFF PASS at both with every figure within its record;
- ``b2_bench_time.rst``: the run time of the testbench, 18% fewer instructions over the 11 runs with the same port traces;
- ``h3_tile_views_extraction.rst``: the tile's slow view written again from the sign-off's extraction and compared with the top's view (feedthroughs about 2 ps slower a tile), and flat timing of both levels on the sign-off's extraction, +16.8 ps setup and +8.2 ps hold;
- ``m3_gate_rules.rst``: the clock gate idle, load and PE rules at every gate cell, run as each level's extra testbench in the sign-off; every tile mutant caught, top survivor 93 only;
- ``i2_register_cases.rst``: a ``MARGIN`` or ``SHIFT`` write in flight at a first predict beat and ``rst_n`` inside a register access, each reached four times in every run of its test, for 1,431 more cycles.
- ``e1_rehearsal.rst``: a fix in spares rehearsed as a change of metal alone on copies of the final tile and top of t16, the top also changing one revision bit; SIGNOFF PARTIAL with frozen, routing and slack passing at both levels.
- ``e2_rehearsal_macro.rst``: the top holding the rehearsed tile in one database, with the top's fix and revision change; the rehearsed tile's abstract equals the signed-off one, and SIGNOFF PARTIAL with frozen, routing and slack passing;
- ``c4_hold_buffers.rst``: the top's 1,726 added hold buffers of t16, 1,514 of them on the operand inputs, placed once for each entry register instead of once for each pin; the flat setup path into ``op_ready`` carries two hold buffers from the tree stage that the routed layout does not need.
- ``r3_release.rst``: release 1.1, the release run of both levels on the build of t16 with ``lock`` applied, SIGNOFF PASS at both with every figure within its record.
- ``e3_rehearsal_gate_async.rst``: the rehearsals again with the tile's new register behind the spare clock gate and a new register of the register port on the asynchronous spare with its reset; SIGNOFF PARTIAL with frozen, routing and slack passing at the tile, the top and the top holding the rehearsed tile.
- ``c5_hold_budget.rst``: the hold budget of release 1.1's port groups at FF from the sign-off's extraction: the top's operand inputs need 54.9 ps a bit, 40.0 ps of it derate, and the top needs 4,332 hold buffers of ``BUFx2`` (3,510 of ``BUFx4``) where it holds 9,007, the tile 1,182 where it holds 1,339; the hold cone count corrected.
- ``r4_release.rst``: release 1.2, the release run of both levels on the build of t17 with ``lock`` applied, SIGNOFF PASS at both with every figure within its record.
- ``r5_release.rst``: release 1.3, the release run of the tile and of the ECO's top on the build of t19 with ``lock`` applied.
