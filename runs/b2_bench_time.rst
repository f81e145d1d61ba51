=============================
b2: run time of the testbench
=============================

The sign-off builds the testbench in Verilator and runs its 11 runs once a level, and the gate-level and mutant checks run them many times more.
In t11 the runs took 26.5 s of simulator time at the tile and 29.0 s at the top (``rtl_simulation_s``), and 32 to 40 s of wall time on the loaded machine, against the 40 s that the bench may take.
We profiled the runs and changed the testbench so that every run checks what it checked before and drives the design as before, and we changed nothing under ``rtl/``.

Where the time goes
===================

The runs were built with the sign-off's own commands (the ``.cmd`` files of its bench step, with the tile's probe) and profiled with ``perf record`` and with callgrind, whose instruction counts repeat whatever the load.
The testbench's own code is small, and the block function with the source, sink and checks of the ``clk`` process takes about 3% of the instructions of a run.
The rest is the evaluation of the design, and most of it does not depend on the traffic.
Every edge of either clock is a time step of its own, about 2.44 per ``clk`` cycle, and at every time step the simulator evaluates the triggers of every gated clock four times and the logic of more than 2,500 clock gates twice, which is about 60% of the instructions.
An idle cycle therefore costs about half of a busy one, and the runs are close to the design's own rate of one beat a cycle, so cycles could not be cut without cutting blocks.

Three things in the testbench added to this:

- ``scan_en``, ``test_mode``, ``scan_in`` and the stream and register port inputs were first written by the main sequence in ``setup()``.
  That process wakes on delays and on edges of both clocks, so the simulator re-evaluated all logic behind these inputs at every time step.
  ``scan_en`` reaches every clock gate and the PE logic, so this covered most of the array.
- The case files were read with ``$readmemh`` into 768-bit words, which took 11% of the instructions of ``cases`` and 8% of ``extremes``.
  The word array of 128 blocks was also given random initial values at the start of every run (about 22 M instructions, 3% of ``idle``).
- Each case block was evaluated when it was read and again when it was sent.

What changed
============

- The test inputs are tied to 0 by continuous assignments, as the runs held them before.
  The stream inputs start from declaration values and are written only by the process on the falling edge of ``clk``, and the register port inputs only by the process on the falling edge of ``cfg_clk``.
- The case files are read a line at a time and cut into 32-bit pieces, into a queue.
  A line that is not 192 hex digits fails the run, and the count, block limit, end-of-file and cross-check messages are those of before.
- A case block that carries its own margin and shift is evaluated once.

We compared the port traces of all 11 runs before and after, with a scratch copy of the testbench that hashes the stream control ports, 64-bit folds of ``op_data`` and ``res_data`` at every rising edge of ``clk``, and every register port signal at every rising edge of ``cfg_clk``.
The hashes are the same for each run, and so are the run logs, line for line.
The testbench was also built from the old and the new sources as the power flow builds it (``tests/power/activity.sh``), and its records of tile 0's ports at every edge of ``sustained``, ``halfload`` and ``idle`` are the same file for file.
The netlist replay and the power analysis of p2 were not run again.
The figures are unchanged (359 cycles a block sustained, 224 one-pass, 400 at half load, and the same ``*_from_ns`` and ``*_to_ns`` windows).

The case file reader was run on bad inputs through ``+cases=`` in the ``cases`` run, and each run ended in ``BENCH FAIL``:

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - no such file
     - ``case file ../bad/missing.memh not found; it is written by the reference model``
   * - one digit changed to ``g``
     - ``case file ../bad/malformed.memh line 8 is not a word of 192 hex digits``
   * - one line a digit short
     - ``case file ../bad/short.memh line 10 is not a word of 192 hex digits``
   * - file cut inside block 2
     - ``case file ../bad/truncated.memh ends inside block 2``
   * - one digit of an expected beat of block 3 changed
     - ``cross-check ../bad/flipped.memh block 3 pass 0 beat 10: 1 lanes differ``

Before and after
================

Instructions are callgrind's counts of the tile's build with the sign-off's seed.
Wall times are the mean of two rounds with the old and new binary run in turn, one run at a time, at a load average of 20 to 22 on the 15 cores (the layout runs beside us and the top's sign-off on 4 threads).
The pinned column is one round with both binaries on one core (``taskset -c 3``) at a load of 22 to 23.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - instructions (M), before
     - after
     - change
     - wall (s), before
     - after
     - pinned, before
     - after
   * - sustained
     - 1,764
     - 2,125
     - 1,802
     - -15.2%
     - 1.76
     - 1.72
     - 1.87
     - 1.50
   * - onepass
     - 1,228
     - 1,396
     - 1,162
     - -16.7%
     - 1.17
     - 0.99
     - 0.98
     - 0.94
   * - halfload
     - 1,362
     - 1,476
     - 1,216
     - -17.6%
     - 1.07
     - 0.96
     - 1.02
     - 0.93
   * - idle
     - 914
     - 839
     - 652
     - -22.3%
     - 0.47
     - 0.44
     - 0.50
     - 0.40
   * - backpressure
     - 2,948
     - 3,076
     - 2,543
     - -17.3%
     - 2.58
     - 1.89
     - 2.48
     - 2.12
   * - random
     - 4,411
     - 4,551
     - 3,774
     - -17.1%
     - 3.45
     - 2.69
     - 3.75
     - 3.21
   * - extremes
     - 4,578
     - 5,900
     - 4,785
     - -18.9%
     - 4.44
     - 3.97
     - 5.08
     - 4.35
   * - core_reset
     - 5,466
     - 5,651
     - 4,689
     - -17.0%
     - 3.67
     - 3.33
     - 4.28
     - 3.61
   * - cfg_reset
     - 2,176
     - 2,329
     - 1,935
     - -16.9%
     - 1.50
     - 1.58
     - 2.08
     - 1.73
   * - registers
     - 4,081
     - 3,999
     - 3,264
     - -18.4%
     - 2.42
     - 2.21
     - 3.06
     - 2.64
   * - cases
     - 5,080
     - 6,594
     - 5,256
     - -20.3%
     - 5.18
     - 4.38
     - 5.76
     - 4.86
   * - all
     - 34,008
     - 37,935
     - 31,079
     - -18.1%
     - 27.73
     - 24.15
     - 30.86
     - 26.29

The wall time drops less than the instruction count (13 to 15% against 18%), because the design's code is large and most of its time goes to fetching it, which the load makes worse.

The sign-off was run on this testbench with ``--only lock,design,bench,coverage,mutants -j 4``, one level at a time, while the layout ran beside it (load 20 to 25, with four of our callgrind runs beside the tile's and the timing runs above beside the top's):

.. list-table::
   :header-rows: 1

   * - level
     - ``rtl_simulation_s``, t11
     - after
     - lines, branches
     - mutants, all and control
     - survivors
   * - ``attn_tile``
     - 26.5
     - 25.3
     - 100% (188), 100% (63)
     - 100% (30 of 30), 85% (17 of 20)
     - 92, 98, 99, as in m1
   * - ``bastia_attn``
     - 29.0
     - 23.9
     - 100% (557), 100% (186)
     - 96.7% (29 of 30), 80% (16 of 20)
     - 29, 93, 94, 97, 98, as in m1

``rtl_simulation_s`` is the sum of the runs' CPU times, which the sign-off ran four at a time on a machine far busier than in t11, so the two columns are not measured alike.
Their wall times added up to 35.7 s at the tile, where the runs waited for cores, and 24.6 s at the top.
Both levels kept every figure of the bench step, and the coverage and mutant figures of t11.

What we tried and did not keep
==============================

- Falling edges of ``cfg_clk`` moved onto the nearest ``clk`` edge, with the rising edges and the 4 ns period as before, removed a time step per ``cfg_clk`` cycle and 5% of the instructions.
  It changes the order in which the two clock processes of the testbench run, and with it the random stream, so seven of the 11 port traces differed, and the ``random`` run grew from 4,411 to 5,091 cycles in a first version.
- ``cfg_clk`` locked to 4.5 ``clk`` periods (4.0005 ns) took 9 to 11% off the instructions.
  The interface asks for a register port clock asynchronous to ``clk``, so we did not keep it.
- The work of the falling-edge process moved into the clock generator saved nothing.
- Without the checks that outputs change only at their own rising edge the runs take 2 to 4% fewer instructions, but they are protocol checks and stay.

Open
====

The runs now take about 24 s of wall time and 23 s of CPU time at a load of 20 to 22, and the sign-off counted 25.3 s at the tile and 23.9 s at the top.
The old testbench took 27.7 to 36.8 s in our own runs at loads of 13 to 22, which depends as much on the kind of work beside it as on the load figure.
By the same 13 to 15% the new one would take about 24 to 32 s in the worst of these, so about 25 s is reached at the load we measured but not under the heaviest, although the margin to the 40 s limit is larger.
What is left is the design's own evaluation at every time step, which the testbench cannot reduce without changing the clocks or the runs.
The gate-level check was not run on this testbench.
