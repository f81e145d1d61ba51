=============
Design review
=============

The plan was reviewed twice before design work, each time against the requirements and the plan alone, once more before the spare cells of release 1.1, once more before the hold padding of release 1.2, and once more before the change of release 1.3 in metal.
Each row gives the case that broke the plan, its severity, the fix as built, and the test or run that shows the fix.
A row whose test does not exist yet says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - First-fit packing opens pass 1 only after pass 0 row 1 refuses a sub-row, so one-row masks always pack into one pass. Back to back at about 230 cycles, with the predict pass and the bus costing the same as sustained, half load lands at 60 to 68% of sustained.
     - high
     - Half load is offered at the sustained block rate; Q lanes hold during value beats, bus and entry registers clock only for valid beats, predict uses the nibble multipliers alone. The run's mask pattern was changed again by S5.
     - ``halfload``, ``idle`` and ``sustained`` bench runs; the power ratio check on the routed tile's netlist with its extracted wires, replaying tile 0's ports from each run (run p2: half load 56.6%, idle 1.6% of sustained at TT); the whole macro's power in ``make signoff`` (runs p3, t12: half load 57.1%, idle 2.3%); the placed estimate with its phase budget (run p1)
   * - R2
     - 5,600 scan flops of 0.3645 um2 take 2,041 um2 of the 3,707 um2 that a 47 x 136 um tile allows at 58%, and the rest of the tile needs about as much again.
     - high
     - First outline about 51 x 145 um per tile and 910 x 151 um for the die, derived again from the first synthesis with the tile height fixed.
     - tile floorplan script (width from the synthesized area at 58%); the floorplan check in CI; the outline at RTL freeze, 1,016.064 x 167.860 um at 6.05:1 with channels of 9.936 um at most (README)
   * - R3
     - ``res_ready`` falls in a predict segment; the tiles freeze but the ingress loads the next beat, which reaches no tile. A stall in the mask window makes the sequencer read stale lanes.
     - high
     - Every ``clk`` register on the operand and result paths and the sequencer hold at the same edge; ``op_ready`` comes from the same stall flop.
     - ``backpressure`` bench run (pulses in every segment kind and in the mask and config window), also on the final netlists in the sign-off's gate-level runs (t11)
   * - R4
     - With ``res_ready`` low for 10 cycles a frozen output register repeats its beat every cycle; masking only ``res_valid`` sends it twice at the resume.
     - high
     - The egress output stage never freezes and loads an empty beat under stall; the stages behind it hold.
     - ``backpressure`` bench run (1 to 20 cycles from every beat, single-cycle pulses, beats counted after each fall), also on the final netlists in the sign-off's gate-level runs (t11)
   * - R5
     - With toggle handshakes at rest, a short core reset clears the acknowledge and the core repeats the last write, then invents a second access.
     - high
     - Four-phase level handshake; holding registers without reset; a request met by a core reset runs after it, one met by a register reset is dropped without ``csr_ack``.
     - ``core_reset`` and ``cfg_reset`` bench runs (widths, phases, access in the first cycle after), also on the final netlists in the sign-off's gate-level runs (t11)
   * - R6
     - A prefetching source presents the next block's predict beat 0 after predict beat 63, and the block takes it as exact beat 0.
     - medium
     - The source starts a segment only once ``op_seg`` shows it and never withdraws a beat; every change alters ``op_seg``.
     - strict source model and its stability assertion in every bench run
   * - R7
     - One stall flop at the west end drives tile 15's stall flop near x = 880 um in one cycle, about -180 ps at SS.
     - medium
     - Two equal stall stages, top region and mid-array, feed a stall flop in every unit; freeze four cycles after the fall, four beats.
     - ``backpressure`` bench run; SS timing from the ``res_ready`` port flop to every stall flop, in the stall groups of flat timing across both routed levels (t9, t11)
   * - R8
     - Ingress to tile 7 is eight tile hops: -165 ps with RVT BUFx4 repeaters, -18 ps with BUFx8.
     - medium
     - Feedthrough repeaters of the BUFx8 to BUFx12 class on M4 and M6, 45 ps per tile in both levels' constraints, and a tile entry register of 528 bits only.
     - tile and top constraints; flat SS timing of the spans across both routed levels, in the ingress, mid-array and lane groups (t9, t11)
   * - R9
     - ``rst_n`` falls just after an edge with a transfer pending; the source counts the next transfer while the reset ingress drops it. The same holds for ``res_valid`` and ``csr_ack``.
     - medium
     - Superseded by S3: each domain's registered reset gates its handshake outputs and drives its synchronous resets, so port and logic enter reset at the same edge.
     - ``core_reset`` and ``cfg_reset`` bench runs (each reset at several phases), also on the final netlists in the sign-off's gate-level runs (t11); the four-state reset check on the routed netlists (r1, t11)
   * - R10
     - Q = K = -113 everywhere gives every key a weight of 0 for a shift up to 10, and the weight sum is 0.
     - low
     - The specification states that a weight sum of 0 is sent unchanged.
     - ``extremes`` bench run at shift 8 and 11; model unit test
   * - R11
     - Clock buffers, repair and repeaters add several percent from synthesis to placement, so sizing on synthesized counts picks the wrong ``ARRAY_ROWS``.
     - low
     - Size on the placed count of one tile as sign-off counts it (no fill, decap or tap).
     - sizing record in ``runs/``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``rst_n`` alone pulsed while the source presents predict beat 30: the block restarts at ``op_seg`` = 0, which the source already saw, takes beat 30 as beat 0, and both sides wait for each other forever. The vector unit is left with a partial pass.
     - high
     - ``op_seg`` shows 3 during a core reset and for at least 8 cycles after it, with ``op_ready`` low; on it the source drops its block. The block then sends one abort beat (``res_final`` without ``res_last``) on which the vector unit discards a partial block. No port was added.
     - ``core_reset`` bench run (reset in every segment kind)
   * - S2
     - The source pauses, the tile drains and its tile-wide gate closes, then ``rst_n`` is pulsed: the tile's synchronous resets see no clock edge and its control keeps mid-segment state.
     - high
     - The registered reset is part of the enable of every clock gate that drives flops with a reset, at both levels, and lasts at least two cycles.
     - ``core_reset`` bench run with the reset during a source pause; the four-state reset check (``make reset-check``) from unknown flops, on the RTL and on the routed netlists (r1, t11)
   * - S3
     - Asynchronous assertion of the synchronizer output gates ``op_ready`` inside the source's setup window, so the source's pointer and counter can disagree. Static timing does not see it.
     - high
     - Two plain flops follow each reset synchronizer; that registered reset alone gates ``op_ready``, ``res_valid`` and ``csr_ack`` and drives the synchronous resets.
     - ``core_reset`` and ``cfg_reset`` bench runs; the crossing check lists the reset synchronizers
   * - S4
     - A ``SHIFT`` write between the passes of a two-pass block gives one query weights on two scales, with no error shown.
     - medium
     - ``MARGIN`` and ``SHIFT`` are sampled at the block's first predict beat and hold for all its passes; a write applies from the next block.
     - ``registers`` bench run (writes during a block)
   * - S5
     - A one-row, one-pass half-load block does a quarter of the sustained PE work, not half, so the 60% target would pass with a false margin.
     - medium
     - Half load uses masks that fill both PE rows of every tile in one pass, half of the sustained row-passes, at the sustained block rate.
     - ``halfload`` bench run; the power ratio check on the routed tile with its extracted wires (run p2) and on the whole routed macro (runs p3, t12)

Spare cells and revision
========================

The plan for spare cells and a revision set in metal (release 1.1) was reviewed against the implemented plan, the limits and the sign-off's checks before any flow change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A tile spare flop left off the chains fails the chain-cover check and the scan check, which count every scan flop, and on a chain its scan input, scan enable and chain load would fail a spare check that forbids any connection. The kit's scan flops have no reset.
     - high
     - Spare flops are the design's scan flop kind, stitched into the chains of their clock with ``D`` tied, and the spare check accepts their clock, scan input, scan enable and chain load. The top's two asynchronous spare flops stand off the chains, and the scan check names them. The spare clock gate takes its test enable from ``scan_en``.
     - the scan chain check and scan shift of both routed netlists, and the spare check on both final databases (run s1); a fix behind the spare clock gate, with its test enable left on ``scan_en`` (run e3)
   * - E2
     - The floorplan derives the tile width from the cell area at 58%, and the tile sits 0.5 um2 under its 9,223 um2 goal. One width step is 69.9 um2, so spares counted there would break the fixed outline at the tile and at the top.
     - high
     - Spares are placed after the width derivation, which counts the design's cells without them.
     - the outline goals of both levels in ``make signoff``, and the floorplan check in CI
   * - E3
     - A fix rehearsed in spares is in neither the RTL nor the synthesized netlist, so a whole sign-off run of it fails ``rtl`` and ``equiv``, and a rehearsal inside ``make signoff`` would fail it.
     - high
     - The rehearsal is a stage of its own outside ``make signoff``, judged by ``--only frozen,routing,slack`` with its own output folder, and SIGNOFF PARTIAL is its expected verdict.
     - the rehearsals at the tile and at the top, SIGNOFF PARTIAL with ``frozen``, ``routing`` and ``slack`` passing (run e1), and the top holding the rehearsed tile (run e2)
   * - E4
     - ``ID`` is read only in the top's register core, so revision ties in a tile would need a new tile port, and a fix inside a tile would leave ``ID`` unchanged.
     - medium
     - The revision is at the top only, and every change of metal, in a tile or at the top, also changes the top's revision ties.
     - the ``registers`` bench run reads ``ID``; the top's rehearsal moves bit 0 of ``REVISION`` to its other tie (run e1), and the top that holds the rehearsed tile carries that change with it (run e2)
   * - E5
     - The top's tie repair rebuilds a tie beside each load and removes the original, and coverage judges a tie wrapper without a procedure on toggles, which a constant never passes.
     - medium
     - The revision ties are a cell that the tie repair does not take, and are kept from repair and fixed in place. Coverage excludes the wrapper with that reason.
     - the spare check finds every revision tie by name with its value, and coverage passes at the top (run s1)

Hold padding
============

The plan for removing the hold padding that the routed layout does not need (release 1.2; plan, Hold budget) was reviewed against the implemented plan, the limits and the sign-off's checks before any flow change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The entry registers' 54 ps at FF between the reference register's early arrival and their own late arrival is mostly the 5% derate on a tree of about 400 ps, with no common-path credit, so moving their clock removes little padding; a buffer target set without a derivation may be unreachable or hide surplus.
     - high
     - The hold budget of each port group is derived from derated arrivals first (40.0 ps derate and 16.1 ps skew of the top's 56.1 ps), with what skew toward the reference can give within the sign-off's clock check and what it moves; the buffer reference (4,332 at the top) comes from it, and the target is at most 6,000 and within that reference plus what the record explains by cone.
     - ``make report-hold-budget`` on release 1.1 (run c5) and on the final layouts, and the count by cone (``make report-hold-cone``) on the final top (t17)
   * - H2
     - Hold repair in a session with the FF libraries alone, which times the fast library's default XOR and XNOR groups, does not see setup at SS, where ``op_ready`` is at +0.3 ps flat and the tile's feedthroughs at +4.3 ps.
     - high
     - Layout hold repair stays in sessions that also time SS; the sign-off and the one-corner flat timing judge the default groups.
     - setup at SS and hold at FF of both levels and flat on the final layouts (t17), and the release runs of 1.2 (r4)
   * - H3
     - The top's ECO repaired hold to 3 ps on the router's extraction, and the tile keeps 8 ps because flat hold inside a tile reads 4 to 6 ps worse than the tile alone; the router's parasitics give the clock trunk less delay than the sign-off's (h2), so padding trimmed on them moves hold misses into flat timing and the sign-off.
     - medium
     - The ECO and the hold stage after it time each level on the sign-off's extraction, in both modes, and take out a buffer only where every scene keeps the level's margin (3 ps at the top, 8 ps in the tile) and 2 ps more; ``make flat-timing-signoff-rc`` runs before ``make signoff``.
     - ``make flat-timing-signoff-rc`` and the sign-off's hold at FF of both levels on the final layouts (t17)
   * - H4
     - The plan said that every change of metal changes the revision, and the locked testbench reads ``ID`` = 0x4154_0002, so a new implementation in 1.2 cannot raise it, and 1.1 and 1.2 read the same ``ID``.
     - medium
     - ``REVISION`` names the register-visible function and its metal-only fixes, which a new implementation of the same function keeps; 1.2 is told from 1.1 by a text label in each level's GDS, which draws no shape, and by a header line in each hand-off view.
     - the bench's ``registers`` run reads 0x4154_0002 on 1.2's netlists (gatesim of t17 and r4), and the read-back of the views finds the release named (``make check-views``, t17 and r4)
   * - H5
     - A missed goal of the release (hold buffers, flat setup) listed in ``signoff/pending`` leaves the run at SIGNOFF OPEN, which ``--release`` refuses, while every limit of the specification may be met.
     - medium
     - ``signoff/pending`` holds only items of the specification's limits; a missed goal stands in the README's Open list and in its record with the best figure and what limits it.
     - the release runs of 1.2, SIGNOFF PASS at both levels with ``signoff/pending`` empty (r4)

Change of function in metal
===========================

The plan for ``STATUS.HELD`` as a change of metal alone on release 1.2's layouts (release 1.3; plan, Metal change of release 1.3) was reviewed against the interface, the register core's RTL, the spare cells' script, the rehearsal records e1 to e3, the sign-off configurations and the sign-off's rules for ``frozen``, ``equiv``, ``rtl``, mutants and faults, before any layout change.
``bastia_attn_eco`` below is release 1.3's sign-off configuration, which runs at commit a007239; release 1.4's top is signed off as ``bastia_attn_ack`` with the same rows applied.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The interface lets an access run twice, around ``rst_n``, or again after ``cfg_rst_n`` while the requester holds ``csr_req``. A write of 0x4 to ``STATUS`` clears ``HELD`` at its first run, the array holds and sets it, and the second run clears it, where one run would leave it set.
     - medium
     - The interface states the clear as the one exception to the rule that an access carried out twice leaves the state of one, with ``HELD``'s outcome in its reset table. Since release 1.4 only the register port reset can have an access carried out twice (V2).
     - the ``core_reset`` and ``cfg_reset`` runs of the patched testbench (bench of ``bastia_attn_eco``, t19)
   * - J2
     - The used spare flop is a top-level cell with a spare's name, and the patched register is ``u_csr_core.held``. ``frozen`` counts cells and clock-tree sinks by name, so a rename reads as a flop removed and one added, which fails ``clock_tree`` and the goals of 0.
     - high
     - The spare keeps its name, and ``equiv`` and ``rtl`` pair it with the RTL's register by function; a failure to pair would be recorded, not answered by a rename.
     - ``frozen``, ``equiv`` and ``rtl`` of ``bastia_attn_eco``, which pair it (e4, t19)
   * - J3
     - CI is to judge coverage and mutants on every landing. ``design`` and ``bench`` alone on the ECO's configuration leave the shipped ``HELD`` logic unjudged, and a second top-level coverage and mutant run adds about 12 minutes to a run of 12 to 21.
     - medium
     - Coverage and mutants run on the ECO's configuration in place of the base top's, whose RTL is frozen and testbench locked; the base levels keep ``lock``, ``design`` and ``bench``.
     - CI's report and its time (README)
   * - J4
     - The rehearsals' routing destroyed the whole wire of every touched net, and here those include ``stopped``, a reset leaf, ``request_data[2]`` and the input of ``read_data[2]``, whose wires reach higher layers; the router also moves neighbours.
     - medium
     - The router keeps the wires of touched nets and routes only what their new pins lack, each net held to M2 and M3 or to its own highest layer; the held layers are named after the trial routes. A wire of another net moved onto a held layer would be held as a special wire, and none was.
     - ``frozen`` with ``layers`` of ``bastia_attn_eco`` (e4, t19) and ``make report-eco-layers``
   * - J5
     - The rehearsals' configuration writer carries the base's ``[[extra_bench]]`` over, and the locked gate-rule testbench expects ``ID`` 0x4154_0002 and ``STATUS`` without ``HELD``, so coverage and mutants of the ECO would fail.
     - medium
     - The ECO's configuration is written by hand and names the patched copies of the testbench and its gate rules.
     - coverage and mutants of ``bastia_attn_eco`` (CI, t19)
   * - J6
     - The sign-off draws 50 mutants over all modules, and a draw can miss the few gates of ``HELD``.
     - medium
     - The new logic's own faults (set term lost, clear ignored, clear winning at a hold, reset lost, the wrong read bit) are ``[[fault]]`` entries of the ECO's configuration that must fail ``bench``.
     - the ``faults`` check of ``bastia_attn_eco`` (t19)

Found in verification
=====================

These faults were found after the reviews, V1 by the project's own checks and V2 in a simulation of the register port's modules with cell delays after release 1.3, and were handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Both resets fall together at power-up and ``rst_n`` rises after 8 ``clk`` cycles, before ``cfg_rst_n`` has reached the register side's request level. The core's register decode then reads an unknown request through its synchronizer, and ``op_ready`` stays unknown (random in silicon, with a possible spurious register access).
     - medium
     - The interface requires both resets low together for at least four ``cfg_clk`` cycles at power-up, after which they rise in either order. No RTL change.
     - four-state reset check at the shortest allowed power-up reset; seen to fail with a core reset of 8 cycles
   * - V2
     - ``rst_n`` falls after the core has carried out a read and before ``csr_ack``, for a few ``clk`` cycles. The core reset clears the core's acknowledge while the request is still up, so the core carries out the read again after the reset and reloads ``read_data`` just before the register side loads ``csr_rdata`` from it. Only the maximum delay between the clocks bounds that path, so in silicon ``csr_rdata`` can take some bits of each run or go metastable, for any register. A simulation without delays always takes one whole value.
     - high
     - Release 1.4: the core reset leaves the acknowledge alone, which falls when the core sees the request low, so an access runs exactly once around ``rst_n``; a change of metal alone on release 1.3's top with one spare AOI21 (plan, Metal change of release 1.4). The interface states the single run and the ``csr_ack`` that follows it.
     - ``read_reset`` of the testbench (rst_n of 1 to 8 cycles at six points of the read and any phase), with the read data check bound in every run of the checked testbench; the fault ``ack_cleared_by_reset`` in the sign-off of ``bastia_attn_ack``; seen to fail on release 1.3's RTL (t20)
