# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "flat-timing: $::label: FAIL, $message"
  exit 1
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc need_file {what path} {
  if {$path eq ""} { fail "no $what given" }
  if {![file readable $path]} { fail "$what $path does not exist" }
  return $path
}

set step [setting FLAT_STEP timing]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER]
set label [expr {$step eq "timing" ? "$mode at [string toupper $corner]" : $step}]
set out [setting FLAT_OUT build/flat_timing]
file mkdir $out

# LEVEL PARASITICS
# One placed level: its netlist without taps, and its wires estimated from the placement. This step needs
# OpenROAD, because only it reads the DEF.
if {$step eq "parasitics"} {
  read_lef [need_file "technology LEF" [setting KIT_TECH_LEF]]
  foreach lef [concat [setting KIT_CELL_LEFS] [setting FLAT_MACRO_LEFS]] { read_lef [need_file LEF $lef] }
  foreach lib [setting KIT_SLOW_LIBS] { read_liberty [need_file Liberty $lib] }
  set def [need_file DEF [setting FLAT_DEF]]
  if {[catch { read_def $def } message]} { fail "$def does not read: $message" }
  source [need_file "wire values" [setting KIT_RC]]
  set block [ord::get_db_block]
  set design [$block getName]

  # Taps and end caps have no signal pins and no timing
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical || [$master isBlock]} continue
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
  # A port buffer leaves its inner net under the port's name, which in Verilog is the port itself, so the
  # buffer would be shorted by the assign to its outer net. The inner net is renamed first.
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set name "[$bterm getName]_inner"
    if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
    $net rename $name
  }

  write_verilog -remove_cells $physical $out/$design.v
  estimate_parasitics -placement -spef_file $out/$design.spef
  if {![file size $out/$design.spef]} { fail "no parasitics written for $design" }
  puts "flat-timing: $label: PASS, wrote $out/$design.v and $out/$design.spef"
  exit 0
}
if {$step ne "timing"} { fail "unknown step $step" }

# INPUTS
# A session times one corner, as the sign-off does: setup at SS, hold at FF. With both corners in one session the
# fast cells are linked to the slow ones, and timing groups that only the fast library has, the default A and B
# to Y groups of its RVT XOR and XNOR cells, are dropped at FF. A level may have its parasitics per corner.
if {$corner ni {ss ff}} { fail "the corner must be ss or ff, not '$corner'" }
set upper [string toupper $corner]
set check [dict get {ss setup ff hold} $corner]
set delay [dict get {ss max ff min} $corner]
# The constraints are the top's of the mode, or another folder's with a prefix (FLAT_SDC_DIR, FLAT_SDC_PREFIX): the
# hand-off's for the routed levels, whose port budgets count from reference registers named in the top's netlist.
set sdc [need_file "$mode constraints" \
  [setting FLAT_SDC_DIR constraints/bastia_attn]/[setting FLAT_SDC_PREFIX]$mode.sdc]
set libraries [setting FLAT_${upper}_LIBS]
set tile_netlist [need_file "tile netlist" [setting FLAT_TILE_NETLIST]]
set top_netlist [need_file "top netlist" [setting FLAT_TOP_NETLIST]]
set tile_spef [need_file "tile parasitics at $upper" [setting FLAT_TILE_SPEF_$upper]]
set top_spef [need_file "top parasitics at $upper" [setting FLAT_TOP_SPEF_$upper]]
set clocks [setting FLAT_CLOCKS ideal]
if {$clocks ni {ideal propagated}} { fail "clocks must be ideal or propagated, not $clocks" }

# The tile's constraints add nothing to a flat run but their exceptions, which it would have to carry over
foreach tile_sdc [glob -nocomplain constraints/attn_tile/*.sdc] {
  set channel [open $tile_sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)} $text]} {
    fail "$tile_sdc holds a timing exception that the flat run does not read"
  }
}

# LIBRARIES
define_corners $corner
if {![llength $libraries]} { fail "no Liberty files for corner $corner" }
foreach lib $libraries { read_liberty -corner $corner [need_file Liberty $lib] }

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design bastia_attn]} { fail "the top netlist does not link" }

set tiles {}
foreach cell [get_cells -quiet -filter "ref_name == attn_tile" *] {
  if {![regexp {^g_tile\[(\d+)\]\.u_tile$} [get_full_name $cell] -> index]} { fail "tile [get_full_name $cell] is unexpected" }
  dict set tiles $index [get_full_name $cell]
}
if {[dict size $tiles] != 16} { fail "the top holds [dict size $tiles] tiles, not 16" }
for {set index 0} {$index < 16} {incr index} {
  if {![dict exists $tiles $index]} { fail "tile $index is missing" }
}

# PARASITICS
proc read_level {file {path ""}} {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  read_spef -corner $::corner {*}$options $file
}
read_level $top_spef
dict for {index tile} $tiles { read_level $tile_spef $tile }

# Drivers left without wires must drive nothing, as unused inputs and spare outputs do, or be constant. The
# report lists each partly annotated driver with its loads that lack wires below it. Top output ports hang on
# their driver's net by an assign and are left out of its wires, and so are the tied Q lanes between tiles.
proc has_loads {net} {
  expr {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}
}

sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section none; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match "  *" $line]} {
    if {$section ne "partial" || $constant || [llength [get_ports -quiet $name]]} continue
    lappend missing "$driver to $name"
    continue
  }
  set driver $name
  set pin [get_pins -quiet $name]
  set constant [expr {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}}]
  if {$section ne "none" || $constant} continue
  if {[llength $pin]} {
    if {[has_loads [get_nets -quiet -of_objects $pin]]} { lappend missing $name }
  } elseif {[llength [get_ports -quiet $name]]} {
    if {[has_loads [get_nets -quiet $name]]} { lappend missing $name }
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} { fail "[llength $missing] drivers lack parasitics, such as [lrange $missing 0 4]" }

# CONSTRAINTS
# Flat timing reads the top's constraints alone: the tiles' ports become inner pins and their budgets give way
# to the real paths.
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $sdc
# The timer passes no clock edge through a clock gate whose test enable is held at 1, so in shift every gated
# flop would be left untimed. scan_en is freed instead, which times the scan and the functional inputs together.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# WHOLE DESIGN
# The sessions of a mode add to one report, which make clears before the first
set report $out/$mode.rpt
set channel [open $report a]
puts $channel "Flat timing, mode $mode, $check at $upper, clocks $clocks"
puts $channel "tile netlist $tile_netlist, top netlist $top_netlist"
puts $channel "tile parasitics $tile_spef, top parasitics $top_spef"
close $channel

set failures {}
set worst [sta::worst_slack -scene $corner -$delay]
set total [sta::total_negative_slack -scene $corner -$delay]
if {![finite $worst]} {
  lappend failures "whole design $check at $upper: no slack ($worst)"
} else {
  puts [format "flat-timing: %s, whole design, %s at %s: WNS %.1f ps, TNS %.1f ps" $mode $check $upper $worst $total]
  report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay $delay -scenes $corner -fields {cap slew fanout} -digits 1 >> $report
  if {$worst < 0} { lappend failures "whole design $check at $upper: WNS [format %.1f $worst] ps" }
}

# RISKY GROUPS
proc tile_pins {index pattern} {
  global tiles
  set name [string map {[ \\[ ] \\]} [dict get $tiles $index]]
  get_pins -quiet "$name/$pattern"
}

proc span {first last pattern} {
  set pins {}
  for {set index $first} {$index <= $last} {incr index} { lappend pins {*}[tile_pins $index $pattern] }
  return $pins
}

# Register data pins of one tile
set register_pins [dict create]
foreach pin [all_registers -data_pins] {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} [get_full_name $pin] -> index]} { dict lappend register_pins $index $pin }
}

# The stall port flop, which takes res_ready, and the mid-array stall flop, which drives tiles 8 to 15
set stall_port [get_fanout -from [get_ports res_ready] -flat -only_cells -endpoints_only]
set mid_stall [get_fanin -to [tile_pins 8 stall] -flat -only_cells -startpoints_only]

# Each group: name, then report_checks options that pick its paths. Every option must find objects. In shift
# every flop takes its scan input, so the operand bus and the lanes end on no timed pin; that mode is judged on
# the chain hops between tiles and on the chain returns from tile 15 through the south channel.
set groups [dict create]
dict set groups func [list \
  "ingress to tile 7" [list -through [tile_pins 0 bus_in_*] -through [tile_pins 7 bus_in_*] \
    -to [dict get $register_pins 7]] \
  "ingress to mid-array stage" [list -through [tile_pins 0 bus_in_*] -through [tile_pins 7 bus_out_*]] \
  "mid-array stage to tile 15" [list -through [tile_pins 8 bus_in_*] -through [tile_pins 15 bus_in_*] \
    -to [dict get $register_pins 15]] \
  "stall to tiles 0 to 7" [list -through [span 0 7 stall]] \
  "stall into mid-array stage" [list -from $stall_port -to $mid_stall] \
  "stall from mid-array stage to tiles 8 to 15" [list -through [span 8 15 stall]] \
  "lanes of tile 15 to mid-array stage" [list -through [tile_pins 15 {res_out[*]}] -through [tile_pins 8 {res_out[*]}]] \
  "lanes from mid-array stage to west end" [list -through [tile_pins 7 {res_in[*]}] -through [tile_pins 0 {res_out[*]}]] \
]
dict set groups shift [list \
  "scan chains between tiles" [list -through [span 1 15 scan_in*]] \
  "scan returns from tile 15" [list -through [tile_pins 15 scan_out*]] \
]
if {![dict exists $groups $mode]} { fail "no groups for mode $mode" }
set groups [dict get $groups $mode]

foreach {name options} $groups {
  foreach {flag objects} $options {
    if {![llength $objects]} { lappend failures "$name: $flag matches nothing"; continue }
  }
  set paths [find_timing_paths {*}$options -path_delay $delay -scenes $corner -group_path_count 1]
  set item "$name, $check at $upper"
  if {![llength $paths]} {
    lappend failures "$item: no path"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {![finite $slack]} {
    lappend failures "$item: unconstrained, from $start to $end"
    continue
  }
  puts [format "flat-timing: %s, %s: slack %.1f ps, %s to %s" $mode $item $slack $start $end]
  set channel [open $report a]
  puts $channel "\nGROUP $item"
  close $channel
  report_checks {*}$options -path_delay $delay -scenes $corner -fields {cap slew fanout} -digits 1 >> $report
  if {$slack < 0} { lappend failures "$item: slack [format %.1f $slack] ps" }
}

# VERDICT
foreach failure $failures { puts "flat-timing: $label: FAIL, $failure" }
if {[llength $failures]} { exit 1 }
puts "flat-timing: $label: PASS, [expr {[llength $groups] / 2}] groups and the whole design met $check at $upper ($report)"
