# Bastia-ATTN

Bastia-ATTN is the packed sparse-attention array of a transformer inference accelerator.
For each block of 32 queries by 64 keys it predicts the keys that matter from the upper nibbles of Q and K, packs the marked keys of each query pair onto two rows of 16 processing elements, and computes exact scores, 8-bit weights and weighted sums of V for those keys only.
It is hardened on ASAP7 at 1.125 GHz as the top level `bastia_attn`, which places 16 copies of the hardened tile `attn_tile` in one row.

![Routed top level: the top logic at the west end, tiles 0 to 7, the mid-array stage, tiles 8 to 15](doc/images/bastia_attn_routed.png)

The picture is the routed top of run t12 (`make doc-pictures`, which also draws the placed top and the routed tile in `doc/images/`).

**Status: signed off.** `make signoff` ran whole from a clean checkout of commit 0e7125c with an empty build folder (run t12, 1 h 26 min): the tile `attn_tile` and the top `bastia_attn` each gave SIGNOFF PASS with the outline goals, and every project check passed on the final databases. `signoff/pending` is empty.
**Release 1.0** is commit 0e7125c: on the build of t12, `signoff run --release` passed at both levels, with nothing open and every main figure within its record (`runs/r2_release.rst`).
Every figure below comes from run t12 on the layout of commit 0e7125c, unless the table names another run.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.125 GHz at SS with 5% OCV, setup | tile +2.1 ps (sign-off, extracted); top +17.5 ps (sign-off, tiles by their views); flat across both routed levels +11.1 ps | t12 |
| hold at FF | tile +7.7 ps (sign-off); top +8.4 ps (sign-off); flat across both routed levels +8.4 ps | t12 |
| scan shift at 100 MHz | setup +1,922 ps (tile), +342.8 ps (top); flat +324.3 ps; shift of all 21 chains simulated on the routed netlists | t12 |
| one-pass block at most 240 cycles | 224 cycles | testbench `onepass` |
| sustained workload, one block per 400 cycles | 359 cycles a block | testbench `sustained` |
| size about 465,000 placed cells, 24 to 32 rows accepted | 643,421 placed at 32 rows (16 x 37,971 + 35,885 of the top's own), 545,044 as the sign-off counts both levels; 32 rows kept for the throughput limits | s1, t12 |
| outline about 6:1, fixed at RTL freeze; channels at most 10 um | 1,016.064 x 167.860 um (170,556.5 um2 against the goal of 170,557), 6.05 to 1; tile 9,222.5 um2 against 9,223; widest channel 9.936 um | t12, `rtl_freeze.rst` |
| idle power at most 15% of sustained | 2.3% (whole macro at TT: 6.5 mW against 277.5 mW) | t12 (method p3) |
| half-load power at most 60% of sustained | 57.1% (whole macro at TT: 158.4 mW) | t12 (method p3) |
| at least 90% of flops behind clock gates | 99.8% of 91,961 | t12 |
| SLVT at most 35% of cells | 11.2% of 643,421 | t12 |
| static IR drop at most 3% per rail (1% tile, 2% top) | tile 0.29% / 0.37%; top 1.12% / 1.56% (VDD / VSS, sign-off); 1.41% / 1.93% together | t12 |
| DRC, LVS | clean at both levels (DRC on the windows that the sign-off samples, LVS to the cells' pins) | t12 |
| lines and branches covered at least 90%; mutants | 100% and 100% at both levels; mutants caught: tile 100% and 85% of control, top 96.7% and 80% | t12 |
| hand-off views agree with the sign-off | all 3,254 port figures of the Liberty within 5 ps of the top's sign-off; pins, layers and arcs as the interface gives them | t12 (method h1, h2) |

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests and the four-state reset check, then three lines side by side: the testbench, coverage and mutants of each level under the sign-off command, and the layout of both levels through placement with its checks.
These are the layout messages (unconstrained endpoints, unmatched constraints, illegal placement, unconnected supplies), the floorplan and scan targets, the equivalence of the placed tile's netlist with the RTL, the cell mix, the scan shift of both netlists and the early sign-off of each level.
The tile's views for the top come from the routed tile, so CI also takes the tile through routing.
It also builds the testbench with the clock gates' array-idle rule and runs it. It took 12 to 21 minutes on 15 shared cores in earlier clean runs.

`make signoff` rebuilds both levels to GDS, writes the hand-off views, runs the sign-off command on the tile and then the top, and then the project's own checks on the final databases: the four-state reset check, the scan shift, the cell mix, the power ratios of the whole macro, the flat timing across both levels with extracted wires, the IR drop of both levels added per rail, and the read-back of the hand-off views against the top's sign-off.
The tile's sign-off runs beside the top's layout and the checks, and the top's sign-off follows it. Every step runs even after a failure, and the target fails if any did. Each step's wall time and peak memory go to `build/signoff/steps.tsv`.
In run t12 it took 1 h 26 min on 15 cores and at most 9.6 GB in one process; the top's sign-off took 50 minutes on 12 jobs, most of it DRC.
`make handoff` writes the views for chip integration into `build/handoff/` (see `doc/integration.rst`).
Other targets: `make place-tile`, `make gds-tile`, `make tile-views`, `make place-top`, `make gds-top`, the checks `make flat-timing`, `make scan`, `make check-cell-mix`, `make reset-check`, `make power-ratio` (tile 0 alone), `make power-macro`, `make check-ir-sum`, `make check-views`, `make check-gating` (the clock gates' array-idle rule on all testbench runs) and the negative tests `make check-views-damaged` and `make check-gating-faults`, and the report `make report-clock-sinks`.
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
| `signoff/` | the sign-off configuration and the specification's limits of both levels |
| `doc/` | the plan (specification, floorplan, clocking), the interface, the design review, the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv`, the figures that `signoff run --record` wrote |
| `tools/` | tool settings, the synthesis script, versions |

## Open

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst` with every register's access and reset, both streams' cycle rules and every case where requests meet), the design review with its fixes (`doc/design_review.rst`), the bit-exact reference model and its cases.
- The whole RTL at full size (16 tiles of 2 x 16 PEs, `ARRAY_ROWS` = 32) and the self-checking testbench with its 11 runs, passing at both levels with both throughput limits met. RTL freeze (`runs/rtl_freeze.rst`).
- Constraints of both levels by mode, the flow of both levels from synthesis to a merged GDS with scripted ECO stages on the routed databases.
- One whole `make signoff` from a clean checkout: SIGNOFF PASS at both levels with the outline goals, and every project check passing on the final databases (t12).
- The power of the whole routed macro, the top and all 16 tiles each with its own activity, at TT, checked against both ratios in `make signoff` (p3, t12).
- The hand-off views (`make handoff`): merged GDS, LEF abstract, Liberty at SS, TT and FF, netlists and SPEF of both levels, SDC of both modes, read back as an integrator gets them and within 5 ps of the sign-off at every port (h1, h2, t12); the abstract was written again from the build of t12 with commit bebfb0b's script, which leaves M9 to the supply pins, and everything else came out byte for byte the same; the integration notes (`doc/integration.rst`) with placement, pin map, clocks and resets, port timing, power, IR shares, keep-outs, scan and the views' contents.
- Testbench run time cut by 18% in instructions with the same port traces (b2); the clock gates' array-idle rule, which catches the four survivors that no testbench check saw (m2); the tile's clock latency spread explained (c3).
- CI as described above, and the project's checks, each seen to fail once on a bad input (`runs/c2_project_checks.rst`, `r1`, `p2`, `p3`, `t9`, `h1`, `h2`, `m2`).

Open:

- DRC at the top ran on the 347 windows that the sign-off command samples out of 1,734, and LVS traced metal to the cells' pins without a device deck (the kit has none); both are as far as the sign-off command goes.
- The tile's feedthrough setup margin is +2.1 ps at SS, and the half-load power margin 0.029 of sustained at the macro (t12).
- The power ratios are measured at TT only and without glitch power; dynamic power at SS and FF is not measured (p3).
- Mutants: five survivors at the top and three at the tile. Tile 92, 98, 99 and top 29 are caught by the array-idle rule of `make check-gating`, which the sign-off's testbench cannot hold because its design check refuses a bind (m2); the others change nothing at the ports by our reasoning, or only a restart time that the interface leaves open (`runs/m1_mutants.rst`). The rule that an unpacked PE's gate stays closed during a block is not written.
- The testbench's 11 runs take about 24 s at a load average of 20 to 22 (b2), against its 40 s limit; at the heaviest load seen they would take about 32 s. With the array-idle rule built in (`make check-gating`) they take 14% longer.
- Cases of the interface that the testbench does not reach: a block's first predict beat meeting a register write still waiting for `csr_ack`, a core reset after the core has taken a register request, and the late-synchronizer variants of the register port's timing (`runs/i1_register_port.rst`).
- The tile's timing views and its hand-off SPEF come from the router's extraction and were not compared with the sign-off's; at the top that comparison found 15 to 25% less wire delay on the clock trunk, so the top's hand-off parasitics are extracted as the sign-off extracts them (h2).
- The array has 643,421 placed cells against the 465,000 estimated, because 32 rows are kept for the throughput limits (`runs/s1_sizing.rst`).
