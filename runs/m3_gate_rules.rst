=================================================
m3: clock gate and register load rules in the sign-off
=================================================

The plan asks three things of clock gating (Bastia-ATTN plan, Partition and data flow and Clock gating and power):
a tile with no beat in flight keeps its tile-wide gate closed; each PE gate opens only for a valid beat of a PE that serves a key (every PE in predict), and an idle PE holds its multiplier inputs; and registers under a gate load only for the beats that the plan gives them, for example the bus registers only for valid beats, the Q lanes not during value beats, and the block parameters only at a block's first predict beat.
Run m2 wrote the first of these as a rule at every gate cell, run by ``make check-gating`` outside the sign-off, because the sign-off's design check refuses a ``bind`` in the testbench.
This run adds the other two and moves all three into the sign-off, as a second testbench of the same top.

Rules
=====

All three rules sit in ``tb/attn_gating_checks.sv``, bound to the gate cell ``ICGx1_ASAP7_75t_R`` (every gate of the design is this cell behind ``attn_clock_gate``), to the testbench top and to each tile.
A rising edge of a gate's output is a load of every register behind it.
The port and tile monitors publish their state at the falling edge of ``clk``, half a cycle away from the edges that the gates pass.

- **Idle rule** (m2, unchanged): once the array has had nothing in flight at its ports for 8 ``clk`` cycles, no gate of a tile passes an edge.
- **Load rule**: from the first release of the core reset, each gate over data registers passes no more edges than the ports have given its registers loads.
  The port monitor counts blocks (first predict beats taken), predict, exact and value beats taken, exact segments, and core resets, and each gate class has its bound:

  .. list-table::
     :header-rows: 1

     * - gates
       - loads at most
       - from the plan
     * - tile entry register
       - bus beats: data beats + 2 config beats a block
       - the entry registers clock only for valid beats
     * - tile block parameters
       - blocks
       - MARGIN and SHIFT are taken at the block's first predict beat
     * - tile assignment (low, high)
       - blocks each
       - one config beat of each kind a block
     * - tile mask store (4 sub-row gates)
       - blocks each
       - one mask load a block
     * - row unit read and maximum gates
       - 4 a block each
       - four reads give the row maximum
     * - row unit converter gate
       - 4 an exact segment
       - four converters take four PEs each over four cycles
     * - merge select and weight-sum gates
       - 1 an exact segment each
       - once a pass
     * - merge group gate
       - value beats + 1 an exact segment
       - value beats and the weight-sum beat
     * - merge lane gate
       - value beats + 1 an exact segment + 3 a block
       - 64 sums and a weight sum a pass, three mask beats a block
     * - PE operand A gate
       - predict and exact beats + 1 an exact segment
       - Q in predict and exact, the weight once a pass
     * - PE operand B, product and accumulator-low gates
       - data beats + 1 an exact segment
       - every beat and the weight-sum beat
     * - PE accumulator-high gate
       - predict beats
       - predict scores 2 and 3
     * - ingress skid entries (2 gates)
       - taken beats + 1 each
       - a taken beat is written once, at the edge that takes it
     * - ingress Q lanes
       - predict and exact beats + 2 config beats a block
       - Q lanes hold during value beats
     * - ingress K/V lanes
       - taken beats
       - the bus registers load only for valid beats
     * - mid-array bus register
       - bus beats
       - the bus registers load only for valid beats
     * - mid-array lane register
       - lane beats + 1 abort beat a core reset
       - lanes of tiles 8 to 15
     * - sequencer block parameters
       - blocks + 1
       - taken at the edge of the block's first beat

  The bounds are counts, so a gate that opens at the right number of beats but in the wrong cycle is not seen by this rule; the PE rule below judges the cycle for the PE gates.
  The tile-wide gates and 202 gates outside the tiles (the sequencer's own, the packer, the deskew and egress stages, the register port and the stall stages) are not judged by the load rule.
- **PE rule**: in an exact or value pass, the five gates of a PE that serves no key in that pass pass no edge, and on the RTL its multiplier inputs (both operand registers and the two mode flags) do not change.
  A monitor on each tile's ports (``attn_tile_serve_monitor``) follows the tile's look-ahead flop, entry register and stall flop, and at predict beat 63 computes the pair's marks and packing as the plan gives them (Sub-rows and packing): the predicted score of each query and key, the marks against max(M - margin, -4096) with the margin of the block's first predict beat, and the bins by the testbench's ``pack_pair``.
  PE (r, j) serves in pass p where a sub-row in bin 2p + r marks column j.
  The window of pass p runs from its exact beat 0 to its value beat 63 at the entry register; the operand gates are judged at the edges that end those cycles, the product gate one tile cycle later and the accumulator gates two later, which are the PE's three register stages.
  A served beat of the previous or the next pass therefore never falls into the window.

Each rule fails the run with ``$error`` naming the gate, for example
``clock gate bastia_attn_tb.dut.g_tile[0].u_tile.g_row[0].g_column[0].u_pe.u_gate_operand_b.u_icg of PE (0, 0) passed a clock edge in pass 0, in which the PE serves no key``.
At the start of each run the monitor fails the run unless it found all 2,864 tile gates and the 2,855 gates under the load rule, and, where the run asks for it with ``+gating_pe_rule``, all 16 tile monitors and their 2,560 PE gates.
At the end it prints what each rule judged, for example (run ``random`` on the RTL):

.. code-block:: text

   gating checks: idle rule, 2864 tile clock gates held closed over 64 idle cycles
   gating checks: load rule, 2855 gates within their loads over 6 blocks, 13 exact segments and 2048 beats; 202 gates outside the tiles not judged
   gating checks: PE rule, 16 tiles with serve bits, 2560 of 2560 PE gates judged, 512 PEs with their multiplier inputs compared
   gating checks: PE rule, tile 0 judged 319 PE-passes in which the PE serves no key

The runs ``sustained`` and ``halfload`` fill both PE rows of every tile in every pass, so the PE rule judges nothing there; ``random``, ``onepass``, ``backpressure`` and ``cases`` have idle PEs.

To keep one copy of the checking code and not one for each of the 3,073 gates, each gate's checker only registers its gate and hands every edge to a class function; the checked bench's simulator output is 54 MB, less than m2's 60 MB.

Where the rules run
===================

- The sign-off, at both levels: ``[[extra_bench]]`` in ``signoff/attn_tile.toml`` and ``signoff/bastia_attn.toml`` is the same testbench top and files with ``tb/attn_gating_checks.sv`` added, with all 11 runs.
  It counts for coverage and mutants, and the sign-off's design check accepts it (14 of 14 items at both levels).
  The sign-off runs it on the design with no mutant on, where every run must pass, and on each mutant; it does not count at a release, where the design's own testbench alone binds (85% and 80% of control mutants, the figures of t12).
- In the tile's mutation runs the tile is flattened around its gate cells but keeps its ports, so all three rules run; the PE input comparison needs the PE module and does not.
  The tile's extra bench passes ``+gating_pe_rule``, so a run without the PE rule fails.
- In the top's mutation runs the whole macro is flattened and no tile ports are left, so the idle and load rules run and the PE rule does not (its runs print ``0 tiles with serve bits``).
- ``make check-gating`` builds the checked testbench from ``rtl/`` and runs all 11 runs with ``+gating_pe_rule``, with the PE input comparison; ``make ci`` runs it.

Results
=======

On the RTL
----------

``make check-gating`` (all 11 runs, ``+gating_pe_rule``) passed on the RTL of commit 6607596:

.. list-table::
   :header-rows: 1

   * - run
     - idle cycles judged
     - load rule over
     - PE-passes of tile 0 in which the PE serves no key
   * - sustained
     - 46
     - 4 blocks, 8 exact segments, 1,280 beats
     - 0
   * - onepass
     - 61
     - 4 blocks, 4 exact segments, 768 beats
     - 44
   * - halfload
     - 380
     - 3 blocks, 3 exact segments, 576 beats
     - 0
   * - idle
     - 526
     - no beats, so every data gate must stay closed
     - 0
   * - backpressure
     - 39
     - 4 blocks, 8 exact segments, 1,280 beats
     - 138
   * - random
     - 64
     - 6 blocks, 13 exact segments, 2,048 beats
     - 319
   * - extremes
     - 50
     - 6 blocks, 21 exact segments, 3,072 beats
     - 30
   * - core_reset
     - 168
     - 13 blocks, 16 exact segments, 2,556 beats
     - 357
   * - cfg_reset
     - 65
     - 3 blocks, 9 exact segments, 1,344 beats
     - 233
   * - registers
     - 456
     - 6 blocks, 7 exact segments, 1,280 beats
     - 157
   * - cases
     - 39
     - 13 blocks, 27 exact segments, 4,288 beats
     - 574

The 11 runs took 21.6 s together with the checks, one after the other, while the machine was lightly loaded; the build took 1 min 49 s on 12 threads.

Faults
------

``make check-gating-faults`` builds the checked testbench from a copy of the RTL with each patch of ``tests/gating/`` and passes only if the run fails with the rule's message.
The first rule that a fault breaks stops the run, so faults 98 and 29, which m2 saw under the idle rule, now fail first under the load rule (the merge's group registers load before the array has been idle for 8 cycles).

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - run
     - first message
   * - ``tile_92_busy_merge``
     - ``merge_value`` stuck at 1 in the tile's busy flag (mutant tile 92)
     - idle
     - idle rule, ``g_tile[0].u_tile.u_gate_tile``
   * - ``tile_99_tile_enable``
     - busy stuck at 1 in the tile-wide gate enable (tile 99)
     - idle
     - idle rule, ``g_tile[0].u_tile.u_gate_tile``
   * - ``tile_98_product_value``
     - ``product_value`` stuck at 1 (tile 98)
     - idle
     - load rule, ``g_tile[0].u_tile.u_merge.u_gate_group`` loaded once with no value beat
   * - ``top_29_result_value``
     - ``result_value`` stuck at 1 in tile 3 alone (top 29)
     - idle
     - load rule, ``g_tile[3].u_tile.u_merge.u_gate_group``
   * - ``tile_94_parameters``
     - block parameters loaded on every predict beat (top 94, in every tile)
     - halfload
     - load rule, ``u_control.u_gate_parameter`` loaded twice in one block
   * - ``top_97_weight_sum_reset``
     - reset value 1 of ``operand_weight_sum`` (top 97, in every tile)
     - idle
     - load rule, ``u_merge.u_gate_group`` loaded once after reset with no value beat
   * - ``top_ingress_q_value``
     - the ingress Q lanes load on value beats too
     - halfload
     - load rule, ``u_ingress.u_q_gate`` loaded 131 times for 130 predict, exact and config beats
   * - ``top_mid_data``
     - the mid-array bus register loads in every cycle
     - idle
     - load rule, ``u_mid.u_data_gate`` loaded with no bus beat
   * - ``tile_pe_serve_operand_b``
     - a PE's operand B gate opens without its serve bit
     - random
     - PE rule, ``g_row[0].g_column[0].u_pe.u_gate_operand_b`` of tile 0 in pass 0; with the error limit raised, also ``PE (0, 0) of tile 0 changed its multiplier inputs in pass 0``
   * - ``tile_gate_not_a_cell``
     - the merge's weight-sum gate built as a latch and an AND, not as the gate cell
     - idle
     - ``found 2848 tile clock gates and 2839 gates under the load rule, expected 2864 and 2855``

The check that a run asking for the PE rule found it was also seen to fail: the top's mutation bench, in which no tile module is left, run with ``+gating_pe_rule`` stopped at 1 ns with ``the PE rule found 0 tiles and 0 PE gates, expected 16 and 2560``.

In the sign-off
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on the files of commit 6607596, both levels side by side with 6 jobs each:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - survivors
     - wall time
   * - ``attn_tile``
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - none
     - 5 min 22 s
   * - ``bastia_attn``
     - 30 of 30 (100%)
     - 19 of 20 (95%)
     - 93
     - 12 min 24 s

The survivors of m1 that the rules now catch, and the run that failed first: tile 92, 98 and 99 in ``idle``; top 29, 97 and 98 in ``idle`` and 94 in ``halfload``.
Coverage stays at 100% of lines and branches at both levels, and the design's own testbench alone still gives 100% / 85% (tile) and 96.7% / 80% (top), which is what binds at a release.

The remaining survivor, top 93, inverts the restart wait compare in the sequencer: after a core reset the abort beat leaves about 7 cycles early, while ``op_seg`` still shows 3 for about 12 cycles (m1).
The interface asks for at least 8 cycles and leaves the rest open, so no check written from it fails this mutant, and it stays a survivor.

A false failure, fixed
======================

The port monitor first counted no beat while the ``rst_n`` pin was low.
The core goes on taking beats for two to three edges after the pin falls, until it enters reset, as the interface allows, so a core reset while a block streamed could leave the count one beat short: a testbench case written later (i2) failed with ``clock gate bastia_attn_tb.dut.u_ingress.u_kv_gate.u_icg loaded its registers 2378 times, more than the 2377 taken beats that the ports have taken``.
The monitor now counts every taken beat and restarts its segment count while ``op_seg`` shows 3, which it does exactly while the core is in reset or restarting (commit 1ce2ab1).
All 11 runs pass on the RTL with the checks after the fix; the sign-off figures below are from before it.

Bench cost
==========

The sign-off's mutation runs of the files of commit 6607596 ran each bench once with no mutant on, both levels side by side with the fault builds, at a load average of about 15 on 15 cores.
The simulator's own wall times of the 11 runs, added up:

.. list-table::
   :header-rows: 1

   * - level (design as the mutation run builds it)
     - design's own testbench
     - with the gate rules
   * - ``attn_tile`` (the tile flattened, the top as RTL)
     - 19.6 s
     - 24.9 s
   * - ``bastia_attn`` (the whole macro flattened)
     - 27.8 s
     - 31.4 s

Both stay under the testbench's 40 s; the rules add 13 to 27%.

Not run or left out
===================

- The PE rule does not run in the top's mutation runs, where the tile module is flattened away with its ports; the top's mutants in the tiles are judged there by the idle and load rules and by the testbench.
- The PE input comparison runs only on the RTL (``make check-gating``); in the sign-off's runs the PE module is flattened away.
- The load rule bounds the number of loads, not their cycles, outside the PE gates; a gate that loads the right number of times in the wrong cycles is left to the testbench's port checks.
- The tile-wide gates and 202 gates outside the tiles are not under the load rule: the sequencer's own gate, the packer, the deskew and egress stages, the register port and the stall stages.
- The netlists were not run with the checks: the sign-off's gate-level runs use the design's own testbench.
- Every run used seed 1, as the sign-off's runs do.
