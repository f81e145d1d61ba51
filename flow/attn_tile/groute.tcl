source flow/attn_tile/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)

# GLOBAL ROUTE
# Signals on M2 to M6, where the tile's pins and straps end; the top passes over the tile on M7 alone.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
read_scene_constraints $sdc
report_scenes $build/reports/groute_routed.rpt "global route, before repair"

# REPAIR
global_route -start_incremental
# Setup is repaired 12 ps past zero on the global routes. Flat timing reads a path inside the tile as the tile alone
# does, so the tile's own paths bound the macro's flat setup: at 5 ps the merge's lane adder ended at +5.7 ps
# after routing. Its port paths keep what their budgets give.
repair_timing -setup -setup_margin 12
# Hold is repaired 8 ps past zero, because flat timing at the top has read hold inside a block 4 to 6 ps worse than
# the block alone. This is the first hold repair, on the global routes; the ECO stage trims and repairs it again on
# the sign-off's extraction at the same margin.
repair_timing -hold -hold_margin 8 -hold_missed_only
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt
save_stage $build groute

# REPORTS
estimate_parasitics -global_routing
read_scene_constraints $sdc
report_scenes $build/reports/groute_timing.rpt "global route and repair"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.rpt
