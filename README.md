# Bastia-ATTN

Bastia-ATTN is the packed sparse-attention array of a transformer inference accelerator.
For each block of 32 queries by 64 keys it predicts the keys that matter from the upper nibbles of Q and K, packs the marked keys of each query pair onto two rows of 16 processing elements, and computes exact scores, 8-bit weights and weighted sums of V for those keys only.
It is hardened on ASAP7 at 1.125 GHz as the top level `bastia_attn`, which places 16 copies of the hardened tile `attn_tile` in one row.

![Routed top level: the top logic at the west end, tiles 0 to 7, the mid-array stage, tiles 8 to 15](doc/images/bastia_attn_routed.png)

The picture is the routed top of run t17 (`make doc-pictures`, which also draws the placed top and the routed tile in `doc/images/`); release 1.3 changes 25 of its nets near the register port, which the picture does not show apart.

**Status: released, release 1.3.** Release 1.3 is the commit that adds this README's status and run r5's record; on the build of run t19, `signoff run signoff/NAME.toml --release` gave SIGNOFF PASS for the tile (`attn_tile`) and for the ECO's top (`bastia_attn_eco`), with the `lock` check applied and passing and every main figure within its record (`runs/r5_release.rst`).
That build is `make signoff` run whole from a clean checkout of commit 01d5bfc with an empty build folder, standing where the lock files are (run t19, 83 min): release 1.2's tile and top were rebuilt DEF for DEF, the ECO ran on the top, the tile, the base top and the ECO's top each gave SIGNOFF PASS with `lock` applied, and every project check passed on the final databases. The commits after 01d5bfc change only records, documents and comments of the ECO's configuration. `signoff/pending` is empty.
The previous release, **1.2**, is commit 64b26f0 (build of t17, `runs/r4_release.rst`), 1.1 is commit ebcc961 and 1.0 commit 0e7125c; each stays buildable from its commit.

Changed in 1.3 against 1.2, as a change of metal alone on release 1.2's layouts, with the ports, the outline, the tile and the limits unchanged:

- `STATUS.HELD` (bit 2): set at every edge at which the array holds for the result stream, cleared by a write of `STATUS` with bit 2 set, reset by `rst_n` (Bastia-ATTN interface, Registers); `ID` reads 0x4154_0003 (plan, Revision);
- release 1.2's RTL, testbench and layout scripts are frozen and rebuild its databases, which `make check-base-layouts` holds to 1.2's final DEFs; the change is an RTL patch and a testbench patch in `eco/`, which make applies to a copy, and a script on 1.2's final top (`flow/bastia_attn/held_flag.tcl`) that wires ten spares of the register port's cluster and moves revision bit 0 to its high tie, with no cell added, removed, moved or resized (plan, Metal change of release 1.3; design review J1 to J6);
- the router keeps every wire and routes only what the new pins lack: 25 nets changed, on M2 to M4 and the vias V1 to V3, and the ECO's own sign-off configuration (`signoff/bastia_attn_eco.toml`) holds the base layers, pins, pin order, outline, clock tree and the layers V4 to V8 and M5 to M9 with `frozen` (e4);
- the ECO's configuration has the same locked limits, goals of 0 cells added, removed, moved and resized, the patched testbench as its bench and extra bench, and five faults of the new logic that its bench must catch; `equiv` and `rtl` pair the used spare flop, which keeps its name, with the RTL's register;
- the project's checks and the hand-off read the ECO's databases, RTL and testbench; the spare check judges the spares that an ECO uses as logic; CI judges coverage and mutants on the ECO's configuration.

Every figure below comes from run t19 on commit 01d5bfc, which release 1.3's run r5 reproduced, unless the table names another run; against release 1.2 (t17) only the top's hold (+2.7 against +3.1 ps), its shift-mode setup and the flat shift setup (+229.8 against +249.0 ps) moved (`runs/t19_release_13.rst`).

| target (specification) | measured | run |
|---|---|---|
| core clock 1.125 GHz at SS with 5% OCV, setup | tile +5.2 ps (sign-off, extracted; a feedthrough); top +44.8 ps (sign-off, tiles by their views); flat across both routed levels +17.8 ps, +23.8 ps on the sign-off's extraction | t19 |
| hold at FF | tile +8.0 ps (sign-off); top +2.7 ps (sign-off); flat across both routed levels +1.2 ps, +3.1 ps on the sign-off's extraction | t19 |
| scan shift at 100 MHz | setup +1,924 ps (tile), +247.3 ps (top); flat +229.8 ps; shift of all 16 tile and 21 top chains simulated on the routed netlists | t19 |
| one-pass block at most 240 cycles | 224 cycles | testbench `onepass` |
| sustained workload, one block per 400 cycles | 359 cycles a block | testbench `sustained` |
| size about 465,000 placed cells, 24 to 32 rows accepted | 640,837 placed at 32 rows (16 x 37,933 + 33,909 of the top's own), spares included; 32 rows kept for the throughput limits | s1, t19 |
| outline about 6:1, fixed at RTL freeze; channels at most 10 um | 1,016.064 x 167.860 um (170,556.5 um2 against the goal of 170,557), 6.05 to 1; tile 9,222.5 um2 against 9,223; widest channel 9.936 um | t19, `rtl_freeze.rst` |
| idle power at most 15% of sustained | 2.4% (whole macro at TT: 6.5 mW against 275.3 mW) | t19 (method p3) |
| half-load power at most 60% of sustained | 57.1% (whole macro at TT: 157.3 mW) | t19 (method p3) |
| at least 90% of flops behind clock gates | 99.7% of 92,803 | t19 |
| SLVT at most 35% of cells | 12.5% of 640,837 | t19 |
| static IR drop at most 3% per rail (1% tile, 2% top) | tile 0.30% / 0.30%; top 1.11% / 1.17% (VDD / VSS, sign-off); 1.41% / 1.47% together | t19 |
| DRC, LVS | clean at both levels (DRC on the windows that the sign-off samples, LVS to the cells' pins) | t19 |
| lines and branches covered at least 90%; mutants | 100% and 100% at both levels (the top on the ECO's configuration); mutants caught with the clock gate rules: tile 100% and 100% of control, top 100% and 95%; by the design's own testbench alone, which binds at a release: tile 100% and 85%, top 96.7% and 80% | t19 |
| hand-off views agree with the sign-off | all 3,254 port figures of the Liberty within 5 ps of the ECO top's sign-off; pins, layers, arcs and the release's name as the interface and the notes give them; the abstract and the tile's views are release 1.2's but for the release's name | t19 (method h1, h2) |
| spares within 50 um of every register (plan) | worst register 40.6 um (tile) and 40.8 um (top) from its cluster; 448 spares in each tile, 705 at the top, of which the ECO uses 10 | t19 |
| release goals of 1.3: a change of metal alone with `frozen` keeping the base layers, pins, pin order, outline, clock tree and the unchanged layers; 0 cells added, removed, moved or resized; the tile's DEF 1.2's; coverage and mutants of the ECO at least 1.2's | SIGNOFF PASS of `bastia_attn_eco` with V4 to V8 and M5 to M9 held; 0, 0, 0, 0 and 25 nets rerouted; tile DEF 1.2's byte for byte; coverage 100% / 100%, mutants as 1.2's, and the five faults of the new logic caught | t19 |

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests and the four-state reset check, then three lines side by side: under the sign-off command the testbench of each level, coverage and mutants of the tile, and coverage and mutants of the top on the ECO's configuration, whose patched RTL and testbench are what release 1.3 ships (the base top's RTL is frozen and its testbench locked; design review J3); and the layout of both levels through placement with its checks.
These are the layout messages (unconstrained endpoints, unmatched constraints, illegal placement, unconnected supplies), the floorplan and scan targets, the equivalence of the placed tile's netlist with the RTL, the cell mix, the scan shift of both netlists and the early sign-off of each level.
The tile's views for the top come from the routed tile, so CI also takes the tile through routing.
The testbench runs of the sign-off include a second testbench with the clock gate and register load rules bound in (`tb/attn_gating_checks.sv`), and CI also runs those rules on the RTL itself (`make check-gating`). It took 12 to 21 minutes on 15 shared cores in earlier clean runs, and 16 minutes on commit 2ac0bf2 of release 1.3's work while a whole `make signoff` shared the machine.

`make signoff` rebuilds both levels of release 1.2 to GDS, checks that they are 1.2's final layouts DEF for DEF, runs the ECO on the top, writes the hand-off views from the ECO's top, runs the sign-off command on the tile, then on the base top and the ECO's top side by side, and the project's own checks on the final databases (the tile's and the ECO's): the four-state reset check on both RTL copies and the final netlists, the scan shift, the cell mix, the power ratios of the whole macro, the flat timing across both levels with extracted wires (the router's, and after the two sign-off runs the sign-off's own), the hold buffers by cone and stage and the hold budget of both levels (reports), the IR drop of both levels added per rail, the spare cells against the plan with the ECO's used spares (`make check-spares`, and `make check-spares-used-damaged`, which must fail on them), the ECO's wires by layer (`make report-eco-layers`), and the read-back of the hand-off views against the ECO top's sign-off.
The tile's sign-off runs beside the top's layout and the checks, and the two top sign-offs follow it. Every step runs even after a failure, and the target fails if any did. Each step's wall time and peak memory go to `build/signoff/steps.tsv`.
In run t19 it took 83 min on 15 cores, and at most 9.6 GB in one process; the two top sign-offs took 48 and 55 minutes side by side on 7 jobs each. A third sign-off beside them ran the machine out of memory (t18), so nothing else should share it then.
`make handoff` writes the views for chip integration into `build/handoff/` (see `doc/integration.rst`).
Release 1.3's ECO: `make eco-source` (the patched copy of the RTL and testbench), `make synth-eco`, `make eco-top`, `make gds-eco`, `make check-base-layouts` (and `make check-base-layouts-damaged`, which must fail), `make report-eco-layers`, and `make check-views-against VIEWS_BASE=FOLDER` (the abstract and the tile's views against a base release's hand-off folder).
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
| `signoff/` | the sign-off configurations of both levels and of the ECO's top, and the specification's limits of both levels |
| `eco/` | release 1.3's RTL and testbench patches and the faults of its new logic |
| `designs/` | the design files of the tile and of the ECO's patched copy |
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
- CI as described above, and the project's checks, each seen to fail once on a bad input (`runs/c2_project_checks.rst`, `r1`, `p2`, `p3`, `t9`, `h1`, `h2`, `h3`, `m2`, `m3`, `i2`, `t15`, `t16`, `e2`, `c4`, `c5`, `t17`, `e4`: the spare check on used spares, the base layouts' hashes, the reset check's ID and the views against the base release).

Open:

- Release 1.3's change draws on M4 and V3 as well as M1 to M3 and V1 and V2: four of the nets it taps already reach M4 beside the register core and their new branches run there, and a layer range below a net's own wire has the router route the whole net anew, which would change M4 too (e4). M5 to M9 and V4 to V8 are held.
- The fault in which a clear of `HELD` wins over a hold at the same edge is caught only by a check that rests on the interface's rule that reads and writes are carried out at the same `clk` edge after their take for the same clock phase; without that rule no bench could tell it from a clear carried out one edge later.
- The top's hold at FF is +2.7 ps after the ECO (+3.1 ps in 1.2): the register from which the sign-off counts the `clk` port budgets moved to one that arrives about 0.9 ps later at FF, and which arrivals the new wires moved was not traced (t19). The flat shift setup fell to +229.8 ps on the crossing through the control gate's enable that the ECO loads.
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
