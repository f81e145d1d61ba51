=================================================
r1: four-state reset check of the routed netlists
=================================================

We ran the four-state reset check (``tests/reset/reset_x_tb.sv``) on the routed netlists of both levels, with the same testbench and pass line as on the RTL.
The netlists are the finish stage of the routed top and tile in the build folder of t6 to t8, read there without change (written ``T6`` below; SHA-256 ``6ff4cacf`` for the top and ``d4d5ecf6`` for the tile).
The tile netlist was written before the tile flow gave each held output port its own tie cell, so it still has the shared tie net of t6's LVS record.

The target is ``make reset-check RESET_CHECK_STAGE=finish``, which reads ``build/bastia_attn/finish.v`` and ``build/attn_tile/finish.v``.
``RESET_TOP_NETLIST`` and ``RESET_TILE_NETLIST`` take other files, which is how these netlists and the bad copies below were given.
The top runs flat through its 16 tile instances with the kit's cell models and no timing, so every flop and latch starts unknown.
The kit models only the RVT cells, so the check makes a copy of them for the L and SL flavours, and adds the kit's empty modules for the fill, tap and decap cells that the routed netlists contain.
The clock gates come from the kit's models, so ``tb/models/icg_model.v`` is used by the RTL run alone.

The testbench holds ``scan_en`` and ``test_mode`` at 0, ``scan_in``, ``op_data`` and the CSR write data unknown, and both resets low for the shortest power-up reset of the interface (18 ``clk`` edges and 4 ``cfg_clk`` edges).
It fails on an unknown ``op_ready``, ``op_seg`` or ``res_valid`` once the core reset has reached the outputs, on an unknown result beat while ``res_valid`` is high, on an unknown ``csr_ack`` or read data after the configuration reset, and on a register read that differs from its reset value.

Results
=======

Both runs passed.

.. code-block:: text

   make reset-check RESET_CHECK_STAGE=finish RESET_CHECK_THREADS=2 \
     RESET_TOP_NETLIST=T6/bastia_attn/finish.v RESET_TILE_NETLIST=T6/attn_tile/finish.v
   RESET CHECK PASS

.. list-table::
   :header-rows: 1

   * - variant
     - design read
     - verdict
     - whole target (s)
     - peak memory (GB)
   * - ``make reset-check``
     - RTL of ``design.json``
     - PASS
     - 1.7
     - 0.17
   * - ``make reset-check RESET_CHECK_STAGE=finish``
     - top netlist (10,265 flops, 16 tile instances) and tile netlist (5,106 flops)
     - PASS
     - 7.7
     - 1.7

Both were run with ``RESET_CHECK_THREADS=2`` beside a sign-off run on the same machine, and the netlist time includes making the three model copies.
The target pins 4 threads when none are given, which was not run.

No output was unknown on the netlist where it was known on the RTL, so no cell model was found to be pessimistic here.
To compare the two closer to the limit, we shortened the core reset with ``+core_reset_cycles=N`` and kept the configuration reset at 4 edges.

.. list-table::
   :header-rows: 1

   * - core reset (``clk`` edges)
     - RTL
     - routed netlists
   * - 8
     - FAIL, 256 errors
     - FAIL, 260 errors
   * - 9, 10, 11, 12, 13, 14, 16
     - PASS
     - PASS

Both fail at 8 edges with ``op_ready`` unknown from the first check on.
The netlist has four more errors, unknown bits in the read data of registers 0x0008 and 0x000C and at their ``csr_ack``, where the RTL read the reset values.
These only arise once the reset is already too short, and we did not trace them further.
A likely cause is that the RTL takes an unknown ``if`` condition as false, where the gates carry the unknown on.

Seen to fail
============

Copies of the top netlist were made in ``build/reset_check/finish/`` with ``sed`` on single lines, each tying a reset pin of a synchronizer flop (``DFFASRHQNx1``) to the ``TIEHIx1`` net that already holds its set pin.
Each was run through the target with ``RESET_TOP_NETLIST`` pointing at the copy.

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - result
   * - core synchronizer tied off
     - ``RESETN`` of both ``u_top_stage.u_reset_sync`` flops from ``net2087`` to ``net1286``
     - ``RESET CHECK FAIL: 462 errors``, the first ``in reset op_ready=x res_valid=x op_seg=xx, expected 0, 0 and 3``, exit 2 from make
   * - configuration synchronizer tied off
     - ``RESETN`` of both ``u_csr_cfg.u_reset_sync`` flops from ``net1287`` to ``net1283``
     - ``csr_ack unknown`` from the first check on, then ``RESET CHECK FAIL: watchdog``, exit 2
   * - core output stage alone
     - ``RESETN`` of ``u_top_stage.u_reset_sync.reset_n_out`` only
     - PASS
   * - core release stage alone
     - ``RESETN`` of ``u_top_stage.u_reset_sync.release_stage`` only
     - PASS
   * - no netlist
     - the default paths in this build folder, which has no routed levels
     - ``reset-check: FAIL, build/bastia_attn/finish.v does not exist``, exit 2

A synchronizer with one flop tied off still passes, because the clocks run during the power-up reset.
The output stage then takes the release stage's 0 at the first ``clk`` edge, and the release stage's own tie-off only shortens the release by one edge.
So the check finds a synchronizer that has lost its reset input, but not a single stage without its asynchronous reset.
A reset that asserts while a clock is stopped is not checked by this testbench.

Not checked
===========

- The netlists ran without timing (no SDF), so the recovery and removal of the synchronizer outputs and the reset tree's skew are left to the timer.
- The netlists were those of t6 to t8. The tile's own per-port tie cells and a top built from the flow of this commit were not run.
- The testbench leaves the scan mode and the data path outside result beats unchecked, as on the RTL.
