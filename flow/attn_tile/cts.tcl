source flow/attn_tile/setup.tcl
read_db $build/place.odb
read_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed (19 ohm/um), and not at the platform's mean of 51.
# SLVT buffers of the BUFx12 class keep the insertion near 250 ps at SS, so that the 5% derates cost the register
# paths little.
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_SL

# PORT BUDGETS
# The budgets now count from the tree's mean arrival at each corner.
set ::clock_tree_built 1
read_scene_constraints $sdc
estimate_parasitics -placement
report_scenes $build/reports/cts_tree.rpt "clock tree, before repair, estimated wires"

# REPAIR
# No hold repair of its own: hold is first repaired on global routes (plan, Hold budget). The setup repair still
# pads the ends that miss hold, with no margin.
repair_timing -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
detailed_placement
check_placement
save_stage $build cts

# REPORTS
estimate_parasitics -placement
report_scenes $build/reports/cts_timing.rpt "clock tree and repair, estimated wires"
set channel [open $build/reports/cts_clock.rpt w]
foreach scene {ss ff} { puts $channel "mean clock arrival at $scene: [format %.1f [mean_clock_arrival clk $scene]] ps" }
close $channel
report_clock_latency >> $build/reports/cts_clock.rpt
report_clock_skew >> $build/reports/cts_clock.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
