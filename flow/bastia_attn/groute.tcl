source flow/bastia_attn/setup.tcl
source flow/bastia_attn/scenes.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_top_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)
unset_dont_use [get_lib_cells */SDFHx*]

# GLOBAL ROUTE
# Signals up to M7, which the tiles leave free over themselves; M8 and M9 hold only the power mesh. M7 keeps
# less in reserve, because it carries 4% of its tracks and the few edges that overflowed at 0.25 lay beside the
# tiles' west edge, where the bus turns onto them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.1
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
read_scene_constraints $sdc
report_scenes $build/reports/groute_routed.rpt "global route, before repair"

# REPAIR
global_route -start_incremental
# Routed, test_mode reached the far tiles with 2.9 ns of slew, because the test controls are constant in both
# scenes and their trees were left as placement built them. Their nets are repaired on the routed wires, ahead of
# timing repair. A slew margin here buffered some 900 other nets and cost the longest feedthrough span 28 ps.
repair_design -case_ports
repair_timing -setup -setup_margin 5
# Hold is repaired here first, on the global routes, in the session that also times SS, with 3 ps on top of the
# SDC's 8 ps of uncertainty: the ECO stage trims and repairs it again on the sign-off's extraction at the same margin.
# Each pin of the operand and handshake inputs gets one chain ahead of its first fan-out (flow/lib/hold.tcl).
set whole [keep_input_splits {op_data* op_valid res_ready}]
repair_timing -hold -hold_margin 3 -hold_missed_only
release_input_splits $whole
join_fence mid_stage
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt
save_stage $build groute

# REPORTS
estimate_parasitics -global_routing
read_scene_constraints $sdc
report_scenes $build/reports/groute_timing.rpt "global route and repair"
report_tree $build/reports/groute_clock.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.rpt
