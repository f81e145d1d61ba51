source flow/attn_tile/setup.tcl
# Repair starts from the saved placement in a session of its own. Run on in the placing session, it left the
# worst register path some 18 ps worse.
read_db $build/global.odb
read_constraints $sdc
set_dont_use $::env(KIT_DONT_USE)

# REPAIR
estimate_parasitics -placement
# The scan enable is constant in this mode, so repair would leave its thousands of loads on one net. Its case
# analysis is lifted while the tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10

# LEGALIZATION
# Legalization moves cells off the late paths, so a second repair on the legal placement takes back what that lost.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
detailed_placement
check_placement
save_stage $build place

# REPORTS
estimate_parasitics -placement
report_setup $build/reports/place_timing.rpt "placement, slow corner, ideal clocks, estimated wires"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
# A global route, for the congestion table in the log; the placed database is already saved
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
