===========================================
p2: power of the routed tile, final netlist
===========================================

The power ratio check now runs on the routed tile: its netlist ``finish.v``, its extracted ``finish.spef``, the typical libraries (TT, 0.7 V, 25 C) and propagated clocks.
It was developed and run on the routed tile of t7 (``attn_tile/finish.{v,spef}`` in t7's build folder, read only, written ``T7`` below), with

.. code-block:: text

   make power-ratio POWER_NETLIST=T7/attn_tile/finish.v POWER_SPEF=T7/attn_tile/finish.spef

Without the two variables the target reads ``build/attn_tile/finish.v`` and ``finish.spef``, and the sign-off target calls it in place of the old ``power-estimate``.
The placed-tile estimate of p1 and its scripts are gone.

Activity
========

p1 renamed the RTL dump to the netlist's flops and ports and let the power analysis propagate activity through the logic by probability.
That cannot follow the routed netlist, whose clock tree, repeaters and resized logic have no RTL name, and it misjudged the multipliers and adders, whose inputs are correlated.
We now simulate the netlist itself:

- The RTL bench runs ``sustained``, ``halfload`` and ``idle`` in the simulator, with ``tests/power/power_dump.sv`` writing tile 0's 1,578 input bits and 1,540 output bits before every rising clock edge (the scan outputs are left out, because the RTL ties them to 0).
- ``tests/power/replay_windows.py`` turns each run's steady-state window from its FIGURE lines into edges of the record, and cuts one window of 52 beats inside a predict, an exact and a value segment of the sustained run (the first 12 beats of each segment are left out, as in p1).
- ``tests/power/tile_replay.sv`` replays the record from the first edge into the netlist alone, in the simulator's four-state mode with the kit's cell models and without their timing, and dumps the nets and cell pins of one window.
  Every register starts at 0, as in the RTL run.
- At every edge from the first to the window's end, the netlist's outputs must equal those that the RTL tile gave in the bench.

A replay of the tile alone was chosen over the netlist inside the bench, because the bench's other 15 tiles and the top's logic would have to run as RTL beside it, and the tile's own ports are all that the netlist sees of them.
The replays take about a minute for all six windows.

.. code-block:: text

   activity: sustained, edges 0 to 1620 compared, 0 differ in 0 output bits (0 unknown)
   activity: halfload, edges 0 to 1201 compared, 0 differ in 0 output bits (0 unknown)
   activity: idle, edges 0 to 671 compared, 0 differ in 0 output bits (0 unknown)

The dump annotates every pin of the netlist, where p1 annotated 6% and propagated the rest:

.. code-block:: text

   power: 65 of 42829 cell outputs without parasitics, 0 of them with loads
   power: sustained          153242 of 153242 pins (100.00%) annotated from the dump, clock 2.000 transitions a period

The 65 outputs without parasitics are unused carry and sum outputs of adders, which have no net or no load.
The check fails if less than 99% of the pins are annotated, if a loaded driver has no parasitics, or if the clock in a dump does not toggle twice a period.

.. list-table:: Windows of the bench runs (tile 0)
   :header-rows: 1

   * - run
     - window (ns)
     - cycles
     - predict, exact, value beats
     - cycles a block
   * - sustained
     - 802 to 1,441
     - 719
     - 120, 256, 256
     - 359
   * - halfload
     - 357 to 1,068
     - 800
     - 128, 128, 128
     - 400
   * - idle
     - 242 to 597
     - 400
     - 0, 0, 0
     - no blocks

The windows differ from those of p1 for two reasons.
The bench now runs 4 sustained blocks and measures from the second, where p1 had 7 and measured from the fourth.
The simulator also draws a different random stream from Verilator for the same seed, which moves the clock phase and the block starts by a few cycles (the sustained window is 794 to 1,433 ns under Verilator 5.046).
The sustained window holds 120 predict beats for two blocks instead of 128, because the run stops after its last block.
That understates the sustained energy by about 43 pJ a block (0.7%) and raises both ratios slightly.

Results
=======

.. code-block:: text

   window (mW)          internal  switching    leakage      total        bus      lanes
   idle                    0.055      0.017     0.1932      0.266      0.062      0.059
   halfload                5.867      3.594     0.1324      9.593      0.827      0.521
   sustained              11.288      7.449     0.1218     18.859      1.644      1.095
   sustained_predict       9.876      3.833     0.1659     13.875      1.582      0.059
   sustained_exact        10.554      6.171     0.1591     16.884      1.582      0.059
   sustained_value        14.934     11.393     0.1243     26.452      1.936      2.801

   pass  idle/sustained 0.016 (limit 0.15, margin 0.134), 0.014 against blocks back to back
   pass  halfload/sustained 0.566 (limit 0.60, margin 0.034), 0.509 against blocks back to back

As in p1, the sustained run's energy per block is spread over 400 cycles with the tile idle for the rest, because the half-load bench offers one block every 400 cycles and the sustained bench runs them back to back at 359.

.. list-table:: Tile 0 at TT, p1 against p2
   :header-rows: 1

   * - figure
     - p1: placed, estimated wires, ideal clocks, propagated activity
     - p2: routed, extracted, propagated clocks, netlist activity
   * - sustained, back to back / at 400 cycles a block (mW)
     - 23.70 / 21.28
     - 18.86 / 16.95
   * - half load (mW)
     - 12.11
     - 9.59
   * - idle (mW)
     - 0.172
     - 0.266
   * - predict, exact, value beat: work (pJ)
     - 8.21, 15.61, 29.82
     - 10.75, 13.42, 19.17
   * - idle tile, one cycle (pJ)
     - 0.153
     - 0.236
   * - idle / sustained
     - 0.008 (limit 0.15)
     - 0.016 (limit 0.15)
   * - half load / sustained
     - 0.569 (limit 0.60)
     - 0.566 (limit 0.60)

Both ratios pass.
The value beat costs a third less than p1 estimated, most likely because propagated activity treated the multipliers' partial products as independent.
Idle power rises by half because of the clock tree ahead of the clock gates, which toggles every cycle.
A separate report on the idle dump gave its 331 buffers 0.094 mW, 0.070 mW of it dynamic and 0.025 mW leakage, which is about all that the idle tile gained over p1.
The half-load margin stays near 0.03, so it remains the ratio to watch.

The whole target took 7 to 8.5 minutes on 3 threads, depending on the load of the machine: 5 s to build the bench, 5 s for the three RTL runs, about a minute for the six replays and 6 to 7 minutes of power analysis, most of it in the power report after each dump.
Two runs gave the same figures.
The power analysis peaked at 1.1 GB and each replay at 0.4 GB.
The dumps take 400 MB in ``build/power``.

Failures
========

The check was seen to fail on three bad inputs:

- A copy of the t7 netlist with the result lane repeater ``feedthrough_res_in_5`` changed from ``BUFx12f`` to an inverter stopped the target at the first replay with exit code 2:

  .. code-block:: text

     tile_replay: edges 0 to 1620 compared, 1621 differ in 1621 output bits (0 unknown)
     ERROR: tests/power/tile_replay.sv:120: tile_replay: the netlist's outputs differ from the bench's, the last time at edge 1620
     activity: FAIL, the replay of sustained did not match the bench (see build/power_bad/netlist/replay/sustained.log)

- ``checks/power_ratio.tcl`` on the same dumps with the sustained one in place of the idle one exited with 1:

  .. code-block:: text

     FAIL  idle/sustained 1.000 (limit 0.15, margin -0.850), 1.000 against blocks back to back
     FAIL  predict: a beat's work comes out at -3.453 pJ, so the idle window is not idle
     FAIL  exact: a beat's work comes out at -0.778 pJ, so the idle window is not idle
     power_ratio: FAIL, 3 checks failed

- With ``POWER_SPEF`` naming a missing file, make stopped with no rule for it (exit code 2), and the script alone printed ``FAIL  input build/power_bad/missing.spef is missing or empty`` and exited with 1.

Not run
=======

Not run: the slow corner, the other 15 tiles and the top's own logic, and the routed tile of this run's own build, which had none yet.
The replay has no cell delays, so it shows no glitches, and their power is not counted.
Tile 0 passes the most result lanes of any tile, so its lane power is about twice that of the average tile.
When the bench was built, the simulator noted that the bench's block on the falling clock edge (``tb/bastia_attn_tb.sv``, line 734) assigns with ``=`` values that another block reads on the same edge, so Verilator may read either value.
The bench passed all three runs under both simulators, and it was left as it is.
