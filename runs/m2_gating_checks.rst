=====================================
m2: clock gate check of the idle array
=====================================

Every clock gate of the design is an instance of the kit's gate cell ``ICGx1_ASAP7_75t_R`` behind ``attn_clock_gate``, and each tile has 179 of them: the tile-wide gate ``u_gate_tile``, the register group gates and five per PE.
The specification asks that a tile with no beat in flight closes its tile-wide gate, and that a PE gate opens only for the PE's own beats.
The mutants 92, 98 and 99 of the tile and 29 of the top (m1) break only this: they hold the tile-wide gate open while the array is idle, and every port stays as it was.
One rule that sees them was added, written from the specification and checked in every run of the testbench.

Run m3 later added the load and PE rules and moved all three into the sign-off as each level's extra testbench, which the design check accepts; what this record says about where the rule runs held until then.

Rule
====

Once the array has had nothing in flight for 8 ``clk`` cycles, no clock gate of any tile may pass a clock edge.
The array has nothing in flight in a cycle with all of these at the rising edge of ``clk``:

- ``rst_n`` and ``cfg_rst_n`` high;
- no operand beat transferred;
- no block open, a block being open from its first transferred predict beat to its weight-sum beat with ``res_last`` and ``res_final``;
- ``res_valid`` low and ``res_ready`` high;
- ``csr_req`` and ``csr_ack`` low.

The 8 cycles are the reset path to the tiles, the longest tile activity that no port event follows.
A core reset is released at the fifth edge after ``rst_n`` rises (Bastia-ATTN interface, Resets) and reaches tiles 8 to 15 through the top-region and mid-array registers at the seventh (Bastia-ATTN plan, Clocks and resets).
The reset is part of every gate enable, so the last edge it lets through a tile gate is the eighth at the latest, and the rule starts at the ninth, the first with 8 quiet cycles behind it.
All other tile work lies inside an open block, because the weight-sum beat of the last pass is the last lane beat a tile drives.

Two modules in ``tb/attn_gating_checks.sv`` carry the rule:

- ``attn_array_idle_monitor`` is bound to the testbench top and reads only the ports it drives and watches. It counts the quiet cycles at the rising edge of ``clk`` and publishes the idle flag in a package at the falling edge.
- ``attn_gate_idle_check`` is bound to the gate cell and raises ``$error`` at a rising edge of the cell's ``GCLK`` while the flag is set, if its own path lies in a tile. The message names the gate, for example ``clock gate bastia_attn_tb.dut.g_tile[0].u_tile.u_gate_tile.u_icg passed a clock edge while the array had nothing in flight``.

The flag changes half a cycle away from the edges that the gates pass, so no delay or event queue is needed.
At the end of a run the monitor prints the number of gates it watched and the idle cycles it checked.

Where it runs
=============

The sign-off's design check refuses any ``bind`` in the testbench, also one into the testbench top:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 12 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/attn_gating_checks.sv:115 bind bastia_attn_tb, tb/attn_gating_checks.sv:130 bind ICGx1_ASAP7_75t_R

The checks are therefore not in the bench files of ``design.json`` or ``designs/attn_tile.json``, and without them the design check passes again at both levels (14 of 14 items, ``--only lock,design``).
``make check-gating`` builds the testbench with them bound in (``tests/gating/bench.sh``, Verilator as the sign-off calls it, with ``tb/models/icg_model.v`` for the gate cell) and runs all 11 runs of ``design.json`` on the RTL.
``make check-gating-faults`` builds it again from a copy of the RTL for each fault patch in ``tests/gating/`` and passes only if the fault's run fails with the rule's message.

The sign-off's mutation run cannot see this rule.
It builds the bench from its own file lists, and it strips assertions from the mutated RTL, so an assertion added to the RTL would not reach it either.
A gate that clocks more than it should changes no port, so the bench alone cannot catch these mutants.

Results
=======

All 11 runs pass on the RTL with every tile gate watched:

.. code-block:: text

   sustained: gating checks: 2864 tile clock gates held closed over 46 idle cycles
   onepass: gating checks: 2864 tile clock gates held closed over 61 idle cycles
   halfload: gating checks: 2864 tile clock gates held closed over 380 idle cycles
   idle: gating checks: 2864 tile clock gates held closed over 526 idle cycles
   backpressure: gating checks: 2864 tile clock gates held closed over 39 idle cycles
   random: gating checks: 2864 tile clock gates held closed over 64 idle cycles
   extremes: gating checks: 2864 tile clock gates held closed over 50 idle cycles
   core_reset: gating checks: 2864 tile clock gates held closed over 168 idle cycles
   cfg_reset: gating checks: 2864 tile clock gates held closed over 65 idle cycles
   registers: gating checks: 2864 tile clock gates held closed over 456 idle cycles
   cases: gating checks: 2864 tile clock gates held closed over 39 idle cycles

Each survivor's fault, built into a copy of the RTL, fails the ``idle`` run at the first gate edge the rule judges (``make check-gating-faults``, 11.6 minutes for the four builds on 3 threads):

.. list-table::
   :header-rows: 1

   * - patch
     - fault (m1 mutant)
     - first gate named
   * - ``tile_92_busy_merge.patch``
     - ``merge_value`` stuck at 1 in the tile's busy flag (tile 92)
     - ``g_tile[0].u_tile.u_gate_tile.u_icg``
   * - ``tile_98_product_value.patch``
     - ``product_value`` stuck at 1 (tile 98)
     - ``g_tile[0].u_tile.u_gate_tile.u_icg``
   * - ``tile_99_tile_enable.patch``
     - busy stuck at 1 in the tile-wide gate enable (tile 99)
     - ``g_tile[0].u_tile.u_gate_tile.u_icg``
   * - ``top_29_result_value.patch``
     - ``result_value`` stuck at 1 in tile 3 alone (top 29)
     - ``g_tile[3].u_tile.u_gate_tile.u_icg``

The tile patches change every tile, and the top patch sets its flop only in the instance of tile 3.
An empty patch, which leaves the RTL as it is, was run through a copy of the script, which failed on it with ``noop_check: FAIL, run idle did not fail on the rule``.

Bench cost
==========

Both benches were built by ``tests/gating/bench.sh``, one without the checks, and the 11 runs were timed twice, each run of one bench next to the same run of the other, beside a full sign-off on the machine.

.. list-table::
   :header-rows: 1

   * - bench
     - Verilator output
     - build (3 threads)
     - 11 runs, mean of two (s)
   * - without the checks
     - 45.1 MB in 83 files
     - 1.5 min
     - 22.1
   * - with the checks
     - 60.4 MB in 112 files
     - 3.3 to 3.8 min
     - 25.2

The checks add about 14% to the run time and more than double the build time, mostly in Verilator's conversion of the 2,864 bound checkers (26 s against 49 s).

Not run or left out
===================

- The sign-off runs of both levels (``--only lock,design,bench,coverage,mutants``) were not repeated after the design check refused the checks. With the checks out of the bench lists their inputs are those of t11, whose mutant results stand: the tile catches 100% and 85% (survivors 92, 98 and 99) and the top 96.7% and 80% (survivors 29, 93, 94, 97 and 98, m1). The sign-off's mutation run still does not catch 92, 98, 99 and 29; only ``make check-gating-faults`` shows them caught.
- The rule judges only stretches in which the whole array is idle. A tile that is idle while others work, the gates of PEs that serve no key in a pass, and the load enables of registers under a gate are not checked. The PE rule needs the serve bits of each tile and pass, which only the bench's reference model computes, and it was not written.
- The gates of the top (bus, mid-array, deskew and egress) are not checked.
- The netlists were not run. In the sign-off's gate-level runs the tile is flattened and its gate cells become latches, so the checker would find no tile gate there.
- Every run used seed 1.
