source flow/bastia_attn/setup.tcl
source flow/bastia_attn/scenes.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_top_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)
unset_dont_use [get_lib_cells */SDFHx*]

# EXTRACTED TIMING
# Repair before routing works on global-route estimates. This stage times the routed top on the sign-off's
# extraction (flow/extract_rc.tcl, run by make on the routed DEF), in the functional mode at both corners and in
# the shift mode at FF, where the scan hops are timed with the shift clocks.
foreach scene {ss ff} { read_spef -corner $scene $build/route_rc.spef }
read_shift_scene constraints/bastia_attn/shift.sdc $build/route_rc.spef attn_tile_ff
read_scene_constraints $sdc
report_hold_scenes $build/reports/eco_before.rpt "routed, sign-off extraction, before the ECO"

# REPAIR
# Unchanged cells are locked, so only new and resized cells move in legalization.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
repair_timing -setup -setup_margin 3 -skip_pin_swap
# Hold padding that the routed layout does not need goes, where every scene keeps 3 ps and 2 ps more for the
# joined net's wire, which the timer estimates until it is routed again (flow/lib/hold.tcl). Hold is then repaired
# where extraction finds it under 3 ps, on top of the SDC's 8 ps of uncertainty. A larger margin here would pad
# every narrow endpoint and reroute thousands of nets.
set joined [remove_surplus_hold 5]
set whole [keep_input_splits {op_data* op_valid res_ready}]
repair_timing -hold -hold_margin 3 -hold_missed_only
release_input_splits $whole

# TEST CONTROL SLEW
# The test controls are constant in both scenes, so no repair sees their slew. With their case analysis lifted,
# each buffer that drives a net over the slew limit takes the strongest buffer of its flavour (two BUFx2 on
# scan_en read 351 ps at sign-off against 320 ps).
foreach scene {ss ff} {
  set_mode $scene
  unset_case_analysis [get_ports {scan_en test_mode}]
}
with_output_to_variable slews { report_check_types -max_slew -violators }
set resized {}
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[get_full_name $cell] in $resized || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(\w+)$} $master -> flavour]} continue
    replace_cell $cell BUFx12f_ASAP7_75t_$flavour
    lappend resized [get_full_name $cell]
  }
}
puts "eco: [llength $resized] test control buffers resized: $resized"
read_scene_constraints $sdc

# Cells that changed size are free to move in legalization
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# REROUTE
# Every net whose cells changed or moved loses its wires and is routed again.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
foreach name $joined {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
puts "eco: [dict size $touched] nets rerouted"
if {[dict size $touched]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build/reports/eco_drc.rpt -verbose 1
}
save_stage $build eco
