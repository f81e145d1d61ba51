==================
Integration notes
==================

``bastia_attn`` is delivered as one hard macro of about 1,016 x 168 um, to be placed between the activation buffer to the north and the vector unit to the south.
The accelerator places eight of them.
Ports, registers and protocols are specified in ``interface.rst``, and the block function in ``plan.rst``.
Both levels are signed off (run t11 in ``runs/``); ``README.md`` lists what is still open.

Views
=====

``make handoff`` writes the views of the routed array into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bastia_attn.gds``
     - the merged layout, with the 16 tiles' own layout in place
   * - ``bastia_attn.lef``
     - the abstract, pins on their edges up to M7, supply straps on M9
   * - ``bastia_attn_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, each written in a session of its own from the routed top with extracted wires and propagated clocks
   * - ``bastia_attn.v``, ``attn_tile.v``
     - the final netlists of both levels, the top instantiating ``attn_tile``
   * - ``bastia_attn.spef``, ``attn_tile.spef``
     - extracted parasitics of both levels, one set of rules for every corner
   * - ``bastia_attn_func.sdc``, ``bastia_attn_shift.sdc``
     - the top's constraints by mode, as the timer holds them on the routed top

The port budgets count from the mean clock arrival at the port registers of the routed clock tree at SS.
The written constraints hold that arrival as a reference pin (``-reference_pin``) of the delivered netlist, so they need no procedures of the project and match only that netlist.
The timing models carry no driving cell on the clock ports, so the integrating level adds its own.

Placement
=========

- Place the macro R0: the operand stream enters on the north edge, west half, and the result stream leaves on the south edge, west half.
- The register port, ``clk``, ``cfg_clk``, the resets and the test ports are on the west edge.
- The macro routes signals up to M7; M8 and M9 above it carry only its own power mesh. Keep other routing off M7 over the macro.
- Feed each rail from the bumps above the macro. The top's static drop of 2% per rail was judged from feed points on M9 under a 50 um bump pitch, and the tile's 1% comes on top.

Clocks and resets
=================

- ``clk`` runs at 1.125 GHz and ``cfg_clk`` at 250 MHz, asynchronous to each other. In scan shift both run at 100 MHz.
- Each reset is asserted asynchronously and released through a synchronizer in its own domain.
- At power-up both resets must be low together, with both clocks running, for at least four ``cfg_clk`` cycles (16 ns). They may then rise in either order.
- After a core reset alone, the operand source must follow the restart rule of ``interface.rst`` (``op_seg`` shows 3, then one abort beat on the result stream).

Port timing
===========

The streams have 355 ps of the period outside the macro on each side, and the register port 2.2 ns of the ``cfg_clk`` period.
Every output of the streams and the register port comes from a register, gated at most by its domain's registered reset.
The vector unit must hold five beats after it drops ``res_ready``.

Test
====

- ``scan_en`` and ``test_mode`` held at 1 select shift. The 21 chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 15 through all 16 tiles (5,104 or 5,120 flops), 16 to 18 over the top's ``clk`` flops, 19 over the mid-array stage and 20 over the ``cfg_clk`` flops (68 flops).
- Every scan flop has an inverted output. Chain 16 shifts its data inverted and the others unchanged, as the scan shift simulation of the placed netlists found (``runs/c1_scan_shift.rst``).
- In functional mode ``scan_out`` carries no data and is timed in shift mode only.
