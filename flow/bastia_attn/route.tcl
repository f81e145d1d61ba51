source flow/bastia_attn/setup.tcl
source flow/bastia_attn/scenes.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_top_scenes $sdc

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/route_drc.rpt -verbose 1
save_stage $build route

# ANTENNAS
# The platform's LEF has no antenna rules, so this only confirms that nothing is flagged.
check_antennas -report_file $build/reports/route_antenna.rpt
