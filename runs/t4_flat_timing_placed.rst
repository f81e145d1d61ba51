===================================
t4: flat timing of the placed array
===================================

The placed tile and the placed top were timed as one netlist, with all 16 tile instances, by ``make flat-timing`` (``checks/flat_timing.mk`` and ``checks/flat_timing.tcl``).
Sign-off times each level against the other's abstract view, so the spans that cross several tiles are only seen whole here.

Each level was taken from its placed DEF in this build (``make place-top``).
OpenROAD wrote its netlist without taps and its wires estimated from the placement as SPEF, and the tile's SPEF was read once for each instance.
Clocks were ideal.
The top's ``func.sdc`` and ``shift.sdc`` were read as they stand, with their 5% derates and 27 ps setup and 8 ps hold uncertainty.
Setup was timed at SS and hold at FF, with the ASAP7 slow and fast libraries of all three Vt flavours.
The tile's own constraints hold no timing exception, so nothing of them needs to be carried into a flat run.

Results
=======

The first run found no path in the two scan groups of ``shift``.
The timer passes no clock edge through a clock gate whose test enable is held at 1, so with ``scan_en`` at 1 every gated flop was untimed.
The shift session now frees ``scan_en`` after reading the constraints, so the scan and the functional inputs of every flop are timed together at the shift period.
The figures below are from the second run, on the placed levels of t2 and t3.

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - setup at SS (ps)
     - hold at FF (ps)
   * - func
     - whole design, WNS / TNS
     - +21.7 / 0
     - +0.3 / 0
   * - func
     - ingress to tile 7
     - +263.2
     - +225.1
   * - func
     - ingress to mid-array stage
     - +256.2
     - +225.7
   * - func
     - mid-array stage to tile 15
     - +299.6
     - +220.5
   * - func
     - stall to tiles 0 to 7
     - +205.0
     - +172.5
   * - func
     - stall into mid-array stage
     - +177.4
     - +314.0
   * - func
     - stall from mid-array stage to tiles 8 to 15
     - +189.4
     - +96.2
   * - func
     - lanes of tile 15 to mid-array stage
     - +215.4
     - +271.4
   * - func
     - lanes from mid-array stage to west end
     - +198.6
     - +262.1
   * - shift
     - whole design, WNS / TNS
     - +312.3 / 0
     - +0.3 / 0
   * - shift
     - scan chains between tiles
     - +9,572.3
     - +42.2
   * - shift
     - scan returns from tile 15
     - +4,476.7
     - +600.4

The worst setup paths of the groups in ``func``:

.. code-block:: text

   ingress to tile 7      u_ingress.bus_kv[20]$_DFF_P_/QN -> g_tile[7].u_tile/entry_kv[20]$_DFF_P_/D          +263.2
   ingress to mid-array   u_ingress.bus_kv[20]$_DFF_P_/QN -> u_mid.bus_out_kv[20]$_DFF_P_/D                   +256.2
   mid-array to tile 15   u_mid.bus_out_ahead$_DFFE_PP_/QN -> g_tile[15].u_tile/ahead_q$_SDFFE_PP0P_/D        +299.6
   stall, tiles 0 to 7    u_top_stage.stall$_DFF_P_/QN -> g_tile[7].u_tile/stall_q$_DFF_P_/D                  +205.0
   stall into mid-array   u_top_stage.stall_port$_DFF_P_/QN -> u_mid.tile_stall$_DFF_P_/D                     +177.4
   stall, tiles 8 to 15   u_mid.tile_stall$_DFF_P_/QN -> g_tile[15].u_tile/stall_q$_DFF_P_/D                  +189.4
   lanes of tile 15       g_tile[15].u_tile/u_merge.lane[15]$_DFF_P_/QN -> u_mid.res_out[351]$_DFF_P_/D       +215.4
   lanes to west end      u_mid.res_out[371]$_DFF_P_/QN -> u_egress.res_data[755]$_DFF_P_/D                   +198.6

On the operand bus a beat took 37.5 to 38.3 ps from one tile's BUFx12f repeater to the next, against the 45 ps budget.
Every group meets the placement target of -45 ps with more than 170 ps to spare.
The worst hold path of the whole design, +0.3 ps in both modes, is inside the top's own logic with ideal clocks; the clock tree and hold repair come later.
Both modes passed; they ran one after the other with four threads, 21 minutes in all.

Port nets in the written netlists
=================================

The first flat runs timed the lane outputs and the top's output ports through a short circuit.
A port buffer leaves its inner net under the port's own name, and the DEF keeps nets and pins apart, so ``write_verilog`` writes that net as the port itself and then an ``assign`` from the buffer's outer net.
The buffer's input and output then become one net, as in ``res_out[0]`` of every tile and ``csr_ack`` of the top.
The parasitics step renames such inner nets (``res_out[0]_inner``) before it writes the netlist and the SPEF.
``flow/netlist.tcl``, which writes the tile's netlist for the equivalence check, has the same hazard.

The check fails on bad input
============================

With the FF parasitics of the tile pointed at a file that does not exist (``FLAT_TILE_SPEF_FF=build/flat_timing/attn_tile_ff.spef`` with the other inputs given), both modes stopped at once:

.. code-block:: text

   flat-timing: func: FAIL, tile parasitics at FF build/flat_timing/attn_tile_ff.spef does not exist
   flat-timing: shift: FAIL, tile parasitics at FF build/flat_timing/attn_tile_ff.spef does not exist

The first shift run was a second failure, of a group that matches no path.
With the core clock tightened to 600 ps in a copy of ``func.sdc`` (``FLAT_SDC_DIR``), the run failed every group whose slack went negative and exited with 2:

.. code-block:: text

   flat-timing: func: FAIL, ingress to tile 7, setup at SS: slack -25.7 ps
   flat-timing: func: FAIL, stall into mid-array stage, setup at SS: slack -111.5 ps
   flat-timing: func: FAIL, lanes from mid-array stage to west end, setup at SS: slack -90.3 ps

Not run
=======

- Extracted SPEF and propagated clocks, because neither level is routed yet. The script takes them (``FLAT_TILE_SPEF_SS`` and the like, ``FLAT_CLOCKS=propagated``), but that path has not been tried.
- Setup at FF, hold at SS and the typical corner.
- The FF libraries of ASAP7 carry arcs of XOR, XNOR and half-adder cells that the SS libraries lack, and the timer drops them at FF (warning 1111). Their effect on hold was not checked.
- Crosstalk, and the clock gating checks beyond what the groups cover.
