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

.. list-table::
   :header-rows: 1

   * - mode
     - group
     - setup at SS (ps)
     - hold at FF (ps)
   * - func
     - whole design, WNS / TNS
     - +21.7 / 0
     - +4.8 / 0
   * - func
     - ingress to tile 7
     - +257.9
     - +225.3
   * - func
     - ingress to mid-array stage
     - +249.1
     - +226.2
   * - func
     - mid-array stage to tile 15
     - +309.9
     - +220.2
   * - func
     - stall to tiles 0 to 7
     - +346.8
     - +117.5
   * - func
     - stall into mid-array stage
     - +298.2
     - +269.4
   * - func
     - stall from mid-array stage to tiles 8 to 15
     - +290.3
     - +102.8
   * - func
     - lanes of tile 15 to mid-array stage
     - +216.5
     - +271.6
   * - func
     - lanes from mid-array stage to west end
     - +191.3
     - +264.3
   * - shift
     - whole design, WNS / TNS
     - +737.7 / 0
     - +0.4 / 0
   * - shift
     - scan chains between tiles
     - no path (FAIL)
     - no path (FAIL)
   * - shift
     - scan returns from tile 15
     - no path (FAIL)
     - no path (FAIL)

The worst setup paths of the groups in ``func``:

.. code-block:: text

   ingress to tile 7          u_ingress.bus_kv[13]$_DFF_P_/QN -> g_tile[7].u_tile/entry_kv[13]$_DFF_P_/D     +257.9
   ingress to mid-array       u_ingress.bus_kv[13]$_DFF_P_/QN -> u_mid.bus_out_kv[13]$_DFF_P_/D              +249.1
   mid-array to tile 15       u_mid.bus_out_valid$_DFFE_PP_/QN -> g_tile[15].u_tile/entry_valid$_SDFF_PP0_/D +309.9
   stall, tiles 0 to 7        u_top_stage.stall$_DFF_P_/QN -> g_tile[0].u_tile/stall_q$_DFF_P_/D             +346.8
   stall into mid-array       u_top_stage.stall_port$_DFF_P_/QN -> u_mid.tile_stall$_DFF_P_/D                +298.2
   stall, tiles 8 to 15       u_mid.tile_stall$_DFF_P_/QN -> g_tile[15].u_tile/stall_q$_DFF_P_/D             +290.3
   lanes of tile 15           g_tile[15].u_tile/u_merge.lane[15]$_DFF_P_/QN -> u_mid.res_out[351]$_DFF_P_/D  +216.5
   lanes to west end          u_mid.res_out[341]$_DFF_P_/QN -> u_egress.res_data[725]$_DFF_P_/D              +191.3

On the operand bus a beat took 37.5 to 38.3 ps from one tile's BUFx12f repeater to the next, against the 45 ps budget.
The ingress register reaches tile 7's entry register at 573 ps, of which the eight feedthroughs take 326 ps.
Tile 0's repeater alone takes 61 ps, because the top drives it with a 53 ps edge.
Every group of ``func`` meets the placement target of -45 ps with more than 190 ps to spare.
In ``shift`` the worst hold path is the top's own, from the port ``scan_in[20]`` to ``u_csr_cfg.reset_delay``.

``func`` passed.
``shift`` failed, because neither chain group found a path, although the netlists join each tile's ``scan_in`` through an input buffer to its first flop and its ``scan_out`` to the next tile.
The cause was not found in this run.
Both modes ran side by side with four threads each: about 55 s for the two parasitics sessions, 9 min 46 s for ``func`` and 8 min 34 s for ``shift``, in about 4.8 GB each.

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

The shift run above is a second failure, of a group that matches no path.
A failing slack was not shown, because a session with a tightened clock did not fit into this run.

Not run
=======

- Extracted SPEF and propagated clocks, because neither level is routed yet. The script takes them (``FLAT_TILE_SPEF_SS`` and the like, ``FLAT_CLOCKS=propagated``), but that path has not been tried.
- Setup at FF, hold at SS and the typical corner.
- The FF libraries of ASAP7 carry arcs of XOR, XNOR and half-adder cells that the SS libraries lack, and the timer drops them at FF (warning 1111). Their effect on hold was not checked.
- Crosstalk, and the clock gating checks beyond what the groups cover.
