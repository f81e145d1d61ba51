source flow/attn_tile/setup.tcl
read_db $build/pdn.odb
read_constraints $sdc
set_dont_use $::env(KIT_DONT_USE)
set density 0.65

# FIRST PLACEMENT
# Wire length alone, to give the scan flops their places for stitching
global_placement -density $density

# SCAN CHAINS
set pairs {}
for {set chain 0} {$chain < 16} {incr chain} { lappend pairs [list "scan_in\[$chain\]" "scan_out\[$chain\]"] }
scan_stitch [dict create clk $pairs]

# PORT BUFFERS
# Each feedthrough gets one repeater midway, which also drives the cells that read its input; a tile has room
# for no second stage in its 45 ps. The other inputs and outputs get a buffer each.
feedthrough_buffers BUFx6f_ASAP7_75t_SL
buffer_ports -inputs
buffer_outputs BUFx2_ASAP7_75t_R
detailed_placement
# The repeaters keep their places, which timing-driven placement would trade for wire length.
foreach cell [get_cells feedthrough_*] { [sta::sta_to_db_inst $cell] setPlacementStatus FIRM }
save_stage $build scan

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density
save_stage $build global

# REPAIR
estimate_parasitics -placement
# The scan enable is constant in this mode, so repair would leave its thousands of loads on one net. Its case
# analysis is lifted while the tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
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
