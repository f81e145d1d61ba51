# Bastia-ATTN

Bastia-ATTN is the packed sparse-attention array of a transformer inference accelerator.
For each block of 32 queries by 64 keys it predicts the keys that matter from the upper nibbles of Q and K, packs the marked keys of each query pair onto two rows of 16 processing elements, and computes exact scores, 8-bit weights and weighted sums of V for those keys only.
It is hardened on ASAP7 at 1.125 GHz as the top level `bastia_attn`, which places 16 copies of the hardened tile `attn_tile` in one row.

![Placed top level: the top logic at the west end, tiles 0 to 7, the mid-array stage, tiles 8 to 15](doc/images/bastia_attn_placed.png)

The picture is the placed top of run t3 (`make doc-pictures`, which also draws the routed tile in `doc/images/attn_tile_routed.png`).

**Status: not signed off.** The tile `attn_tile` gives SIGNOFF PASS (run t7).
The top `bastia_attn` is routed to a merged GDS (run t6), but its full sign-off has not passed; what fails stands in `signoff/pending`.
The figures below come from commit c0df1d0, whose RTL, constraints and flow the runs were made from, and name the run in `runs/` (or the testbench run) that made each.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.125 GHz at SS with 5% OCV, setup | tile +2.1 ps (sign-off, extracted); top +22.6 ps (sign-off, tiles by their views); flat across both routed levels +11.1 ps | t7, t6, t9 |
| hold at FF | tile +7.7 ps (sign-off); top +7.8 ps (sign-off); flat across both routed levels +8.0 ps | t7, t6, t9 |
| one-pass block at most 240 cycles | 224 cycles | testbench `onepass` |
| sustained workload, one block per 400 cycles | 359 cycles a block | testbench `sustained` |
| size about 465,000 placed cells, 24 to 32 rows accepted | 644,056 at 32 rows, routed (16 x 37,956 + 36,760 of the top's own); 32 rows kept for the throughput limits | s1, t7 |
| outline about 6:1, channels at most 10 um | 1,016.064 x 167.860 um, 6.05 to 1; widest channel 9.936 um | t3 |
| idle power at most 15% of sustained | 1.6% (tile 0, TT, routed and extracted, propagated clocks, activity of the netlist) | p2 |
| half-load power at most 60% of sustained | 56.6% at TT (tile 0, routed and extracted, propagated clocks, activity of the netlist); 58.2% at SS on the placed tile's estimate | p2, p1 |
| at least 90% of flops behind clock gates | 99.8% of 91,961 (routed) | c2 |
| SLVT at most 35% of cells | 10.9% of 644,056 (routed) | c2 |
| static IR drop at most 3% per rail (1% tile, 2% top) | tile 0.37%; top 0.85% on VDD and 1.49% on VSS (sign-off, each against its share) | t7, t6 |
| DRC, LVS | tile clean (sign-off); top: no router violation, sign-off DRC stopped without a verdict, LVS 16 shorts (see Open) | t7, t6 |

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests and the four-state reset check, then three lines side by side: the testbench and mutants of each level under the sign-off command, and the layout of both levels through placement with its checks.
These are the layout messages (unconstrained endpoints, unmatched constraints, illegal placement, unconnected supplies), the floorplan and scan targets, the equivalence of the placed tile's netlist with the RTL, the cell mix, the scan shift of both netlists and the early sign-off of each level.
The tile's views for the top come from the routed tile, so CI also takes the tile through routing.
It took 15 to 21 minutes on 15 shared cores.

`make signoff` rebuilds both levels to GDS, writes the hand-off views, runs the sign-off command on the tile and then the top, and then the project's own checks on the final databases: the four-state reset check, the scan shift, the flat timing across both levels with extracted wires, the cell mix and the power ratio of the routed tile.
It runs every step even after a failure and fails if any did. The tile's sign-off alone took about an hour (t7); the whole target has not been run in one go.
`make handoff` writes the views for chip integration into `build/handoff/` (see `doc/integration.rst`).
Stage targets: `make place-tile`, `make gds-tile`, `make tile-views`, `make place-top`, `make gds-top`, and the checks `make flat-timing`, `make scan`, `make check-cell-mix`, `make reset-check` and `make power-ratio`.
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

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design review with its fixes (`doc/design_review.rst`), the bit-exact reference model and its cases.
- The whole RTL at full size (16 tiles of 2 x 16 PEs, `ARRAY_ROWS` = 32) and the self-checking testbench with its 11 runs, passing at both levels with both throughput limits met.
- Constraints of both levels by mode, the flow of both levels from synthesis to a merged GDS, and the hand-off views.
- CI as described above, and the project's checks, each seen to fail once on a bad input (`runs/c2_project_checks.rst`).
- The tile's full sign-off: SIGNOFF PASS (t7).
- The top routed with setup +22.6 ps at SS and hold +7.8 ps at FF at sign-off, its structure and crossings checks passing, and its scan chains shifting on the routed netlists.

Open, each with its figure in `signoff/pending` where a check fails:

- The top is not signed off. LVS finds 16 shorts from one tie cell holding the tile's 16 constant outputs `bus_out_q[255:240]`; the fix (a tie cell for each output in the tile flow) is not made yet. DRC at the top was stopped without a verdict. The levels and record checks wait for a whole passing run in one build.
- The power ratio check has run on the routed tile of t7 at TT (half load 56.6% against 60%), not yet on a routed tile of the sign-off build, and not at SS.
- The feedthrough setup margin of the tile is +2.1 ps at SS.
- Mutants: five survivors at the top and three at the tile change nothing at the ports by our reasoning, and survivor 93 changes only a restart time that the interface leaves open (`runs/m1_mutants.rst`).
- The testbench runs took 32 to 40 s under load, against the 40 s of the testbench limit.
- The array has 644,056 cells against the 465,000 estimated, because 32 rows are kept for the throughput limits (`runs/s1_sizing.rst`).
- The four-state reset check runs on the RTL only, not yet on the netlists. Flat timing of the routed levels of t6 and t7 passes in both modes (t9), but the layout after the tile's tie-cell change has not been timed flat.

