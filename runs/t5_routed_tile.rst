==========================================
t5: routed tile and its first sign-off run
==========================================

The tile was taken from the t2 placement through the clock tree, global and detailed routing and fill to a merged GDS, with the port budgets of ``t5_port_budget_reference.rst``.
Every stage after placement times SS and FF together and saves its database (``cts``, ``groute``, ``route``, ``finish``).
The whole flow from the floorplan to the GDS takes about 4 minutes on 8 threads.

Clock tree and routing
======================

The tree is built from the south-edge clock pin through the tile-wide gate and the 178 group and PE gates, with SLVT buffers of the BUFx12 class and clock wires estimated on M5.
It has 331 buffers, and the tree builder reports a latency of 254 to 270 ps and 16 ps of skew at SS.
Extracted, the mean arrival at the registers is 247.5 ps at SS and 152.0 ps at FF, and sign-off measures 246 ps, 23 ps of skew, 16 ps of port skew and 27 ps of clock slew.

Global routing uses M2 to M6 for signals and M4 to M6 for the clock, with the platform's 25% reserve on each layer.
It ends with 5 gcell edges, and 4 after the incremental route behind the repairs, each one track over the reserve and none short of physical tracks.
They lie in one column at x = 28 um, where every feedthrough crosses the adders of the middle PE rows:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              238349        134865           56.58%             1 /  0 /  3
   M6              143377         91169           63.59%             1 /  0 /  1
   Total          1117776        505518           45.23%             3 /  0 /  5

More rounds of rip-up, a smaller reserve on M6 or on all layers, routability-driven placement and padding of the full adders each left 2 to 10 such edges, so none was kept.
Detailed routing closes with no violation in 8 s (3,742 markers after the first pass).
The kit has no antenna rules, and ``check_antennas`` finds nothing.

The GDS is streamed from the finished DEF by KLayout, with the kit's cell layouts in place of their LEF views and the platform's layer map, which puts pins on datatype 251; drc and lvs read it as it is.
The merge stops if a placed cell has no layout: given the RVT layouts alone, it stopped with ``gds: 124 cells have no layout, such as AND2x2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS WNS / TNS (ps)
     - hold FF WNS (ps)
     - hold SS WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - run time (s)
   * - placement (ideal clocks)
     - +3.6 / 0
     - not timed
     - not timed
     - 7 (trial route)
     - not run
     - 5,658
     - 19
   * - tree, before repair
     - -4.6 / -4.6
     - -21.3
     - -18.7
     -
     -
     -
     -
   * - tree and repair
     - +4.0 / 0
     - +8.2
     - +22.7
     -
     -
     - 5,825
     - 95
   * - global route, before repair
     - -2.2 / -2.2
     - +2.7
     - +18.8
     - 5
     -
     -
     -
   * - global route and repair
     - +4.2 / 0
     - +8.3
     - +19.5
     - 4 (incremental)
     -
     - 5,866
     - 30
   * - detailed route, extracted
     - +0.9 / 0
     - +8.0
     - +17.1
     -
     - 0
     - 5,866
     - 8 + 2

Hold repair added 963 buffers after the tree and 504 after global routing.
Their chains end at 542 data inputs, 528 of them on the entry registers behind ``bus_in_q`` and ``bus_in_kv``, whose inputs may change at the mean clock arrival (minimum budget 0) while those registers are clocked up to a derate later, and at 62 scan inputs.
Sign-off counts 37,956 placed cells of 5,814 um2 (67.0% of the core, taps included), 288,147 um of wire and 366,960 vias.

Sign-off
========

The first full run (``signoff run signoff/attn_tile.toml``, 43 minutes, most of it in the constraint audit) failed:

.. code-block:: text

   FAIL  structure    constant_output: 16 constant outputs not listed under [[allow]]: bus_out_q[240] ...
                      unread_input: 49 unread inputs not listed under [[allow]]: res_in[720] ...
   FAIL  parasitics   3076 of 44294 loaded nets have no or partial parasitics: bus_in_kind[0] ...
   FAIL  slack        hold/func/FF: -0.000606 ns, bus_in_kind[1] to entry_kind[1]$_DFF_P_/D
   ERROR power, ir    the bench does not build: Verilator threw signal 9
   ERROR gatesim      final/build: the bench does not build: Verilator threw signal 9
   ERROR record       runs/signoff.csv has no row for attn_tile

It passed placement, grid, routing, drc, lvs, equiv, rtl, crossings, electrical, corners, clocks, sdc (the new port budgets among them), constrained and exceptions.

The parasitics fault was in the names of the port buffers: ``feedthrough_bus_in_kv[316]`` ends in a bit index, so the timer read it as a member of an array and found no such instance in the SPEF (STA-1648).
The wires behind all 3,076 port buffers went untimed, and the FF hold miss on ``bus_in_kind[1]`` was the repeater's output wire timed as nothing.
The cells are now named without brackets (``feedthrough_bus_in_kv_316``), which changed no placement or slack in the flow.
The constant outputs (``bus_out_q[255:240]``, zero by design) and the unread inputs (``res_in[767:720]`` and ``test_mode``) need ``[[allow]]`` entries with their reasons in the configuration.
Signal 9 came while the machine had under 2 GB of memory free.

Rerun of the changed checks
===========================

``--only parasitics,slack,electrical`` on the renamed tile passed in 4 minutes:

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - rerun
   * - parasitics
     - 3,076 nets partial at each corner
     - pass
   * - setup, func, SS (ps)
     - +6.0
     - +2.1 (``res_in[280]`` to ``res_out[328]``)
   * - register setup, func, SS (ps)
     -
     - +17.2
   * - hold, func, FF (ps)
     - -0.6
     - +7.7 (``bus_in_kv[374]`` to ``entry_kv[374]``)
   * - hold, shift, FF (ps)
     -
     - +8.1

``--only gatesim,power,ir`` then ran alone, with 30 GB free, and passed in 34 minutes: the final netlist in the bench (22 items), 16.5 mW at TT on the sustained run (100% of 150,105 pins annotated, leakage 0.12 mW, clock 3.3 mW) and a static drop of 0.31% on VDD and 0.39% on VSS against the tile's 1%, both worst at the first buffer behind the tile-wide clock gate.

Second full run
===============

The whole sign-off then ran again on the renamed tile (``--record``, 40 minutes) and failed only in ``structure``, on the same constant outputs and unread inputs as before.
All 24 other checks that apply passed, among them slack (setup +2.1 ps at SS on ``res_in[280]`` to ``res_out[328]``, hold +7.7 ps at FF), parasitics, clocks, sdc, drc, lvs, routing, gatesim, power (16.5 mW) and ir (0.39%).
The record check wrote 23 figures to ``runs/signoff.csv`` and compared none.

Open after this run:

- ``[[allow]]`` entries for ``bus_out_q[255:240]`` (constant) and for ``res_in[767:720]`` and ``test_mode`` (unread), each with its reason;
- ``runs/signoff.csv`` to be committed once the configuration is settled;
- 4 gcell edges over the global router's reserve, which detailed routing absorbs;
- setup at SS has 2.1 ps in hand, on the feedthroughs, whose 45 ps budget the repeater and its wire fill.
