==========================================
p3: power of the whole macro, final layout
==========================================

The specification's power ratios are now checked on the whole routed macro: the top's own logic and all 16 tiles, each with its own activity, at TT (0.7 V, 25 C) with the extracted wires of both levels and propagated clocks.
The final databases of t11 were read (``attn_tile/finish.{v,spef}`` and ``bastia_attn/finish.{v,spef}`` of t11's build folder, copied into ``build/attn_tile/`` and ``build/bastia_attn/``), with

.. code-block:: text

   make power-macro

which takes the netlists and SPEF from ``$(TILE_BUILD)`` and ``$(TOP_BUILD)`` and writes into ``build/power_macro/``.
Both ratios pass, and the half-load margin is 0.029 against 0.034 for tile 0 alone (p2).

Method
======

We simulate the routed macro itself, driven by the testbench, and analyse it as one flat design:

- The RTL bench runs ``sustained``, ``halfload`` and ``idle`` in the simulator's four-state mode, with ``tests/power/macro_dump.sv`` writing the macro's 845 input bits and 807 output bits 1 ps after every rising edge of ``clk`` and ``cfg_clk`` (the scan outputs are left out, because the RTL ties them to 0).
  Each run's FIGURE lines give its steady-state window, which ``tests/power/macro_record.py`` checks against the record's ``clk`` edges.
- The same bench then runs on the top netlist with its 16 tile instances, in the same four-state mode with the kit's cell models and without their timing, every register starting at 0.
  The three runs go side by side, each up to the end of its window, and dump the top's nets and cell pins and every tile's nets over the window alone.
- The netlist run must drive the same inputs at every edge as the RTL run, so the bench took the same course, and its outputs must equal every output bit that the RTL knows.
  The RTL's data outputs are unknown until reset, where the netlist's start at 0; the last such edge must lie before the window.
- One session of the layout tool reads both netlists, the top's SPEF and the tile's SPEF once for each tile instance (``read_spef -path``), as flat timing does, and the top's functional constraints with propagated clocks.
  Each dump is read so that a pin without a value of its own takes its net's activity, and the power of every cell is reported at TT, and its leakage at SS and FF.
- ``checks/power_macro.py`` adds up the cells by level, and splits the dynamic power into the clock network (every cell whose output carries a clock, the report's clock group) and the rest.

The whole bench on the whole netlist was chosen over replaying each tile's recorded ports into its own netlist, because a separate analysis of each level drops the energy that crosses the boundary.
A tile's input wire is charged by the top's or its neighbour's driver, and a tile's output drives the top's wire and the next tile's input, so neither level alone sees the real load and slew at its ports.
In the flat analysis every boundary net has its driver, both levels' wires and its real loads.

The parasitics of every loaded driver are annotated, and every pin of the design takes its activity from the dump:

.. code-block:: text

   macro_record: sustained, 1981 edges to 1441000 ps compared, 0 differ, the RTL's outputs partly unknown at 79
   macro_record: sustained, the netlist's outputs match the bench's
   macro_record: halfload, 1469 edges to 1068000 ps compared, 0 differ, the RTL's outputs partly unknown at 63
   macro_record: halfload, the netlist's outputs match the bench's
   macro_record: idle, 821 edges to 597000 ps compared, 0 differ, the RTL's outputs partly unknown at 79
   macro_record: idle, the netlist's outputs match the bench's
   power-macro: 642465 cells with power
   power-macro: sustained 2524896 of 2524896 pins (100.00%) annotated from the dump
   power-macro: sustained clk 2.000 transitions a period
   power-macro: sustained cfg_clk 2.000 transitions a period

The clock network holds 8,880 cells.
In every run the cells add up to the report's total, and the clock network's cells to its clock group, within 0.1%, or the check fails.
A dump of the tiles' cell pins as well as their nets (3.5 GB for the sustained window against 0.7 GB) gave the same sustained power to five digits, 307.93 mW, and took five times as long to read.

.. list-table:: Windows of the bench runs
   :header-rows: 1

   * - run
     - window (ns)
     - cycles
     - cycles a block
   * - sustained
     - 802 to 1,441
     - 719
     - 359
   * - halfload
     - 357 to 1,068
     - 800
     - 400
   * - idle
     - 242 to 597
     - 400
     - no blocks

The windows are the same as in p2.

Results
=======

As in p1 and p2, the sustained run's energy per block is spread over 400 cycles with the macro idle for the rest, because the half-load bench offers one block every 400 cycles and the sustained bench runs them back to back at 359.

.. code-block:: text

   power-macro: sustained 307.932 mW back to back, 277.015 mW at 400 cycles a block
   pass  idle/sustained 0.023 (limit 0.15, margin 0.127), 0.020 against blocks back to back
   pass  halfload/sustained 0.571 (limit 0.60, margin 0.029), 0.513 against blocks back to back
   power-macro: pass

.. list-table:: The macro at TT (mW)
   :header-rows: 1

   * - run
     - total
     - clock network
     - other dynamic
     - leakage
     - ratio to sustained
   * - sustained, back to back
     - 307.93
     - 62.90
     - 242.74
     - 2.29
     -
   * - sustained, at 400 cycles a block
     - 277.02
     - 56.74
     - 217.90
     - 2.38
     - 1
   * - half load
     - 158.06
     - 36.96
     - 118.70
     - 2.41
     - 0.571 (limit 0.60)
   * - idle
     - 6.30
     - 2.76
     - 0.35
     - 3.18
     - 0.023 (limit 0.15)

Each level in each run, in mW at TT (total, clock network, other dynamic power and leakage):

.. code-block:: text

   idle         total     clock     other   leakage
   top          2.040     1.641     0.307    0.0924
   tile 0-15    0.266     0.070     0.003    0.1932   each
   tiles        4.258     1.123     0.044    3.0907
   macro        6.298     2.763     0.351    3.1831

   halfload     total     clock     other   leakage      sustained    total     clock     other   leakage
   top          8.685     2.499     6.100    0.0867      top         15.215     3.254    11.875    0.0852
   tile 0       9.960     2.154     7.673    0.1324      tile 0      19.637     3.725    15.791    0.1218
   tile 1       9.701     2.154     7.413    0.1340      tile 1      19.048     3.725    15.200    0.1238
   tile 2       9.692     2.154     7.402    0.1357      tile 2      18.843     3.725    14.992    0.1260
   tile 3       9.628     2.154     7.337    0.1373      tile 3      18.867     3.725    15.014    0.1281
   tile 4       9.532     2.154     7.239    0.1391      tile 4      18.705     3.724    14.851    0.1302
   tile 5       9.443     2.154     7.148    0.1408      tile 5      18.513     3.724    14.656    0.1328
   tile 6       9.367     2.154     7.070    0.1425      tile 6      18.442     3.724    14.584    0.1345
   tile 7       9.304     2.154     7.006    0.1440      tile 7      18.170     3.724    14.309    0.1368
   tile 8       9.322     2.154     7.022    0.1458      tile 8      18.246     3.731    14.376    0.1390
   tile 9       9.251     2.154     6.949    0.1476      tile 9      18.077     3.731    14.205    0.1410
   tile 10      9.182     2.154     6.879    0.1492      tile 10     18.067     3.731    14.192    0.1432
   tile 11      9.111     2.154     6.806    0.1510      tile 11     17.890     3.731    14.014    0.1453
   tile 12      9.136     2.154     6.829    0.1528      tile 12     17.730     3.731    13.851    0.1476
   tile 13      8.971     2.154     6.663    0.1542      tile 13     17.669     3.731    13.788    0.1498
   tile 14      8.969     2.154     6.659    0.1559      tile 14     17.526     3.731    13.644    0.1518
   tile 15      8.810     2.154     6.498    0.1577      tile 15     17.286     3.731    13.401    0.1539
   tiles      149.378    34.462   112.596    2.3201      tiles      292.718    59.645   230.868    2.2055
   macro      158.063    36.961   118.696    2.4067      macro      307.932    62.899   242.743    2.2907

The sustained figures are those of the blocks back to back; ``build/power_macro/power_macro.log`` also lists every level at 400 cycles a block.
Every idle tile gave the same figures to the digits shown.

The tiles carry 95% of the sustained power and the top 5%.
The tiles alone give 0.568 for half load, and the top, at 0.626, raises the macro's ratio to 0.571.
The top's other dynamic power scales as the tiles' do (0.571), and its clock network does not: it draws 1.64 mW idle, 2.50 mW in half load and 3.09 mW in sustained at 400 cycles a block.
Idle power is 6.3 mW, half of it leakage, and the top's clock network gives 1.6 mW of it, where each tile's gives 0.07 mW behind its tile-wide gate.

Tile 0 gives 19.64 mW sustained and 9.96 mW half load here, against 18.86 and 9.59 mW when its recorded ports drove its netlist alone (p2).
The tile's ports now see the slews of their real drivers and the loads of the top's wires and the next tile's inputs, where p2 had the tile constraints' driving cells and 5 fF output loads.
Its idle figures are the same in both runs.
Tile power falls by about 12% from tile 0 to tile 15, which pass 15 and no result lanes of other tiles.
Leakage of a loaded tile varies by the state of its cells.

.. list-table:: Leakage of the macro (mW), from the same activity
   :header-rows: 1

   * - run
     - SS (0.63 V, 100 C): top, tiles, macro
     - TT (0.7 V, 25 C): macro
     - FF (0.77 V, 0 C): top, tiles, macro
   * - idle
     - 0.642, 21.798, 22.440
     - 3.183
     - 0.058, 1.874, 1.932
   * - half load
     - 0.599, 15.886, 16.485
     - 2.407
     - 0.054, 1.436, 1.490
   * - sustained
     - 0.589, 15.083, 15.672
     - 2.291
     - 0.053, 1.367, 1.421

The kit's FF libraries are taken at 0 C, so FF leakage lies below TT; leakage of fast silicon at high temperature has no library and is not given.

The target took 11.6 and 13.3 minutes in two runs (699 and 800 s) on 6 threads beside other work on the machine, and peaked at 6.7 GB in the power analysis.
Both runs wrote the same reports, byte for byte.
The first run's time went to:

- about 10 s for the three RTL runs;
- 6 minutes for the three netlist runs side by side, most of it in the sustained run (about 2 GB each);
- 7.5 minutes of power analysis, of which 20 s to link the macro and read its 17 SPEF annotations, then about 1.5 minutes to read each dump and under a minute for its reports at three corners;
- 40 s to add up the reports.

The dumps take 1.1 GB and the reports 1 GB in ``build/power_macro``.

Failures
========

The check was seen to fail on four bad inputs:

- The idle and sustained dumps swapped, in a copy of ``build/power_macro`` (``build/power_macro_bad``) on which the power analysis and ``checks/power_macro.py`` ran with the target's own commands.
  The analysis itself passed, since both dumps are complete, and the script exited with 1:

  .. code-block:: text

     power-macro: FAIL, the dump of idle spans 802000 to 1441000 ps, its window 242000 to 597000 ps
     power-macro: FAIL, the dump of sustained spans 242000 to 597000 ps, its window 802000 to 1441000 ps
     FAIL  idle/sustained 8.274 (limit 0.15, margin -8.124), 48.895 against blocks back to back
     FAIL  halfload/sustained 4.247 (limit 0.60, margin -3.647), 25.098 against blocks back to back
     power-macro: FAIL, 2 dumps do not span their windows, and 2 of the specification's power ratios are not met by the macro

- The sustained netlist record with one output bit flipped at the edge of 1,090,939 ps, compared with ``tests/power/macro_record.py compare`` as the target compares it, exited with 1:

  .. code-block:: text

     macro_record: at 1090939 ps 1 output bits of the netlist differ from the RTL's
     macro_record: sustained, 1981 edges to 1441000 ps compared, 1 differ, the RTL's outputs partly unknown at 79
     macro_record: FAIL, the netlist's outputs differ from the RTL's at 1 of 1981 edges

- ``tests/power/macro_activity.sh`` with ``false`` as the netlist simulator exited with 1 after the three RTL runs:

  .. code-block:: text

     activity: FAIL, the netlist run of sustained ended with an error (see build/power_macro_check/netlist/sustained.log)

- ``make power-macro POWER_MACRO_TOP_SPEF=build/missing.spef`` stopped before any run with exit code 2:

  .. code-block:: text

     power-macro: FAIL, build/missing.spef is missing or empty

The wait for the three netlist runs in ``tests/power/macro_activity.sh`` was rewritten after the first two full runs; a third full run on the final scripts passed in 12.8 minutes (768 s) with the same reports.
The scripts also fail on a missing window or FIGURE line, an unparsed record line, a netlist run without its closing line, a report without its clock group or total, a level without leakage, and fewer than 99% of the pins annotated from a dump; these cases were not run.

Not run
=======

- The netlists run without cell delays, so glitches do not toggle and their power is not counted, at either level.
  Glitches in the multipliers and adders would raise the loaded runs far more than idle, and their effect on the half-load ratio is not known.
- The wires of the macro's input ports, which the drivers outside it charge; the outputs drive the constraints' load of 5 fF each, which is counted.
- Leakage of fast silicon at high temperature, for which the kit has no library.
- Dynamic power at SS and FF; those corners give leakage alone, without parasitics.
- The ratios at SS; p1 found the half-load margin narrowest there, because leakage grows sevenfold and is the same in every run.
- The routed levels of this run's own build, which had none.
