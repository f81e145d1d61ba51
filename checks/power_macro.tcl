proc fail {message} {
  puts "power-macro: FAIL, $message"
  exit 1
}

proc need_file {what path} {
  if {$path eq ""} { fail "no $what given" }
  if {![file isfile $path] || [file size $path] == 0} { fail "$what $path is missing or empty" }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "no $name given" }
  return $::env($name)
}

# INPUTS
set build [setting POWER_BUILD]
set scope [setting POWER_SCOPE]
set read_activity [setting POWER_READ_ACTIVITY]
set windows {idle halfload sustained}
set corners {tt ss ff}
set libraries [dict create tt [setting POWER_LIBS] ss [setting POWER_SS_LIBS] ff [setting POWER_FF_LIBS]]
set tile_netlist [need_file "tile netlist" [setting POWER_TILE_NETLIST]]
set top_netlist [need_file "top netlist" [setting POWER_TOP_NETLIST]]
set tile_spef [need_file "tile parasitics" [setting POWER_TILE_SPEF]]
set top_spef [need_file "top parasitics" [setting POWER_TOP_SPEF]]
set sdc [need_file "top constraints" [setting POWER_SDC]]
foreach name $windows { need_file "dump of $name" [file join $build $name.vcd] }

# DESIGN
# Power is reported at TT with the extracted wires. SS and FF give leakage alone, so they read no parasitics.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $libraries $corner] { read_liberty -corner $corner [need_file Liberty $lib] }
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design bastia_attn]} { fail "the top netlist does not link" }

set tiles [get_cells -quiet -filter "ref_name == attn_tile" *]
if {[llength $tiles] != 16} { fail "the top holds [llength $tiles] tiles, not 16" }

read_sdc $sdc
read_spef -corner tt $top_spef
foreach tile $tiles { read_spef -corner tt -path [get_full_name $tile] $tile_spef }
set_propagated_clock [all_clocks]

# PARASITICS
# Drivers without wires must drive nothing, as spare adder outputs do, or be constant. Top output ports hang on
# their driver's net by an assign and are left out of its wires, as in flat timing.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} { set section none; continue }
  if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} { fail "unparsed line of the parasitics report: $line" }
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
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  } elseif {![llength [get_ports -quiet $name]]} {
    lappend missing $name
  }
}
if {[llength $missing]} { fail "[llength $missing] drivers lack parasitics, such as [lrange $missing 0 4]" }

# CELLS
# Fill and tap cells have no Liberty view, and no power
set cells [get_cells -hierarchical -filter "ref_name != attn_tile && ref_name !~ FILLER* && ref_name !~ TAPCELL*" *]
puts "power-macro: [llength $cells] cells with power"

# WINDOWS
# Each dump holds the nets of both levels and the top's cell pins, and the reader gives every pin its net's
# activity where it has none of its own. Almost every pin must be annotated from the dump, and each clock must
# toggle twice a period, or the dump was cut short or the scope is wrong.
foreach name $windows {
  {*}$read_activity -scope $scope [file join $build $name.vcd]

  sta::with_output_to_variable annotation { report_activity_annotation }
  set counts [dict create]
  foreach line [split [string trim $annotation] "\n"] {
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} { fail "unparsed line of the annotation report: $line" }
    dict set counts $origin $count
  }
  if {![dict exists $counts vcd]} { fail "the annotation report of $name has no dump count" }
  set all [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {double([dict get $counts vcd]) / $all}]
  puts [format "power-macro: %-9s %d of %d pins (%.2f%%) annotated from the dump" $name [dict get $counts vcd] $all \
    [expr {100 * $share}]]
  if {$share < 0.99} { fail "$name: only [format %.2f [expr {100 * $share}]]% of the pins take their activity from the dump" }

  foreach clock {clk cfg_clk} {
    set period [get_property [get_clocks $clock] period]
    set transitions [expr {[lindex [get_property [get_ports $clock] activity] 0] * $period * 1e-12}]
    puts [format "power-macro: %-9s %s %.3f transitions a period" $name $clock $transitions]
    if {abs($transitions - 2.0) > 0.01} { fail "$name: $clock takes [format %.3f $transitions] transitions a period, not 2" }
  }

  report_power -corner tt -digits 6 > [file join $build $name.groups.rpt]

  # A cell counts to the clock network when its output carries a clock, as in the report's clock group. The
  # clock network is known once the first report has timed the design.
  if {![info exists clock_cells]} {
    set clock_cells {}
    foreach pin [get_pins -hierarchical -filter "direction == output" *] {
      if {[llength [get_property $pin clocks]]} { lappend clock_cells [get_full_name [get_property $pin instance]] }
    }
    if {![llength $clock_cells]} { fail "no clock network found" }
    set channel [open [file join $build clock_cells.txt] w]
    puts $channel [join [lsort -unique $clock_cells] \n]
    close $channel
    puts "power-macro: [llength [lsort -unique $clock_cells]] cells in the clock network"
    # Registers, for the split by kind
    set registers [lsort -unique [lmap cell [all_registers -cells] { get_full_name $cell }]]
    if {![llength $registers]} { fail "no registers found" }
    set channel [open [file join $build register_cells.txt] w]
    puts $channel [join $registers \n]
    close $channel
    puts "power-macro: [llength $registers] registers"
  }

  foreach corner $corners {
    report_power -corner $corner -instances $cells -format json -digits 6 > [file join $build $name.$corner.json]
  }
}
puts "power-macro: reports written"
