source flow/attn_tile/setup.tcl
read_db $build/groute.odb
set ::clock_tree_built 1
read_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build/reports/route_drc.rpt -verbose 1
save_stage $build route

# ANTENNAS
# The platform's LEF has no antenna rules, so this only confirms that nothing is flagged.
check_antennas -report_file $build/reports/route_antenna.rpt
