source flow/attn_tile/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)

# HOLD AFTER THE ECO
# The ECO stage trims and repairs hold on the extraction of the routed tile ahead of its own reroute, which moves
# the wires of the nets that it touched. This stage reads the sign-off's extraction of the ECO's result (made by
# make from eco.def) in the same scenes, and pads the ends that it finds under the tile's 8 ps; nothing else
# changes.
foreach scene {ss ff} { read_spef -corner $scene $build/eco_rc.spef }
read_shift_scene constraints/attn_tile/shift.sdc $build/eco_rc.spef
read_scene_constraints $sdc
report_hold_scenes $build/reports/hold_before.rpt "after the ECO, sign-off extraction"
set before [lock_placed]
repair_timing -hold -hold_margin 8 -hold_missed_only
legalize_changed $before
puts "hold: [reroute_changed $before {} M6 $build/reports/hold_drc.rpt] nets rerouted"
save_stage $build hold
