=======================================
c2: the project's checks on bad inputs
=======================================

Each check that the project writes was run once on an input made to fail it, on the placed levels of t2 and t3.
The scan shift (c1), the power estimate (p1) and the flat timing (t4) have their own records.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan and scan targets (``checks/floorplan.tcl``)
     - the top's DEF with ``g_tile[3].u_tile`` turned to FS
     - ``FAIL  tile orientation  1 fault, such as g_tile\[3\].u_tile MX``, exit 1
   * - layout messages (``checks/layout_messages.py``)
     - the top's check log with one added line ``There are 3 unconstrained endpoints``
     - ``FAIL  unconstrained endpoint: 1 message``, exit 1
   * - layout messages
     - the floorplan log alone, without the session that checks the supplies
     - ``FAIL  supply check of VDD: not found in the logs``, exit 1
   * - cell mix (``checks/cell_mix.py``)
     - the tile's figures with 2,000 of 5,106 flops gated
     - ``FAIL  flops behind a clock gate 45.8% of 91961, limit 90%``, exit 1
   * - cell mix
     - a figure file with one field
     - ``cell_mix: FAIL, cannot parse``, exit 1
   * - four-state reset (``tests/reset/reset_x_tb.sv``)
     - a power-up core reset of 8 cycles (``+core_reset_cycles=8``)
     - ``op_ready`` unknown after reset, ``RESET CHECK FAIL: 256 errors``, exit 1
   * - four-state reset
     - no reset at all (``+core_reset_cycles=0 +config_reset_cycles=0``)
     - control outputs unknown after release, ``RESET CHECK FAIL: 257 errors``, exit 1

The reset check on a power-up reset of 8 ``clk`` cycles was not meant as a bad input.
It found fault V1 of ``doc/design_review.rst``, and the interface now asks for both resets low for four ``cfg_clk`` cycles at power-up.
With both resets released together, 12 ``clk`` cycles of core reset and 3 ``cfg_clk`` cycles passed, and 8 failed.

On the good inputs every check passes: the floorplan check on both levels, the layout messages of both levels, the cell mix (9.7% SLVT of 604,245 cells, 99.8% of 91,961 flops gated) and the reset check at the minimum power-up reset.
The equivalence check of the tile was not run on a bad netlist.

On the routed levels of t6 and t7 the cell mix is 10.9% SLVT of 644,056 cells and 99.8% of 91,961 flops behind a clock gate.
