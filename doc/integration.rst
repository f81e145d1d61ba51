==================
Integration notes
==================

``bastia_attn`` is delivered as one hard macro of 1,016.064 x 167.860 um (run t17), to be placed between the activation buffer to the north and the vector unit to the south.
The accelerator places eight of them.
Ports, registers and protocols are specified in the Bastia-ATTN interface, and the block function in the Bastia-ATTN plan.
Both levels are signed off by whole ``make signoff`` runs, first t12 and last t19 (release 1.3, release run r5; t17 for release 1.2 and t16 for release 1.1), each of which also reads the hand-off views back as an integrator gets them (method in h1 and h2).
Release 1.3 is release 1.2's layout with one change in metal at the top (Changes in release 1.3 below), so the figures of t17 that the change does not touch stand for both.
Every figure below names the run that made it.

Placement
=========

The macro is placed R0, the only orientation it was built and signed off in.
The operand stream enters on the north edge and the result stream leaves on the south edge, both over the top logic at the west end of the macro (x from 1.0 to 53.8 um in the delivered abstract, h1), so the neighbours' stream logic belongs at the macro's west end.
Clocks, resets, the register port and the test ports are on the west edge, and the east edge has no pins.
No pin stands on the north or south edge over the 16 tiles.

Pin map
=======

Every signal pin is a small rectangle on the macro's edge (0.024 x 0.084 um on M4 and M5, 0.032 x 0.070 um on M6 and M7, h1), on its layer's tracks.
Ports alternate between the two layers of their edge, so the data bits stand in pairs, the even bit on M5 and the odd bit on M7 at the same x.
Each ``res_data`` bit lies at the same x as the ``op_data`` bit of the same index.

.. list-table::
   :header-rows: 1

   * - edge
     - layers
     - ports, in order
     - span (um)
   * - north
     - M5, M7
     - west to east: ``op_valid``, ``op_ready`` and ``op_seg`` within the first 0.3 um, then ``op_data`` in bit order
     - x 1.0 to 53.8
   * - south
     - M5, M7
     - west to east: ``res_valid``, ``res_ready``, ``res_last`` and ``res_final`` within the first 0.3 um, then ``res_data`` in bit order
     - x 1.0 to 53.8
   * - west
     - M4, M6
     - south to north: chain ends in the south channel; clocks, resets, test controls and the top's own chains; the register port, with the tile chains' inputs between its pins
     - y 1.2 to 166.4
   * - east
     -
     - none
     -

The west edge in more detail, from the floorplan script and the delivered abstract (h1):

- y 1.2 to 4.7: ``scan_out[0]`` to ``scan_out[15]``, ``scan_in[19]`` and ``scan_out[19]``, which run along the south channel;
- y 6.2 to 8.5: ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``cfg_clk`` and ``cfg_rst_n``;
- y 9.6 to 13.1: ``scan_in`` and ``scan_out`` of chains 16, 17, 18 and 20;
- y 16.1 to 165.7: ``scan_in[0]`` to ``scan_in[15]``, each level with tile 0's chain input, about 10 um apart, all on M4;
- y 127.3 to 166.4: ``csr_req``, ``csr_write``, ``csr_ack``, ``csr_addr``, ``csr_wdata`` and ``csr_rdata``.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - period, shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 888.9 ps
     - 10,000 ps
     - 27 ps
     - 8 ps
   * - ``cfg_clk``
     - 4,000 ps
     - 10,000 ps
     - 27 ps
     - 8 ps

The two clocks are asynchronous to each other.
They meet only in the register port's handshake, which the macro synchronizes itself, so the integrating level needs no timing between them.
Each clock has its own tree inside the macro.
At SS the tree brings ``clk`` to the port registers in 577 ps and ``cfg_clk`` in 121 ps on average, and no port register lies more than 18 ps from that mean in either mode (sign-off, t17).
The Liberty views give each clock pin's insertion delay as clock tree path arcs, for the integrating level's tree to balance against.

Each reset is asserted asynchronously and released through a synchronizer in its own domain, ``rst_n`` in ``clk`` and ``cfg_rst_n`` in ``cfg_clk``:

- At power-up both resets must be low together, with both clocks running, for at least four ``cfg_clk`` cycles (16 ns). They may then rise in either order.
- A reset of one domain alone is allowed. After ``rst_n`` alone, the operand source must follow the restart rule of the interface (``op_seg`` shows 3, and one abort beat follows on the result stream). After ``cfg_rst_n`` alone, the core and its streams go on unchanged.
- The release of each reset is timed inside the macro, bounded to one ``clk`` period from the pin.

On-chip variation
=================

The sign-off derates every cell and net delay at each corner:

.. list-table::
   :header-rows: 1

   * - delays
     - early
     - late
   * - cells, the macro's arcs included
     - 0.95
     - 1.05
   * - nets
     - 0.95
     - 1.05

The Liberty's delay arcs, clock-to-output and clock tree path alike, carry no derate, so the integrating level must derate the macro's cell delays as it derates its own cells (run h2).
The setup and hold arcs already hold the derates of the paths inside the macro.
A derate of cell delays leaves them unchanged, and they must not be derated again as checks.

Port timing
===========

Each budget is the time that the integrating level may use outside the macro, counted from the clock's arrival at the macro's own port registers.
Every stream output and every register port output comes from a register, gated at most by its domain's registered reset.
The budgets hold with a ``BUFx4_ASAP7_75t_R`` driving every input, clocks included, and 5 fF on every output, as in the sign-off.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, max
     - outside, min
   * - ``op_valid``, ``op_data``, ``res_ready``
     - ``clk``
     - 355 ps
     - 0 ps
   * - ``op_ready``, ``op_seg``, ``res_valid``, ``res_data``, ``res_last``, ``res_final``
     - ``clk``
     - 355 ps
     - 0 ps
   * - ``csr_req``, ``csr_write``, ``csr_addr[15:2]``, ``csr_wdata[12:0]``
     - ``cfg_clk``
     - 2,200 ps
     - 0 ps
   * - ``csr_ack``, ``csr_rdata``
     - ``cfg_clk``
     - 2,200 ps
     - 0 ps
   * - ``scan_in[19:0]``
     - ``clk``
     - 355.56 ps
     - 0 ps
   * - ``scan_in[20]``
     - ``cfg_clk``
     - 1,600 ps
     - 0 ps
   * - ``scan_out[19:0]``
     - ``clk``
     - shift only
     - none
   * - ``scan_out[20]``
     - ``cfg_clk``
     - shift only
     - none
   * - ``rst_n``
     - ``clk``
     - asynchronous
     - none
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - asynchronous
     - none
   * - ``scan_en``, ``test_mode``
     - static
     - none
     - none
   * - ``csr_addr[1:0]``, ``csr_wdata[31:13]``
     - not read
     - none
     - none

In scan shift every port has 40% of the 10 ns period outside, on the clock of its domain.
The vector unit must hold five beats after it drops ``res_ready`` (Bastia-ATTN interface, Result stream).

The Liberty arcs count from the macro's clock pin, so the budgets need the clock's arrival at the port registers added.
The hand-off constraints hold that arrival as a reference pin in the delivered netlist, and run t17 read it there with the delivered parasitics (method in h2):

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - SS, early
     - SS, late
     - FF, early
     - FF, late
   * - ``clk``
     - ``u_ingress.entry1[160]$_DFF_P_/CLK``
     - 537.7 ps
     - 617.0 ps
     - 364.2 ps
     - 414.9 ps
   * - ``cfg_clk``
     - ``u_csr_cfg.csr_rdata[9]$_DFF_P_/CLK``
     - 110.7 ps
     - 133.7 ps
     - 69.3 ps
     - 82.1 ps

Inputs and outputs take the same arrival, the late one at SS for setup and the early one at FF for hold:

- An input's max delay at the macro pin is the SS late arrival plus the budget, and its min delay the FF early arrival plus the min budget.
- An output's max output delay is the budget less the SS late arrival, and its min output delay the min budget less the FF early arrival.

This is how the sign-off times the reference pin (run h2).
Its clock path is taken on the same side of the derate as the path under check, whether it launches or captures, and no common clock path is credited.
For an output, the sign-off thus assumes an outside register whose clock arrives as late as the port registers' at setup and as early at hold.
The difference between the two arrivals (79 ps at SS and 51 ps at FF for ``clk``, 23 ps and 13 ps for ``cfg_clk``, t17) is therefore not in the macro's figures, and the integrating level must cover it where its own register's clock is earlier at setup or later at hold.

Read-back against the sign-off
==============================

``make check-views`` checks the views against the interface and these notes, and times one instance of the macro from its LEF and Liberty with the derates and budgets above.
In run t17 it read the views that ``make handoff`` wrote from the final layout, with the top's parasitics extracted as the sign-off extracts them, and held every port's slack against that run's sign-off of the top.
The pins, edges, layers, arcs, derates, budgets and obstructions all agree, every port meets setup at SS and hold at FF, and all 3,254 port figures lie within the check's 5 ps of the sign-off's:

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - Liberty, worst
     - sign-off, worst
     - Liberty less sign-off
     - Liberty less delivered netlist
   * - stream inputs (``op_valid``, ``op_data``, ``res_ready``)
     - setup, SS
     - +46.4 ps
     - +44.8 ps
     - +1.0 to +1.9 ps
     - -0.6 to +0.1 ps
   * - stream inputs
     - hold, FF
     - +3.7 ps
     - +3.6 ps
     - -0.1 to +0.4 ps
     - -0.1 to +0.4 ps
   * - stream outputs (``op_ready``, ``op_seg``, ``res_valid``, ``res_data``, ``res_last``, ``res_final``)
     - setup, SS
     - +212.0 ps
     - +214.0 ps
     - -2.5 to -1.0 ps
     - -0.8 to +0.7 ps
   * - stream outputs
     - hold, FF
     - +55.9 ps
     - +56.1 ps
     - -0.6 to -0.1 ps
     - -0.5 to -0.1 ps
   * - register port inputs (``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``)
     - setup, SS
     - +1,542.1 ps
     - +1,545.1 ps
     - -3.1 to -3.0 ps
     - +0.1 to +0.2 ps
   * - register port inputs
     - hold, FF
     - +7.9 ps
     - +8.4 ps
     - -0.5 ps
     - -0.2 to -0.1 ps
   * - register port outputs (``csr_ack``, ``csr_rdata``)
     - setup, SS
     - +1,495.4 ps
     - +1,492.8 ps
     - +2.6 to +2.9 ps
     - -0.5 to -0.2 ps
   * - register port outputs
     - hold, FF
     - +55.7 ps
     - +55.3 ps
     - +0.4 ps
     - +0.1 ps
   * - chain inputs (``scan_in``)
     - setup, SS
     - +129.8 ps
     - +128.1 ps
     - -3.1 to +1.9 ps
     - +0.1 ps
   * - chain inputs
     - hold, FF
     - +3.8 ps
     - +4.3 ps
     - -0.5 to 0.0 ps
     - -0.1 ps

Changed in release 1.2: the stream inputs' hold at FF in the timing models is +3.7 ps at the worst ``op_data`` bit, where release 1.1's models gave +25.7 ps, and the chain inputs' +3.8 ps against +16.8 ps.
The hold padding that the routed layout did not need is gone (plan, Hold budget), and the top keeps 3 ps past the 8 ps hold uncertainty on the sign-off's extraction, so the integrating level's early paths to these pins have that much less room; their setup grew (``op_valid`` +46.4 ps against +15.1 ps).
The register port's figures lie up to 3.1 ps from the sign-off's at SS because one reference register serves both corners.

The delivered netlist was timed with its own parasitics and the same budgets, the tiles left out, so it has no figure for the tile chains' inputs ``scan_in[15:0]``.
The hand-off constraints name the reference register nearest the mean arrival at SS and FF together.

A Liberty input pin is one lumped capacitance, so it cannot carry a long wire between the pin and the first cell inside the macro.
The top's flow therefore holds every input buffer beside its pin.
In the layout of t11 the placer had drawn some ``op_data`` buffers up to 112 um into the macro, and 45 figures of those bits lay up to 10.2 ps from the sign-off (run h2).

Supply and IR drop
==================

The macro takes its supply on M9 only, from straps 1.6 um wide that run north to south over the whole height (y 1.07 to 166.87 um).
Each rail has one strap every 50 um, ``VSS`` at x = 10.28 um plus multiples of 50 um (21 straps) and ``VDD`` 25 um east of each (20 straps), as the delivered abstract gives them (h1).
Each strap must be fed from a bump above it, as the sign-off assumed.

The static IR limit of 3% per rail is split into 1% inside a tile and 2% at the top, because the drops of the two levels add.
The sign-off of t17 judged the top from feed points on M9 under each bump of a 50 um pitch per rail:

.. list-table::
   :header-rows: 1

   * - rail
     - tile (limit 1%)
     - top (limit 2%)
     - together (limit 3%)
   * - ``VDD``
     - 0.30%
     - 1.11%
     - 1.41%
   * - ``VSS``
     - 0.30%
     - 1.20%
     - 1.50%

The drop in the chip's own grid down to the bumps is not in these figures.

Power
=====

The macro draws 275 mW at TT (0.7 V, 25 C) in the sustained workload at one block every 400 cycles, 157 mW at half load and 6.5 mW idle.
These are the figures of the routed macro, the top's own logic and its 16 tiles together, with the extracted wires of both levels and propagated clocks, as ``make power-macro`` measured them in run t17 (method in p3).
Activity comes from the testbench itself running on the final netlists of both levels, in the steady-state window of each run, and every netlist run gave the same outputs as the RTL at every clock edge.

.. list-table:: Power of the macro at TT (mW)
   :header-rows: 1

   * - run
     - window (ns)
     - total
     - clock network
     - other dynamic
     - leakage
   * - sustained, blocks back to back (359 cycles a block)
     - 802 to 1,441
     - 306.0
     - 62.0
     - 241.7
     - 2.4
   * - sustained, one block every 400 cycles
     - 802 to 1,441, and idle
     - 275.3
     - 55.9
     - 217.0
     - 2.5
   * - half load, one block every 400 cycles
     - 357 to 1,068
     - 157.3
     - 36.5
     - 118.4
     - 2.5
   * - idle, clocks running after configuration
     - 242 to 597
     - 6.5
     - 2.8
     - 0.5
     - 3.3

The windows are in the time of the ``sustained``, ``halfload`` and ``idle`` testbench runs.
The clock network holds every cell whose output carries a clock (the clock tree buffers and the clock gates), with the wires they drive.
The sustained row at 400 cycles a block spreads the energy of a block over 400 cycles, with the macro idle for the 41 cycles left, which is how the specification's ratios are judged.
On that basis, idle is 0.024 of sustained and half load 0.571 (0.5714, a margin of 0.0286), against limits of 0.15 and 0.60.
Release 1.1 gave 277.8 mW, 0.023 and 0.5708: the hold buffers that release 1.2 no longer holds drew 2.1 mW of the 6.8 mW that hold buffers drew at sustained load, and sustained power fell more than half-load power, so the half-load ratio rose by 0.0006 (``make power-macro`` splits each run by kind; run t17).
The tiles carry 95% of the sustained power, and tile 15, which passes no result lanes of other tiles, draws about 12% less than tile 0, which passes 15.

Leakage depends on temperature far more than on the run:

.. list-table:: Leakage of the macro (mW)
   :header-rows: 1

   * - corner
     - idle
     - half load
     - sustained
   * - SS (0.63 V, 100 C)
     - 23.2
     - 17.1
     - 16.2
   * - TT (0.7 V, 25 C)
     - 3.3
     - 2.5
     - 2.4
   * - FF (0.77 V, 0 C)
     - 2.0
     - 1.5
     - 1.5

Every figure here is an estimate in these respects:

- The netlists were simulated without cell delays, so glitches are not counted. They would add to the loaded runs, mostly in the tiles' multipliers and adders, and hardly to idle.
- The power models are the kit's typical libraries, and leakage at SS and FF was taken with the same activity, without parasitics. The kit's FF libraries are at 0 C, so fast silicon at high temperature, which leaks most, has no figure.
- The outputs drive the constraints' load of 5 fF each. The wires of the macro's inputs are charged by the drivers outside it and are not counted.
- The runs are three testbench cases of a few hundred cycles each; other data, masks or block rates give other figures.

Keep-outs and routing
=====================

Tiles route on M1 to M6, and the top routes its signals up to M7, which runs north to south over the tiles.
M8 and M9 carry only the macro's power mesh.
The abstract obstructs the whole outline on every metal layer from M1 to M8 and on the threshold implant layers, so the integrating level can route no signal over the macro, and meets its pins only at the edge.
M9 carries no obstruction, only the ``VDD`` and ``VSS`` straps as pins, so the chip's M9 straps can land on them; the chip must keep its own M9 shapes over the macro to those straps or to the gaps between them.
No placement halo was derived for the macro.
The neighbours' wires reach the stream pins on M5 and M7 from the north and south and the west pins on M4 and M6.

Scan
====

``scan_en`` and ``test_mode`` held at 1 select shift, and both are 0 in functional mode.
The 21 chains run from ``scan_in[i]`` to ``scan_out[i]`` (scan shift of the final netlists, t17, with the spare flops on the chains):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - path
   * - 0 to 15
     - ``clk``
     - 5,152, and 5,168 for chains 7 and 15
     - through tiles 0 to 15, back along the south channel
   * - 16 to 18
     - ``clk``
     - 3,064, 3,065, 3,065
     - the top's own ``clk`` flops
   * - 19
     - ``clk``
     - 1,068
     - the mid-array stage
   * - 20
     - ``cfg_clk``
     - 71
     - the register port

Every scan flop has only an inverted output.
Chains 17, 18 and 20 shift their data inverted and the others unchanged, as the scan shift of the final netlists found (t17).
``scan_out`` carries no data in functional mode and is timed in shift only.

Revision and spare cells
========================

From release 1.1 the macro carries spare cells for a fix in metal alone: 8 clusters of 56 cells in each tile (448 a tile) and 15 clusters at the top (705 cells), placed over every part of the logic so that no register is more than 50 um from a cluster (plan, Spare cells and revision; measured 40.6 um in the tile and 40.8 um at the top, t17).
They are fixed in place and kept from repair, their inputs are on tie cells and their outputs are open.
Their scan flops are on the chains above and shift with them, so the chain lengths include them.

A fix in metal alone keeps the base layers: every cell, tie, tap and filler in its place, with its own layout up to and including its M1 shapes.
It may change only the signal wires and the vias above the cells:

.. list-table::
   :header-rows: 1

   * - level
     - may change
     - stays
   * - ``attn_tile``
     - signal wires on M2 to M6 and vias V1 to V5
     - the cells, the M1 and M2 rails, the M5 and M6 straps, the pins
   * - ``bastia_attn`` (the top's own logic and channels)
     - signal wires on M2 to M7 and vias V1 to V6
     - the cells and the tiles' places, the rails, the M5 to M7 straps, the M8 and M9 mesh, the pins

Such a change leaves the abstract ``bastia_attn.lef`` as it is: its pins are the signal pins on the edges and the M9 straps, which the change does not touch, and its obstructions cover the whole outline from M1 to M8 whatever the wires under them are.
The same holds for a tile inside the macro, whose rehearsed abstract equalled the signed-off one byte for byte (run e2), so the top's layout does not change for a fix inside a tile.
The integrating level therefore keeps its placement and routing of the macro, and takes a new GDS, netlists, SPEF and timing views.

The revision is read at the register port: a read of ``ID`` at address 0x0000 returns ``{0x4154, REVISION}`` (Bastia-ATTN interface, Registers).
``ID`` reads 0x4154_0004 in release 1.4, 0x4154_0003 in release 1.3, 0x4154_0002 in releases 1.1 and 1.2 and 0x4154_0001 in release 1.0.
``REVISION`` names the function that the register port sees and its fixes in metal alone: every later change of metal alone, in a tile or at the top, gives the next ``REVISION``, and a new implementation of the same function keeps it, as release 1.2 (new hold padding, the same RTL) keeps release 1.1's (plan, Revision).
A release is told apart in its views instead.
Each level's GDS carries a text label on the kit's text layer (101/0) at its south-west corner, ``bastia_attn release 1.4`` in the top cell and ``attn_tile release 1.2`` in the tile's, which releases 1.3 and 1.4 did not change, and the label draws no shape.
The timing models' library comment and a header line of the abstract read ``Bastia-ATTN release 1.4``, and the views' read-back checks both (``make check-views``).
Each bit of ``REVISION`` reads one of two tie cells that stand side by side at the top's register core (``u_csr_core.u_revision.g_bit[i].u_high`` and ``u_low``), so that a new revision is a change of one short wire per changed bit, made with the fix.
The rehearsals moved bit 0 to its high tie (runs e1 and e2), release 1.3 did so with its change, and release 1.4 moved bits 0 and 1 to their low ties and bit 2 to its high tie.

Changes in release 1.3
======================

Release 1.3 adds ``STATUS.HELD`` (bit 2 of 0x0010), which reads 1 when the array has held for the result stream at any edge since the core reset or since the last write that cleared it; a write of ``STATUS`` with bit 2 set clears it (Bastia-ATTN interface, Registers).
``ID`` reads 0x4154_0003.
A driver that polls ``STATUS.STOPPED`` for holds can read ``HELD`` and clear it instead, and no other register, field or port changes.

The change is made in metal alone on release 1.2's layout, with ten spare cells of the register port's cluster and the revision ties, at the top's west end (x below 20 um, y from 108 to 142 um).
The masks that differ from release 1.2's are M1 (only the lower enclosures of new V1 cuts), V1, M2, V2, M3, V3 and M4 of the top's own logic.
The base layers, V4 to V8, M5 to M9 and every tile are those of release 1.2 (run e4; the sign-off's ``frozen`` check, t19).
The macro's outline, pins, pin order, clock tree and abstract are release 1.2's, so the integrating level keeps its placement and routing of the macro.
It takes the new GDS, the top's netlist and SPEF and the timing models; the tile's netlist, SPEF and GDS are release 1.2's (``make check-views-against``, t19).
The change leaves the register port's cluster with 5 scan flops, 5 NAND2, 3 NOR2 and one AND2, and no OR2; every other cluster keeps its spares.

Changes in release 1.4
======================

Release 1.4 mends the register port around a core reset.
In earlier releases, a read that the core had carried out before ``rst_n`` could run a second time after it, and its data could change while the register side sampled it, so ``csr_rdata`` could return a value that no register held.
An access met by ``rst_n`` now runs exactly once, before the reset or after it, and ``csr_ack`` follows that run (Bastia-ATTN interface, Requests that meet).
``ID`` reads 0x4154_0004, and no other register, field or port changes.
A driver needs no change.

The change is made in metal alone on release 1.3's layout, with one spare AOI21 of the register port's cluster and the revision ties.
The masks that differ from release 1.3's are those of the top's own logic from V1 to M4, as in release 1.3 (the sign-off's ``frozen`` check holds V4 to V8 and M5 to M9, t20).
The macro's outline, pins, pin order, clock tree and abstract are unchanged, and the tile is release 1.2's, so the integrating level keeps its placement and routing of the macro and takes the new GDS, the top's netlist and SPEF and the timing models.

Views
=====

``make handoff`` writes the views of the routed array into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - left out
   * - ``bastia_attn.gds``, ``attn_tile.gds``
     - the merged layout of the top with the 16 tiles' layout in place, and the tile's own
     - metal fill, which the flow does not draw
   * - ``bastia_attn.lef``
     - the abstract: outline, signal pins on their edges, ``VDD`` and ``VSS`` on the M9 straps, obstructions over the whole outline from M1 to M8, none on M9
     - any gap in the mesh on M8, since its obstruction is bloated to the outline
   * - ``bastia_attn_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, each written separately from the routed top with the wires of ``bastia_attn.spef`` and propagated clocks, the 5% derates in the setup and hold arcs, and clock tree path arcs on both clock pins
     - a driving cell on the clock ports, so the integrating level adds its own; the shift mode; arcs of the unread inputs; the derates of the delay arcs, which the integrating level applies (h2); the outline's area, since ``area`` is the sum of the cells (99,061 um2, t17)
   * - ``bastia_attn.v``, ``attn_tile.v``
     - the final netlists of both levels, the top instantiating ``attn_tile`` 16 times as ``g_tile[i].u_tile``
     - nothing, though fill and tap cells are instances without a Liberty view, which timers treat as empty boxes
   * - ``bastia_attn.spef``, ``attn_tile.spef``
     - the top's wires extracted by OpenROAD with the kit's cut resistances, as the sign-off extracts them, and the tile's from the router's extraction
     - corners, because the kit has one set of extraction rules and both SS and FF read the same wires
   * - ``bastia_attn_func.sdc``, ``bastia_attn_shift.sdc``
     - the top's constraints by mode, as the timer holds them on the routed top
     - a meaning outside the delivered netlist, because every budget counts from a reference pin inside it

The hand-off constraints name one reference pin a clock for every corner, the register whose arrival stands nearest the mean at SS and FF together, while the sign-off picks the register nearest the mean at each corner.
On the layout of t11 the two pins' arrivals differed by 0.7 ps at most (h2); in t17's first build, whose hand-off constraints took the pin at SS alone, the register port's pin stood 7.3 ps off the sign-off's at FF, which the read-back found at every ``cfg_clk`` port and which led to the choice at both corners.
In t17 the read-back, which counts from the hand-off's pins, lies within 2.5 ps of the sign-off at the ``clk`` ports and within 0.5 ps (hold, FF) and 3.1 ps (setup, SS) at the register port; the two pins' arrivals were not compared one by one.

Open
====

- DRC at the top ran on the 347 windows that the sign-off command samples out of 1,734, and LVS traced metal to the cells' pins without a device deck (the kit has none). Both are as far as the sign-off command goes.
- The tile's feedthrough setup margin is +5.2 ps at SS, the stream inputs' hold at FF +2.7 ps at sign-off in release 1.3 (+3.6 ps in 1.2, whose layout aimed at 3 ps past the uncertainty; the sign-off's reference register for the ``clk`` budgets moved, t19), and the half-load power margin 0.029 of sustained at the macro (t19).
- The power ratios are measured at TT only and without glitch power; dynamic power at SS and FF is not measured (p3).
- The tile's timing views, which the top's sign-off uses, and the tile's hand-off SPEF come from the router's extraction. Against the sign-off's extraction of the tile, the views make each feedthrough about 2 ps faster and the lane outputs a few ps slower (h3); flat timing of both levels on the sign-off's extraction passes with +23.8 ps setup and +3.1 ps hold in t17, against +17.8 and +1.2 ps on the router's. At the top the same comparison found 15 to 25% less wire delay on the clock trunk (h2), which is why the top's hand-off parasitics are extracted as the sign-off extracts them. The views' comparisons were made on the layouts of t12 (h3) and t11 (h2) and not redone on t17.
- Mutants: with the clock gate and register load rules in the sign-off's extra testbench, every tile mutant is caught and one top mutant survives, which changes only a restart time that the interface leaves open (m1, m3). At a release only the design's own testbench counts, and there the survivors of m1 stay: five at the top and three at the tile.
- Metal fill is not drawn, and its effect on timing is not known.
