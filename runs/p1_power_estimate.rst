=====================================
p1: power estimate of the placed tile
=====================================

The first power estimate was taken on tile 0 of the array, on the placed tile from ``make place-tile``, with ``make -f Makefile -f checks/power.mk power-estimate`` (the Makefile does not include ``checks/power.mk`` yet).
It took 454 s on 4 threads, about 2 minutes of simulation and the rest in power analysis.
The target builds the testbench with the tile's tracing only, runs ``sustained``, ``halfload`` and ``idle`` once for the bench's verdict and steady-state window, and runs each again with the same seed, dumping that window.
The dumps are renamed to the netlist's flops, clock gate pins and ports, and the sustained run is also cut into one window of 52 beats inside a predict, an exact and a value segment (the first 12 beats of each segment are left out).
``checks/power_ratio.tcl`` then reads the placed DEF at the typical corner (TT, 0.7 V, 25 C) with wires estimated from placement and ideal clocks, reads each window's dump and reports its power.
The gated clock pins are held to a 30 ps transition, because without a tree each gate drives its whole group directly and the clock pins of the flops see about 2 ns.

.. list-table:: Windows of the bench runs (tile 0)
   :header-rows: 1

   * - run
     - window (ns)
     - cycles
     - predict, exact, value beats
     - cycles a block
   * - sustained
     - 1,433 to 2,390
     - 1,077
     - 183, 384, 384
     - 359
   * - halfload
     - 717 to 1,428
     - 799
     - 128, 128, 128
     - 400
   * - idle
     - 318 to 852
     - 601
     - 0, 0, 0
     - no blocks

The sustained bench runs its two-pass blocks back to back at 359 cycles a block, while the half-load bench offers one block every 400 cycles, as the plan asks of both.
The two loaded runs are therefore not at the same block rate.
The bench was left as it is, and the check spreads the sustained run's energy per block over 400 cycles with the tile idle for the rest.
The sustained window also holds 183 predict beats for three blocks instead of 192, because the run stops after its last block and the next predict segment never comes.
That understates the sustained energy by about 28 pJ a block (0.4%), which raises both ratios slightly.

Every named pin of every window takes its activity from the dump (8,955 pins, and the clock on the 2 others):

.. code-block:: text

   power: sustained          100.0% of named pins annotated (dump 8955, clock 2, constant 0, neither 0)
   power: sustained          8957 of 149458 netlist pins (6.0%) annotated from the dump, the rest propagated

The share of the whole netlist is low by design: only register outputs, clock gate pins and ports are annotated, and the other 94% of the pins take activity propagated through the logic by probability, without glitches.

.. code-block:: text

   window (mW)          internal  switching    leakage      total        bus      lanes
   idle                    0.003      0.002     0.1666      0.172      0.062      0.059
   halfload                7.305      4.695     0.1112     12.111      0.871      0.501
   sustained              14.089      9.502     0.1036     23.695      1.547      1.041
   sustained_predict       7.842      2.860     0.1488     10.851      1.507      0.059
   sustained_exact        11.916      7.122     0.1395     19.178      1.507      0.059
   sustained_value        21.859     16.192     0.1047     38.156      1.847      2.706

   pass  idle/sustained 0.008 (limit 0.15, margin 0.142), 0.007 against blocks back to back
   pass  halfload/sustained 0.569 (limit 0.60, margin 0.031), 0.511 against blocks back to back

.. list-table:: Figures of p1 (tile 0, TT)
   :header-rows: 1

   * - figure
     - value
   * - predict beat: work, operand bus, result lanes (pJ)
     - 8.21, 1.29, 0
   * - exact beat: work, operand bus, result lanes (pJ)
     - 15.61, 1.29, 0
   * - value beat: work, operand bus, result lanes (pJ)
     - 29.82, 1.59, 2.35
   * - idle tile, one cycle (pJ)
     - 0.153
   * - sustained, back to back / at 400 cycles a block (mW)
     - 23.70 / 21.28
   * - half load (mW)
     - 12.11
   * - idle (mW)
     - 0.172
   * - idle / sustained
     - 0.008 (limit 0.15)
   * - half load / sustained
     - 0.569 (limit 0.60)

Both ratios pass, the half-load one with a margin of 0.031.
The budget by phase and by block is in the plan, under "Clock gating and power".

``checks/power_ratio.tcl`` alone was run once more on copies of these dumps, with ``POWER_LIBS`` set to the flow's slow-corner libraries (SS, 0.63 V, 100 C), to see how leakage moves the ratios:

.. list-table:: Tile 0 at TT and SS, from the same dumps
   :header-rows: 1

   * - corner
     - sustained at 400 (mW)
     - half load (mW)
     - idle (mW)
     - idle / sustained
     - half load / sustained
   * - TT, 0.7 V, 25 C
     - 21.28
     - 12.11
     - 0.172
     - 0.008
     - 0.569
   * - SS, 0.63 V, 100 C
     - 18.13
     - 10.55
     - 1.183
     - 0.065
     - 0.582

Idle power at SS is almost all leakage, seven times that at TT, and it narrows the half-load margin to 0.018.

The accuracy is limited by the propagated activity of the combinational logic, which makes up most of the multipliers, adders and merge, by estimated instead of routed wires, and by the missing clock tree.
Tile 0 passes 15 result lanes, the most of any tile, so its lane power is about twice that of the average tile.
The operand bus figure counts each repeater's output wire and the 5 fF output load of the constraints, which stands for the next tile's input wire, but not the tile's own input wire from the west pin to its repeater.

The check was seen to fail on a bad input.
With the sustained dump copied in place of the idle one, it exited with 1 after these lines:

.. code-block:: text

   FAIL  idle/sustained 1.000 (limit 0.15, margin -0.850), 1.000 against blocks back to back
   FAIL  predict: a beat's work comes out at -10.507 pJ, so the idle window is not idle
   FAIL  exact: a beat's work comes out at -3.106 pJ, so the idle window is not idle
   power_ratio: FAIL, 3 checks failed

With the half-load dump removed it printed ``FAIL  input build/power_missing/halfload.vcd is missing or empty`` and exited with 1, and so it did without ``POWER_SDC``.

Not run: a clock tree, routing and extraction, a gate-level simulation for glitch power, the other tiles and the top's own logic, and leakage of fast silicon when hot, for which the kit has no library.
