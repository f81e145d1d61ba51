# SURPLUS HOLD PADDING
# Hold buffers (hold<N>, named by the repair) that an earlier stage put in on estimated wires, and that the routed
# and extracted layout does not need, are taken out one at a time. A buffer goes only where the worst hold slack of
# the paths through it, in every scene loaded, less its own delay on the earliest of them, stays at or above
# the margin; the timer then reads the joined net from its estimate, so a later buffer of the same chain is
# judged with the first one gone. Setup is not judged: the path loses a cell and gains only the joined
# net's wire. Spare cells and buffers under dont_touch stay.
# Returns the names of the nets that lost their wires, for the reroute.
proc remove_surplus_hold {margin} {
  set block [ord::get_db_block]
  set nets {}
  set removed 0
  set kept 0
  foreach cell [lsort -dictionary [get_cells -quiet hold*]] {
    set name [get_full_name $cell]
    if {![regexp {^hold[0-9]+$} $name] || ![get_property $cell is_buffer]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $input] != 1 || [llength $output] != 1} continue
    set slack [get_property $output slack_min]
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    if {![string is double -strict $slack] || abs($slack) > 1e6 || $slack - $delay < $margin} {
      incr kept
      continue
    }
    set loads [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      get_full_name $pin
    }]
    remove_buffers $cell
    incr removed
    foreach load $loads {
      set pin [get_pins -quiet $load]
      if {$pin ne ""} { dict set nets [get_full_name [get_nets -of_objects $pin]] 1 }
    }
  }
  puts "hold surplus: $removed hold buffers taken out, $kept kept, at a margin of $margin ps"
  return [dict keys $nets]
}

# SHIFT MODE AT FF
# A scene of the shift mode at the fast corner beside the functional scenes, with the sign-off's extraction. The
# port budgets count from the clock arrivals, so the scene's parasitics and propagated clocks come before the
# constraints are read the second time, and the SPEF is read again after them. libs: views of macros at FF.
proc read_shift_scene {sdc spef {libs {}}} {
  set_mode ff_shift
  define_scene ff_shift -mode ff_shift -liberty [concat [lmap lib [get_libs *_FF_*] { get_name $lib }] $libs]
  read_spef -corner ff_shift $spef
  set ::timing_scene ff_shift
  foreach reading {first second} {
    read_sdc -mode ff_shift $sdc
    set_propagated_clock [all_clocks]
  }
  unset ::timing_scene
  read_spef -corner ff_shift $spef
}

# Setup and hold of the functional scenes and hold of the shift scene, with the worst paths
proc report_hold_scenes {file title} {
  report_scenes $file $title
  set channel [open $file a]
  puts $channel [format "shift mode, hold ff: WNS %.1f ps, TNS %.1f ps" {*}[scene_slack ff_shift min]]
  close $channel
  report_checks -path_delay min -scenes ff_shift -group_path_count 5 -format end -digits 1 >> $file
}

# ROUTED ECO
# Placed cells are locked before a repair, so that legalization moves only new and resized cells; the masters and
# places of all cells are kept to find what changed.
proc lock_placed {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  return $before
}

# Cells that changed size are free to move in legalization; then all are placed again
proc legalize_changed {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement
}

# Every signal net of a cell that is new, changed or moved, and the nets named, lose their wires and are routed
# again between M2 and the given layer. Returns the number of nets.
proc reroute_changed {before names top_layer drc_report} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  if {[dict size $touched]} {
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
    global_route -start_incremental
    foreach net [dict values $touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report -verbose 1
  }
  return [dict size $touched]
}

# ONE CHAIN A PIN
# An input whose pin reaches several registers through its input buffer needs the same padding for each of them.
# Left free, the repair pads some such pins once per register after the input buffer, which doubles their chain.
# For the repair, the net where each matching input first fans out is kept whole (dont_touch), so that its
# padding goes ahead of it, on the pin's own chain. Returns the nets, for release_input_splits.
proc keep_input_splits {patterns} {
  set nets {}
  foreach port [get_ports -quiet $patterns] {
    set net [get_nets -of_objects $port]
    for {set step 0} {$step < 64} {incr step} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} break
      set cell [get_cells -of_objects $loads]
      if {![get_property $cell is_buffer]} break
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1} { lappend nets $net }
  }
  if {[llength $nets]} { set_dont_touch $nets }
  puts "hold: [llength $nets] input nets kept whole for the repair"
  return $nets
}

proc release_input_splits {nets} {
  if {[llength $nets]} { unset_dont_touch $nets }
}
