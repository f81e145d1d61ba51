=====================================
t6: clock tree and routing of the top
=====================================

The top went from its t3 placement through the clock tree, global and detailed routing, fill and the merged GDS, with the 16 tiles as macros timed by the routed tile's views (slow and fast, each written in its own session).
The stages time both corners together, each tile by its view of the same corner.
Four runs decided something, each restarted from the stage that it changed.

Clock tree
==========

The first tree was built with the mid-array fence in place.
The tree builder puts no buffer into a fenced region, so the 1,050 mid-array flops got 685 leaf buffers in the channel below the gap, and their wires ran up the 10 um gap.
Global routing then overflowed by 3,717 tracks on 3,472 gcell edges, almost all at the gap:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:clknet_leaf_106_u_mid__1051_ net:clknet_leaf_107_u_mid__1051_ ...
     comment: capacity:37 usage:49 congestion:12
     bbox = (535.8000, 167.0100) - (536.3700, 167.8600)

Making the region inclusive changed nothing (the buffers stayed in the channel, with a slew of 498 ps at the mid-array flops).
The clock stage now lifts the fence while the tree is built and lays it again with its members and the new buffers, which put 41 buffers into the gap and took the overflow to 2 tracks.

The tree is balanced against the tiles' own insertion delay, which their views give as clock tree paths of 218 to 327 ps at SS.
The tiles' clock pins are reached within 10 ps of each other, so the spine along the channel adds no skew between tiles.

.. list-table::
   :header-rows: 1

   * - routed, extracted (finish stage)
     - SS
     - FF
   * - arrival at the tiles' clock pins, late (ps)
     - 350.5 to 360.2
     - 245.1 to 260.4
   * - mean arrival at the top's flops (ps)
     - 569.9
     - 386.2
   * - latency at the top's flops, min to max (ps)
     - 520.8 to 635.2
     - 352.8 to 433.1

Sign-off measured a mean latency of 594 ps at SS, a register skew of 41 ps, a port skew of 19.6 ps and a clock slew of 28 ps.
The latency is set by the tiles: the far tile's pin lies 1,000 um of spine from the west port, and the top's flops wait a further 260 ps or so for the tiles' own trees.

Operand bus out of the ingress
==============================

After the tree, setup missed by up to 81 ps at global route, all on the operand bus from ``u_ingress.bus_kv`` through tiles 0 to 6 into tile 7:

.. code-block:: text

   727.5 ^ u_ingress.bus_kv[285]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   814.3 ^ u_ingress.bus_kv[285]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
   1151.2 v g_tile[7].u_tile/bus_in_kv[285] (attn_tile)
   -82.0   slack (VIOLATED)

The seven feedthroughs take 251 ps and cannot be changed at the top.
The launch flop's clock-to-output of 87 ps came from the smallest RVT scan flop, which repair could not resize because the kit's list bars every scan flop.
That list bars them only so that no new one is made, so the stages after placement now allow repair to resize the scan flops and change their flavour.
Setup at global route rose from -81 to -15 ps, and the routed top meets with +22.4 ps.

Global route
============

With every routing layer kept at 25% in reserve, 2 tracks overflowed at the top logic's east edge, beside tile 0's bus pins.
M7 carries 2 to 4% of its tracks, so its reserve went to 10%; 1 track on 1 M3 gcell edge still overflows there.
The router cleared it: detailed routing ended with no violation.

Parasitics and power run
========================

The first sign-off of the timing and layout groups failed parasitics on 32 nets, the two nets of each scan return repeater, and could not build the power run's netlist (``assign n_so61010 = n_so61010; // return_scan_out[0]``).
The repeaters were named after their port with its bit index, which the parasitics and the flattened netlist read as an array member.
They are now named without it (``return_scan_out11``), and the flow gives the same layout otherwise.

Figures
=======

Timing is from the stage reports, at SS for setup and FF for hold; the tiles are timed by their views, not flat.

.. list-table::
   :header-rows: 1

   * -
     - fence in place
     - fence lifted
     - scan flops resized
     - M7 reserve 10%
   * - setup WNS / TNS, clock stage (ps)
     - -56.0 / -625
     - -64.0 / -830
     - +1.8 / 0
     - +1.8 / 0
   * - setup WNS / TNS, global route (ps)
     - -487.8 / -46,135
     - -81.0 / -3,017
     - -15.3 / -21
     - -10.7 / -32
   * - hold WNS, global route, FF (ps)
     - -267.4
     - +1.2
     - +0.7
     - +8.1
   * - overflow (tracks / gcell edges)
     - 3,717 / 3,472
     - 2 / 2
     - 2 / 2
     - 1 / 1
   * - routed: setup / hold (ps)
     - not routed
     - not routed
     - not routed
     - +22.4 / +8.0
   * - router violations
     - not routed
     - not routed
     - not routed
     - 0

The routed top has 36,760 cells of its own without fill and taps, against 26,579 after placement: 526 clock buffers and 9,575 hold buffers.
Most hold buffers delay ``op_data`` into the ingress entry registers.
The port budgets count from the mean clock arrival, and with 5% derates on a latency of about 400 ps at FF the capturing register's late arrival lies 20 ps or more above that mean, so these inputs missed hold by up to 65 ps before repair.

On 8 threads the stages from placement to the GDS took 8.5 minutes: clock tree and repair 4, global route and repair 2, detailed route 0.7, fill and outputs 0.9, GDS 0.5.

Sign-off
========

The top's sign-off ran whole once (``signoff run signoff/bastia_attn.toml``, 35 minutes), on the layout before the last fix below.
It failed gatesim, equiv, rtl, structure, crossings, power, ir, drc, lvs, levels and record.
Timing passed in every mode at every corner, with the tiles timed by their views:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +22.6 ps
   * - hold slack, func, FF
     - +7.8 ps
   * - setup / hold slack, shift
     - +293.4 ps (SS) / +7.8 ps (FF)
   * - clock latency (mean, SS)
     - 594 ps
   * - clock skew / port skew
     - 41 ps / 19.6 ps
   * - clock slew
     - 28.4 ps
   * - placed cells, cell area
     - 36,760, 6,169 um2
   * - router violations, wire length
     - 0, 386,334 um

The failures of gatesim, equiv, rtl, power and ir, and the loop and drivers items of structure, had one cause:

.. code-block:: text

   fail loop: 16 combinational loops ... (g_tile[15].u_tile, load_slew3341, load_slew3573, load_slew3574 and 8 more)
   fail drivers: 16 nets with drivers that can fight ...: scan_out[0], scan_out[10], scan_out[11], ...
   BUFx4f_ASAP7_75t_SL return_scan_out_0 (.A(scan_out[0]),

The net from tile 15 to each scan return repeater kept the port's name, so the netlist written from the DEF read it as the port's bit, and the repeater's input was its own output.
The placement stage now renames that net (``scan_out_0_inner``), as the port buffers already do.
A second run of the changed checks (``--only gatesim,equiv,rtl,structure,power,ir,drc,lvs,parasitics``) then passed gatesim (22 of 22), equiv, rtl, parasitics, power and ir, with a static drop of 0.85% on VDD and 1.49% on VSS against the top's limit of 2%.

DRC and LVS could not run in the whole run, because ``signoff/bastia_attn.toml`` gives the tile's GDS as ``build/attn_tile/final.gds`` and the tile flow writes ``build/attn_tile/attn_tile.gds``.
For the second run the build folder held a link of the first name to the second; the configuration is unchanged.
DRC was stopped after 89 of the 347 sampled windows, because its 15 processes held every core of the shared machine, so it gave no verdict.
Read by hand, those windows held markers of rules outside those that stock blocks break (GCUT.AUX.1, M4.W.5, M2.A.1, V1.M2.EN.2, M5.W.5, M3.A.1, ACTIVE.FIN.EX.1), but every one lay in the 0.6 um margin that a window carries and outside the window itself, where the check does not count them.
The other 258 windows were not checked.

LVS then ran alone (``--only lvs -j 8``, 10 minutes) and failed on 16 shorts, with opens, ports and wells clean:

.. code-block:: text

   fail shorts: 16 shorts: _31996_ to _31997_ to _31998_ to _31999_, _30440_ to _30441_ to _30442_ to _30443_, ...

   _31996_ ( g_tile\[9\].u_tile bus_out_q[240] ) ( g_tile\[10\].u_tile bus_in_q[240] )

Each short joins the top's nets from one tile's ``bus_out_q[255:240]`` to the next tile's inputs.
Inside the tile those 16 outputs are one net, held low by a single tie cell (``bus_out_q[240]`` with the pins ``bus_out_q[241]`` to ``[255]`` on it in ``build/attn_tile/finish.def``), so the tile's GDS joins nets that the top keeps apart.
The fix belongs to the tile, a tie cell for each of these outputs, as the top gives each tied tile input its own; the top was not changed for it.

Still failing or open:

* structure, unread_input: 21 top inputs are never read (``csr_addr[0]``, ``csr_addr[1]``, ``csr_wdata[13]`` and 18 more), which needs an entry under ``[[allow]]`` with its reason, or a change of the design.
* crossings: 32 crossings from ``u_csr_core.read_data`` to ``u_csr_cfg.csr_rdata`` have no entry, and the qualified entry names ``u_csr_core.read_value``, which matches nothing in the netlist.
* levels: the tile has no whole sign-off run of its own on this GDS.
* record: ``runs/signoff.csv`` has no row for the top yet, since the run is not signed off.
* drc: no verdict, since the run was stopped after 89 of its 347 windows.
* lvs: 16 shorts through the tile's tied ``bus_out_q[255:240]``, to be mended in the tile.

No ECO stage was needed, since setup and hold met at sign-off.
Flat timing through the tiles was not run on the routed top.

After this record, ``signoff/bastia_attn.toml`` names the register port's holding register ``u_csr_core.read_data`` in its crossing entry, lists ``csr_addr[1:0]`` and ``csr_wdata[31:13]`` as unread with the interface's reason, and points at the tile's GDS under the name that the flow writes.
A run of ``--only structure,crossings,levels`` on the same layout then passed structure (7 of 7) and crossings (7 of 7), and failed levels as above.
