# Bastia-ATTN

Bastia-ATTN is the packed sparse-attention array of a transformer inference accelerator.
For each block of 32 queries by 64 keys it predicts the keys that matter from the upper nibbles of Q and K, packs the marked keys of each query pair onto two rows of 16 processing elements, and computes exact scores, 8-bit weights and weighted sums of V for those keys only.
It is hardened on ASAP7 at 1.125 GHz as the top level `bastia_attn`, which places 16 copies of the hardened tile `attn_tile` in one row.

![Routed top level: the top logic at the west end, tiles 0 to 7, the mid-array stage, tiles 8 to 15](doc/images/bastia_attn_routed.png)

The picture is the routed top of run t17 (`make doc-pictures`, which also draws the placed top and the routed tile in `doc/images/`); releases 1.3 and 1.4 change 25 and 12 of its nets near the register port, which the picture does not show apart.

**Status: release 1.4 signed off, its release run not yet made.** On the build of run t20 (`make signoff` whole from a clean checkout of commit 024f36c with an empty build folder, standing where the lock files are) the tile and the base top gave SIGNOFF PASS, and every project check passed on the final databases; the final top's sign-off failed in `mutants` on the testbench's new read data check, which the mutation netlist could not bind. With that check mended at commit 4931af8, the final top's sign-off ran again alone on the same build and gave SIGNOFF PASS (`bastia_attn_ack`, run t21), and the checks that read its reports passed again (`runs/t20_release_14.rst`). The commits after 4931af8 change only records and documents. `signoff run --release` was not run on 1.4, so **the last released build is 1.3**. `signoff/pending` is empty.
The previous release, **1.3**, is commit a007239 (build of t19, `runs/r5_release.rst`), where release 1.3's own sign-off configuration (`signoff/bastia_attn_eco.toml`) runs; 1.2 is commit 64b26f0, 1.1 commit ebcc961 and 1.0 commit 0e7125c; each stays buildable from its commit.

Changed in 1.4 against 1.3, as a change of metal alone on release 1.3's top, with the ports, the outline, the tile and the limits unchanged:

- a register access met by `rst_n` runs exactly once, before the reset or after it, and `csr_ack` follows its run: the core reset no longer clears the register port's acknowledge, so a read carried out before the reset is not carried out again after it and `read_data` holds while the register side samples it; in 1.3 the second run could reload `read_data` as `csr_rdata` took it, and a read could return a value that no register held (Bastia-ATTN interface, Requests that meet; design review V2); `ID` reads 0x4154_0004;
- the change is the RTL patch `eco/ack_rtl.patch` after 1.3's patches, and a script on 1.3's final top (`flow/bastia_attn/ack_keep.tcl`) that wires one spare AOI21 of the register port's cluster as the acknowledge's next state and moves three revision bits, with no cell added, removed, moved or resized; 12 nets changed, on M2 to M4 and V1 to V3 (plan, Metal change of release 1.4);
- make rebuilds 1.2's levels and 1.3's top and holds them to their DEFs' SHA-256 (`make check-base-layouts`); the final top's sign-off configuration is `signoff/bastia_attn_ack.toml`, with `frozen` against 1.3's top holding the base layers, pins, pin order, outline, clock tree and V4 to V8 and M5 to M9, goals of 0 cells, and six faults, 1.3's five of `HELD` and the acknowledge cleared by the core reset;
- the testbench patch `eco/ack_tb.patch` adds the run `read_reset` (`rst_n` of 1 to 8 `clk` cycles at six points of a read, at any phase), a port-level check in `read_reset` and `core_reset` that an access shown to have run after the reset gets its `csr_ack` no earlier than its run allows, and a read data check, bound at the top in every run of the checked testbench, that `read_data` does not change from the edge at which the register side's synchronizer takes the acknowledge up to the load of `csr_rdata`; each was seen to fail on release 1.3's RTL;
- the interface also states the edges of entry into and exit from reset, latency bounds of both streams and of the abort beat, that both clocks run continuously at their rated frequencies, and the edge at which the port takes the next request.

Every figure below comes from runs t20 and t21 (the final top's sign-off) on the build of commit 024f36c, with the testbench patch of 4931af8 for t21, unless the table names another run; against release 1.3 (t19) only the top's setup (+44.3 against +44.8 ps), its shift-mode setup (+247.2 against +247.3 ps) and the flat shift setup (+229.6 against +229.8 ps) moved (`runs/t20_release_14.rst`).

| target (specification) | measured | run |
|---|---|---|
| core clock 1.125 GHz at SS with 5% OCV, setup | tile +5.2 ps (sign-off, extracted; a feedthrough); top +44.3 ps (sign-off, tiles by their views); flat across both routed levels +17.8 ps, +23.8 ps on the sign-off's extraction | t20, t21 |
| hold at FF | tile +8.0 ps (sign-off); top +2.7 ps (sign-off); flat across both routed levels +1.2 ps, +3.1 ps on the sign-off's extraction | t20, t21 |
| scan shift at 100 MHz | setup +1,924 ps (tile), +247.2 ps (top); flat +229.6 ps; shift of all 16 tile and 21 top chains simulated on the routed netlists | t20, t21 |
| one-pass block at most 240 cycles | 224 cycles | testbench `onepass` |
| sustained workload, one block per 400 cycles | 359 cycles a block | testbench `sustained` |
| size about 465,000 placed cells, 24 to 32 rows accepted | 640,837 placed at 32 rows (16 x 37,933 + 33,909 of the top's own), spares included; 32 rows kept for the throughput limits | s1, t20 |
| outline about 6:1, fixed at RTL freeze; channels at most 10 um | 1,016.064 x 167.860 um (170,556.5 um2 against the goal of 170,557), 6.05 to 1; tile 9,222.5 um2 against 9,223; widest channel 9.936 um | t20, `rtl_freeze.rst` |
| idle power at most 15% of sustained | 2.4% (whole macro at TT: 6.5 mW against 275.3 mW) | t20 (method p3) |
| half-load power at most 60% of sustained | 57.1% (whole macro at TT: 157.3 mW) | t20 (method p3) |
| at least 90% of flops behind clock gates | 99.7% of 92,803 | t20 |
| SLVT at most 35% of cells | 12.5% of 640,837 | t20 |
| static IR drop at most 3% per rail (1% tile, 2% top) | tile 0.30% / 0.30%; top 1.11% / 1.17% (VDD / VSS, sign-off); 1.41% / 1.47% together | t20, t21 |
| DRC, LVS | clean at both levels (DRC on the windows that the sign-off samples, LVS to the cells' pins) | t20, t21 |
| lines and branches covered at least 90%; mutants | 100% and 100% at both levels (the top on the final top's configuration); mutants caught with the clock gate rules: tile 100% and 100% of control, top 100% and 95%; by the design's own testbench alone, which binds at a release: tile 100% and 85%, top 96.7% and 80% | t20, t21 |
| hand-off views agree with the sign-off | all 3,254 port figures of the Liberty within 5 ps of the final top's sign-off; pins, layers, arcs and the release's name as the interface and the notes give them | t21 (method h1, h2) |
| spares within 50 um of every register (plan) | worst register 40.6 um (tile) and 40.8 um (top) from its cluster; 448 spares in each tile, 705 at the top, of which the ECOs use 11 | t20 |
| release goals of 1.4: a change of metal alone on 1.3's top with `frozen` keeping the base layers, pins, pin order, outline, clock tree and the unchanged layers; 0 cells added, removed, moved or resized; the tile's DEF 1.2's; coverage and mutants at least 1.3's | SIGNOFF PASS of `bastia_attn_ack` with V4 to V8 and M5 to M9 held against 1.3's top; 0, 0, 0, 0 and 12 nets rerouted; tile DEF 1.2's byte for byte; coverage 100% / 100%, mutants as 1.3's, and the six faults of the ECOs' logic caught | t21 |

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests and the four-state reset check, then three lines side by side: under the sign-off command the testbench of each level, coverage and mutants of the tile, and coverage and mutants of the top on the final top's configuration (`bastia_attn_ack`), whose patched RTL and testbench are what release 1.4 ships (the base top's RTL is frozen and its testbench locked; design review J3); and the layout of both levels through placement with its checks.
These are the layout messages (unconstrained endpoints, unmatched constraints, illegal placement, unconnected supplies), the floorplan and scan targets, the equivalence of the placed tile's netlist with the RTL, the cell mix, the scan shift of both netlists and the early sign-off of each level.
The tile's views for the top come from the routed tile, so CI also takes the tile through routing.
The testbench runs of the sign-off include a second testbench with the clock gate and register load rules bound in (`tb/attn_gating_checks.sv`), and CI also runs those rules on the RTL itself (`make check-gating`). It took 12 to 21 minutes on 15 shared cores in earlier clean runs, and 16 minutes on commit 2ac0bf2 of release 1.3's work while a whole `make signoff` shared the machine.

`make signoff` rebuilds both levels of release 1.2 to GDS, runs release 1.3's ECO on the top and release 1.4's on that, checks that 1.2's levels and 1.3's top are the released layouts DEF for DEF, writes the hand-off views from release 1.4's top, runs the sign-off command on the tile, then on the base top and the final top side by side, and the project's own checks on the final databases (the tile's and release 1.4's top): the four-state reset check on both RTL copies and the final netlists, the scan shift, the cell mix, the power ratios of the whole macro, the flat timing across both levels with extracted wires (the router's, and after the two sign-off runs the sign-off's own), the hold buffers by cone and stage and the hold budget of both levels (reports), the IR drop of both levels added per rail, the spare cells against the plan with the ECOs' used spares (`make check-spares`, and `make check-spares-used-damaged`, which must fail on them), release 1.4's wires by layer against 1.3's (`make report-eco-layers`), and the read-back of the hand-off views against the final top's sign-off.
The tile's sign-off runs beside the top's layout and the checks, and the two top sign-offs follow it. Every step runs even after a failure, and the target fails if any did. Each step's wall time and peak memory go to `build/signoff/steps.tsv`.
In run t19 it took 83 min on 15 cores, and at most 9.6 GB in one process; the two top sign-offs took 48 and 55 minutes side by side on 7 jobs each. Run t20 took 2 h 13 min, with other runs sharing the machine for most of it. A third sign-off beside them ran the machine out of memory (t18), so nothing else should share it then.
`make handoff` writes the views for chip integration into `build/handoff/` (see `doc/integration.rst`).
The ECOs: `make eco-source` (the patched copy of the RTL and testbench), `make synth-eco`, `make eco-top` and `make gds-eco` (release 1.3's top), `make ack-top` and `make gds-ack` (release 1.4's), `make check-base-layouts` (and `make check-base-layouts-damaged`, which must fail), `make report-eco-layers`, and `make check-views-against VIEWS_BASE=FOLDER` (the abstract and the tile's views against a base release's hand-off folder).
Other targets: `make place-tile`, `make gds-tile`, `make tile-views`, `make place-top`, `make gds-top`, the checks `make flat-timing`, `make scan`, `make check-cell-mix`, `make reset-check`, `make power-ratio` (tile 0 alone), `make power-macro`, `make check-ir-sum`, `make check-views`, `make check-gating` (the clock gate and register load rules on all testbench runs of the RTL), `make flat-timing-signoff-rc` (flat timing on the sign-off's extraction of both levels, after `make signoff`), the rehearsals of a fix in spares `make rehearsal-tile`, `make rehearsal-top` and `make rehearsal-macro` (the top holding the rehearsed tile, after the other two; all after `make signoff`, outside it), and the negative tests `make check-views-damaged`, `make check-spares-damaged` and `make check-gating-faults`, and the reports `make report-clock-sinks`, `make report-tile-views-extraction`, `make report-hold-cone` (hold buffers by cone and stage) and `make report-hold-budget` (the hold budget of each port group on the sign-off's extraction).
Every stage writes its database under `build/`, and a stage runs again only when the content of its inputs changes.

## Tools

The project needs the `signoff` command (version 1.6d), which is the sign-off of both levels, and the tools listed in `tools/README.rst` with the step that each runs.
Everything that names a particular synthesis, layout, simulation or equivalence tool is kept in `tools/`.
The layout scripts under `flow/` use OpenROAD's commands, and the constraints under `constraints/` are plain SDC.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking testbench and the clock gate model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | the model's unit tests and the generated cases |
| `constraints/` | SDC of both levels by mode (`func`, `shift`) |
| `flow/` | the layout scripts by level and stage, and their make include |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configurations of both levels and of the final top, and the specification's limits of both levels |
| `eco/` | the RTL and testbench patches of releases 1.3 and 1.4 and the faults of their new logic |
| `designs/` | the design files of the tile and of the patched copy that the final top ships |
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote |
| `tools/` | tool settings, the synthesis script, versions |

## Open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst` with every register's access and reset, both streams' cycle rules and every case where requests meet), the design review with its fixes (`doc/design_review.rst`), the bit-exact reference model and its cases.
- The whole RTL at full size (16 tiles of 2 x 16 PEs, `ARRAY_ROWS` = 32) and the self-checking testbench with its 11 runs, passing at both levels with both throughput limits met. RTL freeze (`runs/rtl_freeze.rst`).
- Constraints of both levels by mode, the flow of both levels from synthesis to a merged GDS with scripted ECO stages on the routed databases.
- One whole `make signoff` from a clean checkout: SIGNOFF PASS at both levels with the outline goals, and every project check passing on the final databases (t12 on commit 0e7125c, again t13 and t14 on the commits of the testbench changes, t16 with the spare cells, t17 with the hold padding of release 1.2, and t19 with release 1.3's ECO, standing where the lock files are).
- The power of the whole routed macro, the top and all 16 tiles each with its own activity, at TT, checked against both ratios in `make signoff` (p3, t12, t14).
- The hand-off views (`make handoff`): merged GDS, LEF abstract, Liberty at SS, TT and FF, netlists and SPEF of both levels, SDC of both modes, read back as an integrator gets them and within 5 ps of the sign-off at every port (h1, h2, t12, t16, r3); the abstract was written again from the build of t12 with commit bebfb0b's script, which leaves M9 to the supply pins, and everything else came out byte for byte the same; the integration notes (`doc/integration.rst`) with placement, pin map, clocks and resets, port timing, power, IR shares, keep-outs, scan and the views' contents.
- Testbench run time cut by 18% in instructions with the same port traces (b2); the tile's clock latency spread explained (c3).
- Two cases of the interface's requests that meet, reached in every sign-off run (i2): a `MARGIN` or `SHIFT` write in flight at a block's first predict beat, with either value accepted and the block held to one, and `rst_n` inside a register access, with exactly one `csr_ack` and the register outcomes that the interface allows, for both registers.
- The plan's clock gating as three rules judged at every gate cell in every testbench run (m2, m3): no tile gate passes an edge once the array has been idle for 8 cycles; no gate over data registers loads more often than the ports have given it beats or blocks; and a PE that serves no key in a pass keeps its five gates closed and its multiplier inputs unchanged. They run in the sign-off as each level's extra testbench, so they count for its mutants: the tile now catches 30 of 30 and 20 of 20, the top 30 of 30 and 19 of 20. Each rule was seen to fail on a copy of the RTL with its fault built in (`make check-gating-faults`, ten patches).
- Spare cells for a fix in metal alone (plan, Spare cells and revision; design review E1 to E5): 8 clusters of 56 cells in each tile and 15 clusters at the top, placed after the outline's derivation, tied, fixed in place, kept from repair, and with their scan flops on the chains; the revision field of `ID` on a pair of tie cells per bit, read by the testbench as 0x4154_0002. `make check-spares` checks both final databases against the plan and was seen to fail on a damaged copy and on the first build's channel clusters (t16).
- A fix in spares rehearsed on copies of the final tile and top as a change of metal alone, the top also changing one revision bit: SIGNOFF PARTIAL with `frozen`, `routing` and `slack` passing at both levels, 6 and 8 nets routed again, no cell added or moved (e1); and judged together in one top that holds the rehearsed tile, whose abstract equalled the signed-off one byte for byte, with the same verdict and slack (e2); and again with the tile's new register behind the spare clock gate and a new register on the top's asynchronous spare with its reset, with the same verdicts (e3).
- Release 1.1 (r3): `signoff run --release` passed at both levels on the build of t16 with `lock` applied, the hand-off views of that build read back again, and the integration notes give the spares, the layers that a fix in metal alone may change, the abstract that it leaves as it is, how the revision is read, and the figures of t16.
- The top's 1,726 added hold buffers of t16 traced (c4): 1,514 are on the operand inputs, where the repair padded each entry register after its input buffer instead of each pin once; the flat setup path into `u_ingress.op_ready` carries two hold buffers from the tree stage that the routed layout does not need. The check's split by cone was corrected (c5).
- Release 1.2: the hold budget of both levels from derated arrivals (plan, Hold budget; c5), the hold padding repaired at its causes (the tree stage's repair on estimates, the margin, one chain a pin, the surplus that routing leaves, taken out on the sign-off's extraction in both modes), 4,554 hold buffers at the top and 1,004 a tile against 9,007 and 1,339, flat setup +17.8 ps against +0.3 ps, power by kind before and after, the revision restated and the release named in the GDS and the views (t17, r4).
- Why flat timing read the top's inputs 12 to 15 ps worse than the top's sign-off: a flat run takes the port budgets' reference over the tiles' registers too; the final flat timing now reads the hand-off constraints, which name the top's own reference registers (t17).
- The fast library's default XOR and XNOR timing groups, which a session with both corners drops at FF: flat timing now times one corner a session as the sign-off does, and fails on that warning (t15).
- Release 1.3: `STATUS.HELD` and `ID` 0x4154_0003 as a change of metal alone on release 1.2's layouts (plan, Metal change of release 1.3; design review J1 to J6). The interface specifies `HELD` with its cycle rules, its outcome around both resets, the clear that a double run repeats, and the cases where requests meet; `REVISION` is restated as naming the register-visible function, with a table of releases. The RTL and testbench patches in `eco/`, the ECO script on 1.2's final top and the ECO's own sign-off configuration; trial routes that settled the held layers (e4); `make signoff` whole from a clean checkout with 1.2's levels, the ECO and three sign-offs passing, and every project check passing on the ECO's databases (t19); the hand-off from the ECO read back; the integration notes' changes for an integrator; CI judging coverage and mutants on the ECO's configuration; the release run (r5).
- Release 1.4: an access met by `rst_n` runs exactly once, with the core's acknowledge kept through the core reset, as a change of metal alone on release 1.3's top with one spare AOI21 and `ID` 0x4154_0004 (plan, Metal change of release 1.4; design review V2). The interface's rows that followed from a double run around `rst_n` are restated; the testbench's `read_reset` run, its port-level check in `read_reset` and `core_reset` and the read data check, each seen to fail on release 1.3's RTL and as the fault `ack_cleared_by_reset`; `make signoff` whole from a clean checkout with 1.2's levels and both ECOs, the tile and the base top passing, and the final top's sign-off passing alone after the read data check was mended (t20, t21).
- The interface's rules that a reader could not settle: whether a domain acts at the edges at which it enters and leaves reset, bounds on the latency of both streams and of the abort beat, that both clocks run continuously at their rated frequencies, and the edge at which the port takes the next request.
- CI as described above, and the project's checks, each seen to fail once on a bad input (`runs/c2_project_checks.rst`, `r1`, `p2`, `p3`, `t9`, `h1`, `h2`, `h3`, `m2`, `m3`, `i2`, `t15`, `t16`, `e2`, `c4`, `c5`, `t17`, `e4`: the spare check on used spares, the base layouts' hashes, the reset check's ID and the views against the base release; `t20`: the read data check and the port-level check of an access met by `rst_n`, and 1.3's top's hash).

Open:

- Release 1.4's release run (`signoff run --release` of the tile and the final top on the build of t20 and t21) was not made, so 1.4 is signed off but not released, and 1.3 stays the last release. Its `make signoff` did not pass in one run: the final top's sign-off failed in t20 and passed alone in t21 on the same build, after a change of the testbench patch alone; a whole run on the final commit was not repeated.
- Releases 1.3 and 1.4 draw on M4 and V3 as well as M1 to M3 and V1 and V2: nets that they tap already reach M4 beside the register core and their new branches run there, and a layer range below a net's own wire has the router route the whole net anew, which would change M4 too (e4, t20). M5 to M9 and V4 to V8 are held.
- The fault in which a clear of `HELD` wins over a hold at the same edge is caught only by a check that rests on the interface's rule that reads and writes are carried out at the same `clk` edge after their take for the same clock phase; without that rule no bench could tell it from a clear carried out one edge later.
- The top's hold at FF is +2.7 ps (+3.1 ps in 1.2, +2.7 ps in 1.3): the register from which the sign-off counts the `clk` port budgets moved in 1.3 to one that arrives about 0.9 ps later at FF, and which arrivals the new wires moved was not traced (t19). The flat shift setup is +229.6 ps on the crossing through the control gate's enable that 1.3's change loads.
- In `read_reset`, every read met by `rst_n` ran before the reset on release 1.4 (48 of 48 returned the written value): the falls start 2.5 ns after the take, by which time the core has carried the read out. A read that runs after a core reset is reached by `core_reset`, whose requests presented during the reset run after it (3 to 5 a run, each with its `csr_ack` at or after the earliest edge); how close they come to that edge was not measured.
- The read data check needs the crossing's wires by name, so it runs in the checked testbench (the sign-off's extra testbench, for coverage and mutants, and `make check-gating`); the design's own testbench runs `read_reset` with `+ports_only`, where the port-level check alone judges it, as does the sign-off's simulation of the netlists. The bench's model of a clear of `HELD` and its check of a write met by `rst_n` still accept either single run and cannot see a double run except through `csr_ack`'s time.
- Release 1.3's top is held to the SHA-256 of its rebuild in t20, which equals t19's figures (setup, hold, wire length and vias) and comes from the same script and base DEF; the release build of t19 was not kept, so the sum itself was not compared with it.
- No rehearsed database (e1 to e3) had a GDS-level DRC or a whole sign-off run; a flop behind the spare clock gate lengthened the tile's clock tree path in its slow view by 8.5 ps. The rehearsals were made on release 1.1's layouts and not run again; release 1.3's change itself was signed off whole (t19).
- The top's 4,554 hold buffers stand 222 over the plan's figure of 4,332, which was derived on release 1.1's tree: t17's tree needs 1,119 on the scan hops and 210 on the register paths where 1.1's needed 433 and 12, since the top was placed and its tree built again. The order of the scan chains across clock-gate branches, which sets the scan hops' need, and the 13.8 ps by which the entry registers' clock comes after the reference register's at FF, were not changed (plan, Hold budget; t17). Why t14's repair put its padding on the pins' own chains more often than t16's was not traced; the flow now keeps each operand pin's first net whole for the repair.
- The layout stages time the fast corner beside the slow one in one session, so that their hold repair sees setup (design review H2), and so it does not see the fast library's default XOR and XNOR groups; the sign-off and the flat timing time each corner alone and judge those groups (t17: hold +8.0 ps in the tile, +1.2 ps flat). The macro power script reads the corners together too and prints the same warning, which changes none of its figures (t15).
- DRC at the top ran on the 347 windows that the sign-off command samples out of 1,734, and LVS traced metal to the cells' pins without a device deck (the kit has none); both are as far as the sign-off command goes.
- The tile's feedthrough setup margin is +5.2 ps at SS, the top's hold margin +2.7 ps at FF (3 ps was the layout's aim past the 8 ps uncertainty), flat hold +1.2 ps, and the half-load power margin 0.029 of sustained at the macro (t19).
- The power ratios are measured at TT only and without glitch power; dynamic power at SS and FF is not measured (p3).
- Mutants: one survivor at the top (judged on the ECO's configuration), 93, which sends the abort beat after a core reset about 7 cycles early, inside the restart time that the interface leaves open (m1, m3). A release counts only the design's own testbench, where the gate rules cannot be bound, so there the survivors of m1 stay: tile 92, 98, 99 and top 29, 93, 94, 97, 98. The PE rule does not run in the top's mutation runs, where the tiles are flattened away with their ports, and the load rule bounds the number of loads but not their cycles; the tile-wide gates and 202 gates of the top are under no load rule (m3).
- The testbench's 11 runs take about 24 s at a load average of 20 to 22 (b2), against its 40 s limit; at the heaviest load seen they would take about 32 s. In the sign-off's mutation runs at a load average of about 15, the 11 runs took 19.6 s (tile) and 27.8 s (whole macro flattened), and 24.9 s and 31.4 s with the gate rules (m3).
- The late-synchronizer variants of the register port's timing, which a simulation without delays cannot produce (`runs/i1_register_port.rst`). The two other cases of the interface that the testbench did not reach are now reached in every run (i2).
- The tile's timing views, by which the top's sign-off times the tiles, and its hand-off SPEF come from the router's extraction. Against the sign-off's extraction of the tile, each feedthrough is about 2 ps faster in the views and the lane outputs a few ps slower, about 14 ps on the longest bus span (h3); flat timing of both levels on the sign-off's extraction passes with +23.8 ps setup and +3.1 ps hold (t17), against +17.8 and +1.2 on the router's. The difference is reported (`make report-tile-views-extraction`), not judged. The top's hand-off parasitics are extracted as the sign-off extracts them (h2).
- The array has 640,837 placed cells, spares included, against the 465,000 estimated, because 32 rows are kept for the throughput limits (`runs/s1_sizing.rst`).
