package require json

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# INPUTS
# A missing input fails the check rather than leaving a window or a ratio out.
foreach name {KIT_TECH_LEF KIT_CELL_LEFS POWER_LIBS POWER_NETLIST POWER_SPEF POWER_SDC POWER_SCOPE POWER_BUILD} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "no $name given"
  }
}
if {$failures > 0} {
  puts "power_ratio: FAIL, $failures inputs not given"
  exit 1
}

set build $::env(POWER_BUILD)
set runs {idle halfload sustained}
set phases {predict exact value}
set windows [concat $runs [lmap phase $phases { string cat sustained_ $phase }]]

set inputs [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(POWER_LIBS) $::env(POWER_NETLIST) \
  $::env(POWER_SPEF) $::env(POWER_SDC)]
foreach name $windows { lappend inputs [file join $build $name.vcd] }
foreach run $runs { lappend inputs [file join $build $run.windows] [file join $build $run.figures] }
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "input $file is missing or empty"
  }
}
if {$failures > 0} {
  puts "power_ratio: FAIL, $failures inputs missing"
  exit 1
}

# A crash or an unreadable report after this point is a failure too
if {[catch {

# DESIGN
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
suppress_message ORD 2011
read_verilog $::env(POWER_NETLIST)
link_design attn_tile
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_propagated_clock [all_clocks]

# PARASITICS
# Only a driver without loads may go without parasitics (the unused carry and sum outputs of adders).
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set loaded {}
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    if {$partial ne "" && $count > 0} { error "$count drivers with partial parasitics" }
    continue
  }
  if {![regexp {^\s*(\S+)$} $line -> name]} { error "unparsed line of the parasitics report: $line" }
  incr bare
  # An output without a net at all comes back as NULL
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend loaded $name
  }
}
set drivers [llength [get_pins -quiet -hierarchical -filter "direction == output" *]]
puts "power: $bare of $drivers cell outputs without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
  error "loaded drivers without parasitics in $::env(POWER_SPEF): [lrange $loaded 0 9]"
}

set flops [get_cells -filter "ref_name =~ SDF* || ref_name =~ DFF*" *]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set operand_bus [get_cells feedthrough_bus_in_*]
set result_lanes [get_cells feedthrough_res_in*]
set period [get_property [get_clocks clk] period]
puts [format "power: %d flops, %d clock gates, %d operand bus and %d result lane repeaters, clock %.1f ps" \
  [llength $flops] [llength $gates] [llength $operand_bus] [llength $result_lanes] $period]
if {[llength $flops] == 0 || [llength $gates] == 0} {
  error "no flops or no clock gates in $::env(POWER_NETLIST)"
}
if {[llength $operand_bus] == 0 || [llength $result_lanes] == 0} {
  error "no feedthrough repeaters in $::env(POWER_NETLIST)"
}

# Power in W of the design, or the summed power of a list of cells, from the JSON report
proc power_of {args} {
  set file [file join $::env(POWER_BUILD) power.json]
  report_power {*}$args -digits 6 -format json > $file
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  if {[dict exists $report Total]} {
    return [dict get $report Total]
  }
  set sum [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  foreach cell $report {
    foreach key [dict keys $sum] { dict set sum $key [expr {[dict get $sum $key] + [dict get $cell $key]}] }
  }
  return $sum
}

# WINDOWS
# Each window's dump replaces the activity of the one before. The dump holds every net and cell pin, so all
# pins but a few unconnected ones must take their activity from it.
set scope $::env(POWER_SCOPE)
set power [dict create]
foreach name $windows {
  read_vcd -scope $scope [file join $build $name.vcd]

  sta::with_output_to_variable annotation { report_activity_annotation }
  set counts [dict create]
  foreach line [split [string trim $annotation] "\n"] {
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      error "unparsed line of the annotation report: $line"
    }
    dict set counts $origin $count
  }
  if {![dict exists $counts vcd]} { error "the annotation report of $name has no dump count" }
  set all [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {double([dict get $counts vcd]) / $all}]

  # The clock toggles twice a period in the bench, so a dump cut short or of another rate shows here
  set clock_activity [get_property [get_ports clk] activity]
  set transitions [expr {[lindex $clock_activity 0] * $period * 1e-12}]
  puts [format "power: %-18s %d of %d pins (%.2f%%) annotated from the dump, clock %.3f transitions a period" \
    $name [dict get $counts vcd] $all [expr {100 * $share}] $transitions]
  if {$share < 0.99} {
    fail "$name: only [format %.2f [expr {100 * $share}]]% of the pins take their activity from the dump"
  }
  if {abs($transitions - 2.0) > 0.01} {
    fail "$name: the clock takes [format %.3f $transitions] transitions a period in the dump, not 2"
  }

  set total [power_of]
  dict set power $name [dict merge $total [dict create bus [dict get [power_of -instances $operand_bus] total] \
    lanes [dict get [power_of -instances $result_lanes] total]]]
}
if {$failures > 0} {
  error "$failures windows with too little of the dump annotated or a clock of another rate"
}

puts ""
puts [format "%-18s %10s %10s %10s %10s %10s %10s" "window (mW)" internal switching leakage total bus lanes]
dict for {name figures} $power {
  puts [format "%-18s %10.3f %10.3f %10.4f %10.3f %10.3f %10.3f" $name {*}[lmap key {internal switching leakage total bus lanes} {
    expr {1000 * [dict get $figures $key]}
  }]]
}

# BENCH FIGURES
# A FIGURE line of a run, and the window table of replay_windows.py (name, first edge, edge after the last,
# period, then the beats of predict, config, exact and value).
proc figure {run name} {
  set channel [open [file join $::env(POWER_BUILD) $run.figures]]
  set text [read $channel]
  close $channel
  if {![regexp "FIGURE ${run}_$name (\[0-9.\]+)" $text -> value]} { error "no $name in $run.figures" }
  return $value
}

set beats [dict create]
foreach run $runs {
  set channel [open [file join $build $run.windows]]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {![regexp {^(\w+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)$} $line -> window first stop period_ps predict config exact value]} {
      error "unparsed line of $run.windows: $line"
    }
    set cycles [expr {$stop - $first}]
    dict set beats $window [dict create cycles $cycles predict $predict config $config exact $exact value $value]
  }
  close $channel
}
foreach name $windows {
  if {![dict exists $beats $name]} { error "no window table line for $name" }
}

# BLOCK RATE
# The loaded runs are judged at one block every 400 cycles. The half-load bench offers blocks at that rate,
# while the sustained bench runs its blocks back to back, so the sustained run's energy per block is spread
# over 400 cycles with the tile idle for the rest.
set block_cycles 400
set sustained_cycles [figure sustained cycles_per_block]
set halfload_cycles [figure halfload cycles_per_block]
puts ""
puts "power: sustained run at $sustained_cycles cycles a block, half load at $halfload_cycles"
if {$sustained_cycles > $block_cycles} {
  error "the sustained run takes $sustained_cycles cycles a block, more than $block_cycles"
}
if {abs($halfload_cycles - $block_cycles) > 1} {
  error "the half-load run takes $halfload_cycles cycles a block, not $block_cycles"
}

set idle [dict get $power idle total]
set halfload [dict get $power halfload total]
set sustained_back [dict get $power sustained total]
set sustained [expr {($sustained_back * $sustained_cycles + $idle * ($block_cycles - $sustained_cycles)) / $block_cycles}]
puts [format "power: sustained %.3f mW back to back, %.3f mW at %d cycles a block, half load %.3f mW, idle %.4f mW" \
  [expr {1000 * $sustained_back}] [expr {1000 * $sustained}] $block_cycles [expr {1000 * $halfload}] [expr {1000 * $idle}]]

# RATIOS
puts ""
foreach {run limit} {idle 0.15 halfload 0.60} {
  set ratio [expr {[dict get $power $run total] / $sustained}]
  set back_to_back [expr {[dict get $power $run total] / $sustained_back}]
  set verdict [expr {$ratio <= $limit ? "pass" : "FAIL"}]
  puts [format "%-5s %s/sustained %.3f (limit %.2f, margin %.3f), %.3f against blocks back to back" \
    $verdict $run $ratio $limit [expr {$limit - $ratio}] $back_to_back]
  if {$ratio > $limit} { incr failures }
}

# PHASE BUDGET
# Energy in pJ is power in W times time in ps. A phase window holds one beat a cycle, so the energy of a beat's
# work is the window's energy a cycle less that of the idle tile, less the operand bus and result lane
# repeaters above their idle power, which are counted apart.
set idle_cycle [expr {$idle * $period}]
puts ""
puts [format "%-8s %10s %10s %10s %10s" "beat (pJ)" total work bus lanes]
foreach phase $phases {
  set window [dict get $power sustained_$phase]
  set beat_energy($phase) [expr {[dict get $window total] * $period}]
  foreach part {bus lanes} {
    set ${part}_energy($phase) [expr {([dict get $window $part] - [dict get $power idle $part]) * $period}]
  }
  set work_energy($phase) [expr {$beat_energy($phase) - $idle_cycle - $bus_energy($phase) - $lanes_energy($phase)}]
  puts [format "%-8s %10.3f %10.3f %10.3f %10.3f" $phase $beat_energy($phase) $work_energy($phase) \
    $bus_energy($phase) $lanes_energy($phase)]
  if {$work_energy($phase) <= 0} {
    fail "$phase: a beat's work comes out at [format %.3f $work_energy($phase)] pJ, so the idle window is not idle"
  }
}
puts [format "%-8s %10.3f" idle $idle_cycle]

# Each run's energy per block at the 400-cycle rate, with its window's beats scaled to one block. The rest is
# the work between segments (drains, row maximum, masks, config, weight conversion) and the first beats of each
# segment.
set cycles [dict create sustained $sustained_cycles halfload $halfload_cycles idle $block_cycles]
set rated [dict create sustained $sustained halfload $halfload idle $idle]
puts ""
puts [format "%-24s %10s %10s %10s" "block (pJ)" sustained halfload idle]
foreach run $runs {
  set counts [dict get $beats $run]
  set scale [expr {double([dict get $cycles $run]) / [dict get $counts cycles]}]
  set row($run,bus) 0.0
  set row($run,lanes) 0.0
  foreach phase $phases {
    set count [expr {$scale * [dict get $counts $phase]}]
    set row($run,$phase) [expr {$count * $work_energy($phase)}]
    set row($run,bus) [expr {$row($run,bus) + $count * $bus_energy($phase)}]
    set row($run,lanes) [expr {$row($run,lanes) + $count * $lanes_energy($phase)}]
  }
  set row($run,floor) [expr {$block_cycles * $idle_cycle}]
  set row($run,measured) [expr {[dict get $rated $run] * $block_cycles * $period}]
  set row($run,rest) [expr {$row($run,measured) - $row($run,predict) - $row($run,exact) - $row($run,value) \
    - $row($run,bus) - $row($run,lanes) - $row($run,floor)}]
}
foreach {key label} {predict "predict work" exact "exact work" value "value work" bus "operand bus" \
  lanes "result lanes" floor "idle tile" rest "between segments" measured "block, measured"} {
  puts [format "%-24s %10.1f %10.1f %10.1f" $label $row(sustained,$key) $row(halfload,$key) $row(idle,$key)]
}
foreach run {sustained halfload} {
  set counts [dict get $beats $run]
  puts [format "power: %s window of %d cycles holds %d predict, %d exact and %d value beats" \
    $run [dict get $counts cycles] [dict get $counts predict] [dict get $counts exact] [dict get $counts value]]
}

} message]} {
  fail $message
}

puts ""
if {$failures > 0} {
  puts "power_ratio: FAIL, $failures checks failed"
  exit 1
}
puts "power_ratio: pass"
