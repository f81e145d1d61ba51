source flow/bastia_attn/setup.tcl
source flow/bastia_attn/scenes.tcl
read_db $build/place.odb
read_top_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)
# The scan flops may be resized and change flavour in repair. The kit's list bars them only so that no new
# one is made, and the operand bus leaves the ingress too slowly from the smallest.
unset_dont_use [get_lib_cells */SDFHx*]

# CLOCK TREES
# Both clocks enter on the west edge. The tiles' clock pins sit on their south edges, so the spine of clk runs in
# the south channel, and the tree builder balances each tile by the insertion delay of its view against the top's
# own flops. Clock wires are estimated on M5 (19 ohm/um), and not at the platform's mean of 51.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# The tree builder puts no buffer into a fenced region, exclusive or not, so the mid-array fence is lifted while
# the tree is built and laid again with its members and the new buffers. Left in place, it kept the leaves of the
# mid-array flops in the channel, with their wires up the gap, where global routing overflowed.
set block [ord::get_db_block]
set region [$block findRegion mid_stage]
set fence_box [lindex [$region getBoundaries] 0]
set fence_box [lmap value [list [$fence_box xMin] [$fence_box yMin] [$fence_box xMax] [$fence_box yMax]] { microns $value }]
set group [lindex [$region getGroups] 0]
set fence_cells [$group getInsts]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL
fence mid_stage $fence_cells $fence_box
join_fence mid_stage

# PORT BUDGETS
# The budgets now count from the tree's mean arrival at the top's own flops.
set ::clock_tree_built 1
read_scene_constraints $sdc
estimate_parasitics -placement
report_scenes $build/reports/cts_tree.rpt "clock tree, before repair, estimated wires"

# REPAIR
# No hold repair of its own: on the placement's estimates the tree stage padded the operand inputs and the scan
# hops for a worst hold of -70 ps at FF, and the routed entry registers kept a median of +44 ps with that padding
# (runs/c4_hold_buffers.rst; plan, Hold budget). Hold is first repaired on global routes. The setup repair still
# pads the ends that miss hold, with no margin.
repair_timing -setup -setup_margin 10
join_fence mid_stage
detailed_placement
check_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
join_fence mid_stage
detailed_placement
check_placement
save_stage $build cts

# REPORTS
estimate_parasitics -placement
report_scenes $build/reports/cts_timing.rpt "clock tree and repair, estimated wires"
report_tree $build/reports/cts_clock.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
