# Bastia-ATTN

Bastia-ATTN is the packed sparse-attention array of a transformer inference accelerator.
For each block of 32 queries by 64 keys it predicts the keys that matter from the upper nibbles of Q and K, packs the marked keys of each query pair onto two rows of 16 processing elements, and computes exact scores, 8-bit weights and weighted sums of V for those keys only.
It is hardened on ASAP7 at 1.125 GHz as the top level `bastia_attn`, which places 16 copies of the hardened tile `attn_tile` in one row.

![Routed top level: the top logic at the west end, tiles 0 to 7, the mid-array stage, tiles 8 to 15](doc/images/bastia_attn_routed.png)

The picture is the routed top of run t11 (`make doc-pictures`, which also draws the placed top and the routed tile in `doc/images/`).

**Status: both levels signed off.** The tile `attn_tile` and the top `bastia_attn` each give SIGNOFF PASS in one build (run t11), and the project's own checks pass on the final databases; `signoff/pending` is empty.
The RTL is frozen (`runs/rtl_freeze.rst`), with the outline below.
The figures come from the layout of commit f71c071, whose RTL, constraints and flow the runs were made from, and name the run in `runs/` (or the testbench run) that made each.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.125 GHz at SS with 5% OCV, setup | tile +2.1 ps (sign-off, extracted); top +11.9 ps (sign-off, tiles by their views); flat across both routed levels +11.1 ps | t11 |
| hold at FF | tile +7.7 ps (sign-off); top +6.9 ps (sign-off); flat across both routed levels +7.3 ps | t11 |
| one-pass block at most 240 cycles | 224 cycles | testbench `onepass` |
| sustained workload, one block per 400 cycles | 359 cycles a block | testbench `sustained` |
| size about 465,000 placed cells, 24 to 32 rows accepted | 642,465 placed at 32 rows, routed (16 x 37,971 + 34,929 of the top's own), 545,044 as sign-off counts both levels; 32 rows kept for the throughput limits | s1, t11 |
| outline about 6:1, channels at most 10 um | 1,016.064 x 167.860 um, 6.05 to 1; widest channel 9.936 um (tiles at 58% at the floorplan) | t3, `rtl_freeze.rst` |
| idle power at most 15% of sustained | 2.3% (whole macro, TT, routed and extracted, propagated clocks, the testbench run on both final netlists) | p3 |
| half-load power at most 60% of sustained | 57.1% at TT (whole macro, as above); 58.2% at SS on the placed tile's estimate | p3, p1 |
| at least 90% of flops behind clock gates | 99.8% of 91,961 (routed) | t11 |
| SLVT at most 35% of cells | 11.1% of 642,465 (routed, without fill and taps) | t11 |
| static IR drop at most 3% per rail (1% tile, 2% top) | tile 0.37%; top 1.12% on VDD and 1.32% on VSS (sign-off, each against its share); 1.41% and 1.69% together (`make check-ir-sum`) | t11 |
| DRC, LVS | tile clean; top DRC clean in the 347 sampled windows, LVS clean to the cells' pins (sign-off) | t11 |
| lines and branches covered at least 90% | tile 100% and 100%; top 100% and 100% | t11 |

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests and the four-state reset check, then three lines side by side: the testbench, coverage and mutants of each level under the sign-off command, and the layout of both levels through placement with its checks.
These are the layout messages (unconstrained endpoints, unmatched constraints, illegal placement, unconnected supplies), the floorplan and scan targets, the equivalence of the placed tile's netlist with the RTL, the cell mix, the scan shift of both netlists and the early sign-off of each level.
The tile's views for the top come from the routed tile, so CI also takes the tile through routing.
It took 15 to 21 minutes on 15 shared cores (17 minutes for the last clean run, on commit f71c071).

`make signoff` rebuilds both levels to GDS, writes the hand-off views, runs the sign-off command on the tile and then the top, and then the project's own checks on the final databases: the four-state reset check, the scan shift, the flat timing across both levels with extracted wires, the cell mix, the power ratio of the routed tile and the IR drop of both levels added per rail.
The tile's sign-off runs beside the top's layout and the checks, and the top's sign-off follows it. Every step runs even after a failure, and the target fails if any did.
It ran whole once (t11), where the tile's sign-off took 32 minutes on 8 cores; the top's failed one check there, and after the fix the top's steps were run again one at a time with the target's commands (the top's sign-off took 55 minutes on 12 cores).
`make handoff` writes the views for chip integration into `build/handoff/` (see `doc/integration.rst`).
Stage targets: `make place-tile`, `make gds-tile`, `make tile-views`, `make place-top`, `make gds-top`, and the checks `make flat-timing`, `make scan`, `make check-cell-mix`, `make reset-check`, `make power-ratio`, `make power-macro`, `make check-ir-sum` and `make check-views`, which reads the hand-off views back as an integrator does.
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

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design review with its fixes (`doc/design_review.rst`, each finding with the run that covers it in the layout), the bit-exact reference model and its cases.
- The whole RTL at full size (16 tiles of 2 x 16 PEs, `ARRAY_ROWS` = 32) and the self-checking testbench with its 11 runs, passing at both levels with both throughput limits met. RTL freeze (`runs/rtl_freeze.rst`).
- Constraints of both levels by mode, the flow of both levels from synthesis to a merged GDS with scripted ECO stages on the routed databases, and the hand-off views (`make handoff`).
- CI as described above, and the project's checks, each seen to fail once on a bad input (`runs/c2_project_checks.rst`, `r1`, `p2`, `t9`).
- The tile's full sign-off: SIGNOFF PASS (t11).
- The top's full sign-off: SIGNOFF PASS (t11), with LVS, DRC and the levels check passing on the tile's GDS of the same build.
- The project's checks on the final databases: four-state reset check on the routed netlists, scan shift, flat timing of both routed levels in both modes, cell mix and the power ratios (t11).

Open:

- DRC at the top ran on the 347 windows that the sign-off command samples out of 1,734, and LVS traced metal to the cells' pins without a device deck (the kit has none); both are as far as the sign-off command goes.
- The tile's feedthrough setup margin is +2.1 ps at SS, and the half-load power margin 0.029 of sustained at the macro (p3).
- The power ratios are measured at TT only, without glitch power; the slow corner is not in them. `make signoff` still runs the tile's `power-ratio`, not `power-macro` (13 minutes on 6 threads).
- Mutants: five survivors at the top and three at the tile change nothing at the ports by our reasoning, and survivor 93 changes only a restart time that the interface leaves open (`runs/m1_mutants.rst`).
- The read-back of the hand-off views fails at 45 of 3,254 port figures, at `op_data` bits whose long wires inside the macro a Liberty pin cannot carry; the Liberty shows up to 10.2 ps less setup and 6.1 ps more hold slack there than the sign-off (`runs/h2_views_derates_references.rst`).
- The testbench runs took 32 to 40 s under load before b2, which cut their instructions by 18% with the same port traces; they now take about 24 s at a load average of 20 to 22, against the 40 s of the testbench limit (`runs/b2_bench_time.rst`).
- The array has 642,465 placed cells against the 465,000 estimated, because 32 rows are kept for the throughput limits (`runs/s1_sizing.rst`).
