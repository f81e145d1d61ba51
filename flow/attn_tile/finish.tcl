source flow/attn_tile/setup.tcl
read_db $build/hold.odb
set ::clock_tree_built 1
read_scenes $sdc

# FILL
# Each threshold flavour has its own implant, and a gap takes fill of its neighbours' flavour.
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage $build finish
write_verilog $build/finish.v

# PARASITICS
# The platform has one set of extraction rules, so one SPEF serves every corner; each scene reads it on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $build/finish.spef
foreach scene {ss ff} { read_spef -corner $scene $build/finish.spef }

# REPORTS
read_scene_constraints $sdc
report_scenes $build/reports/finish_timing.rpt "routed, extracted"
set channel [open $build/reports/finish_clock.rpt w]
foreach scene {ss ff} { puts $channel "mean clock arrival at $scene: [format %.1f [mean_clock_arrival clk $scene]] ps" }
close $channel
report_clock_latency >> $build/reports/finish_clock.rpt
report_clock_skew >> $build/reports/finish_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/finish_electrical.rpt
report_design_area
