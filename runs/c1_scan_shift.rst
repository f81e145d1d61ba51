=========================================
c1: scan shift of the placed netlists
=========================================

We shifted patterns through every chain of the placed tile and of the placed top, the top flat through 16 copies of the tile netlist.
The netlists were written from ``build/attn_tile/place.odb`` and ``build/bastia_attn/place.odb`` of the flow at commit 5b264c7, by ``make scan-tile`` and ``make scan-top`` (``make scan`` runs both).
Each run first traces the chains in the netlist (``tests/scan/chains.py``), from ``scan_in[i]`` through buffers, inverters, scan flops and tile passes to ``scan_out[i]``.
It fails on a break, a fork, a loop, a chain that ends at another chain's output, a chain over two clocks, a scan flop on no chain, or a chain count or tile order other than the plan's.
The simulator then runs the netlist in four states with the kit's cell models and no timing, so every flop starts unknown.

Both clocks run at 100 MHz in phase, ``scan_en`` and ``test_mode`` are held at 1 throughout, and the resets are held for 8 cycles and released 8 cycles before the shift.
Each chain takes zeros for the longest chain plus 64 cycles, a single one (at a cycle offset by its index), the sequence 0011 repeated, and a random sequence of its own, the last two each as long as the flush.
The polarity at ``scan_out`` after the flush and the delay of the one must equal the traced polarity and flop count, and every output bit from the chain's length on must equal the input that many cycles earlier, inverted where the chain inverts.
An unknown output is an error.

Chains
======

Each chain inverts where its flops and inverters add up to an odd number, because ASAP7's scan flops have only QN.
Every tile chain passes an even number of inverters (0 to 56), so its polarity follows its flop count.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - inverting
     - scan flops
   * - ``attn_tile``
     - 0 to 15
     - 319, and 320 for chains 7 and 15
     - the 14 chains of 319
     - 5,106
   * - ``bastia_attn``
     - 0 to 15, through tiles 0 to 15
     - 5,104, and 5,120 for chains 7 and 15
     - none
     - 81,696 in the tiles
   * - ``bastia_attn``
     - 16 to 18, top ``clk`` flops
     - 3,047, 3,048, 3,048
     - chain 16
     - 9,143
   * - ``bastia_attn``
     - 19, mid-array stage
     - 1,050
     - none
     - 1,050
   * - ``bastia_attn``
     - 20, ``cfg_clk`` flops
     - 68
     - none
     - 68

The lengths match the placement log (``scan: chain scan_in[16] to scan_out[16], 3047 flops`` and so on).
All 91,957 scan flops of the top are on exactly one chain, and the only flops without scan are the four of the two reset synchronizers.
The tile chains are shorter than the plan's estimate of about 350 flops, because the tile has 5,106 flops to deal to 16 chains.
``test_mode`` has no load inside the tile, so holding it at 1 changes nothing there.

Results
=======

.. code-block:: text

   SCAN CHAINS PASS: 16 chains of attn_tile, 5106 scan flops
   SCAN SHIFT PASS: 16 chains, 1489 shift cycles
   SCAN CHAINS PASS: 21 chains of bastia_attn, 91957 scan flops
   chain  7: length  5120 measured  5120, inverts 0 measured 0, 0 mismatches, 0 unknown
   chain 16: length  3047 measured  3047, inverts 1 measured 1, 0 mismatches, 0 unknown
   SCAN SHIFT PASS: 21 chains, 20694 shift cycles

.. list-table::
   :header-rows: 1

   * - level
     - trace (s)
     - simulation (s)
     - shift cycles
     - whole target (s)
   * - ``attn_tile``
     - 3.0
     - 1.0
     - 1,489
     - 7
   * - ``bastia_attn``
     - 5.3
     - 11.7
     - 20,694
     - 22

The simulation ran on 4 threads, and the top took 1.0 GB.
The whole target includes writing the netlists from the databases.

Seen to fail
============

Three netlist copies were made with one edit each, and each run failed with a FAIL line and a non-zero exit.
The two copies that the trace stops were also simulated by hand against the chain table of the good netlist, to show the testbench alone finding the fault.

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - trace
     - simulation against the good table
   * - tile, chain 5 shortened
     - ``SI`` of ``g_row[0].g_column[4].u_pe.accumulator_low[0][2]`` moved to the net of the flop two places before it, so one flop drops out
     - FAIL, the chain forks after ``accumulator_low[0][3]``
     - FAIL, the one came out after 318 cycles against 319 flops, polarity 0 against 1, 796 mismatches
   * - tile, one scan enable low
     - ``SE`` of ``g_row[0].g_column[4].u_pe.accumulator_low[0][1]`` tied to 0
     - passes
     - (through ``make scan-tile``) FAIL, ``scan_out[5]`` unknown from cycle 319 to the end, 1,170 cycles
   * - top, returns crossed
     - ``scan_out[3]`` and ``scan_out[4]`` given each other's return
     - FAIL, chain 3 ends at ``scan_out[4]`` and chain 4 at ``scan_out[3]``
     - FAIL, the ones came out after 5,105 and 5,103 cycles against 5,104, 2,561 mismatches each

A copy is taken by ``make scan-tile SCAN_TILE_NETLIST=FILE`` or ``make scan-top SCAN_TOP_NETLIST=FILE``.

Not checked
===========

- The routed netlists are not run yet, because neither level is routed. ``SCAN_STAGE`` names the stage whose databases are read (``place`` by default), and both levels need that stage.
- The simulation has no timing, so shift timing at 100 MHz is left to the shift constraints. A scratch testbench put 100 buffers on one flop's clock with no race in the simulator, so the clock tree of a routed netlist should not need delays.
- Capture cycles with ``scan_en`` low, and any test pattern beyond shift, are not simulated.
- That no chain ends on a synchronizer's first stage is left to the placement's own check.

The same check was run on the routed netlists of both levels (written from the finish stage of t6 and t7, without fill and taps): all 16 tile chains and all 21 top chains passed, with the lengths and polarities above.
