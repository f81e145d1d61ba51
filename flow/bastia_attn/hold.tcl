source flow/bastia_attn/setup.tcl
source flow/bastia_attn/scenes.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_top_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)
unset_dont_use [get_lib_cells */SDFHx*]

# HOLD AFTER THE ECO
# The ECO stage trims and repairs hold on the extraction of the routed top ahead of its own reroute, which moves the
# wires of the nets that it touched. This stage reads the sign-off's extraction of the ECO's result (made by make
# from eco.def) in the same scenes, and pads the ends that it finds under 3 ps, on the pin's own chain for the
# operand and handshake inputs; nothing else changes.
foreach scene {ss ff} { read_spef -corner $scene $build/eco_rc.spef }
read_shift_scene constraints/bastia_attn/shift.sdc $build/eco_rc.spef attn_tile_ff
read_scene_constraints $sdc
report_hold_scenes $build/reports/hold_before.rpt "after the ECO, sign-off extraction"
set before [lock_placed]
set whole [keep_input_splits {op_data* op_valid res_ready}]
repair_timing -hold -hold_margin 3 -hold_missed_only
release_input_splits $whole
legalize_changed $before
puts "hold: [reroute_changed $before {} M7 $build/reports/hold_drc.rpt] nets rerouted"
save_stage $build hold
