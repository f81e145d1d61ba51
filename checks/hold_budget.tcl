# HOLD BUDGET OF THE PORT GROUPS
# One routed level timed at one corner, as the sign-off times it: that corner's libraries alone (and the tile's view
# of that corner at the top), the SPEF given, the mode's constraints and propagated clocks. For each group of
# ports, the worst hold path of every endpoint it reaches (inputs) or of every output port, split into the
# figures that the plan's hold budget adds up:
#   launch   the launch clock's early arrival: the reference register's at an input, the register's at an output
#   capture  the capture clock's late arrival: the register's at an input, the reference register's at an output
#   gap      how much later the capture clock comes than the data leaves: capture + external_out - launch - external
#   derate   the part of the gap that the 5% early and late derates make on the two clock arrivals:
#            0.05 * (launch / 0.95 + capture / 1.05), an ideal clock (a port's, in the tile) counting 0
#   skew     the rest of the gap
#   hold     the library's hold time
#   unc      the hold uncertainty
#   external the input's -min delay; external_out the output's, negated, as the required time adds it
#   crpr     the common-path credit
#   padding  the delay of the hold repair's cells (hold<N>) on the path
#   logic    the rest of the data path
#   slack    the path's slack, and need = slack - padding (the slack with the padding taken out, negative where
#            padding is needed)
# Beside the port groups, the worst hold path into each register's scan input (scan hops) and data input (internal)
# whose startpoint is a register. For each group, the hold buffers that its paths need at the margin HB_MARGIN, for
# each buffer delay of HB_BUFFER_DELAYS: an input's chain serves all its registers, so it counts once for the
# port, for the most that a register of that port needs; other paths count one chain each.
# Writes HB_OUT/LEVEL_MODE_CORNER.tsv (one line an endpoint) and a summary by group (medians) to the log.
# Fails on a missing input, a group that matches no port, or a path that does not parse.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
proc fail {message} {
  puts "hold-budget: FAIL, $message"
  exit 1
}
proc need_file {what path} {
  if {$path eq ""} { fail "no $what given" }
  if {![file readable $path]} { fail "$what $path does not exist" }
  return $path
}

set level [setting HB_LEVEL]
set mode [setting HB_MODE func]
set corner [setting HB_CORNER ff]
set out [setting HB_OUT build/hold_budget]
set margin [setting HB_MARGIN]
set buffer_delays [setting HB_BUFFER_DELAYS]
if {![string is double -strict $margin]} { fail "HB_MARGIN '$margin' is not a number" }
foreach delay $buffer_delays {
  if {![string is double -strict $delay] || $delay <= 0} { fail "buffer delay '$delay' is not a positive number" }
}
file mkdir $out
if {$level ni {attn_tile bastia_attn}} { fail "HB_LEVEL must be attn_tile or bastia_attn, not '$level'" }

read_lef [need_file "technology LEF" [setting KIT_TECH_LEF]]
foreach lef [setting KIT_CELL_LEFS] { read_lef [need_file LEF $lef] }
foreach lef [setting HB_MACRO_LEFS] { read_lef [need_file "macro LEF" $lef] }
set libs [setting HB_LIBS]
if {![llength $libs]} { fail "no libraries given" }
foreach lib $libs { read_liberty [need_file Liberty $lib] }
read_db [need_file database [setting HB_ODB]]
read_spef [need_file SPEF [setting HB_SPEF]]
set ::clock_tree_built 1
read_sdc [need_file constraints [setting HB_SDC_DIR constraints/$level]/$mode.sdc]
set_propagated_clock [all_clocks]
read_spef [setting HB_SPEF]

# PORT GROUPS
# name, direction, port pattern
set groups [dict get {
  attn_tile {
    bus_in in bus_in_* res_in in res_in* south in {reset stall margin* shift*} scan_in in scan_in*
    bus_out out bus_out_* res_out out res_out* scan_out out scan_out* scan_hops pin SI internal pin D
  }
  bastia_attn {
    op_data in op_data* op_valid in op_valid res_ready in res_ready csr in {csr_req csr_write csr_addr* csr_wdata*}
    scan_in in scan_in* op_ready out op_ready op_seg out op_seg* res out {res_valid res_data* res_last res_final}
    csr_out out {csr_ack csr_rdata*} scan_out out scan_out* scan_hops pin SI internal pin D
  }
} $level]

proc number {text} {
  if {![string is double -strict $text]} { fail "'$text' is not a number" }
  return $text
}

# One path of report_checks -format full_clock, as a dict of the budget's figures. In the arrival part, the clock
# lines run up to the launch register's clock pin or to the input's external delay; in the required part, up to
# the capture register's clock pin, or to the uncertainty at an output.
proc parse_path {lines} {
  set figures [dict create launch 0 capture 0 hold 0 unc 0 crpr 0 external 0 external_out 0 padding 0 logic 0 slack {} \
    endpoint {} startpoint {}]
  set section arrival
  set phase clock
  set time 0
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} { dict set figures startpoint $name; continue }
    if {[regexp {^Endpoint: (\S+)} $line -> name]} { dict set figures endpoint $name; continue }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} { dict set figures slack [number $value]; continue }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]?\s*(.*\S)\s*$} $line -> delay now what]} {
      if {[regexp {^\s+(-?[0-9.]+)\s+data (arrival|required) time} $line -> now kind]} {
        if {$kind eq "arrival" && $section eq "arrival"} { set section required; set phase clock }
        if {$kind eq "required" && $section eq "required"} { set section done }
        set time $now
      }
      continue
    }
    set delay [number $delay]
    set previous $time
    set time [number $now]
    if {$section eq "done"} continue
    if {[string match "clock * edge)" $what] || [string match "clock source latency" $what]} continue
    if {$what eq "input external delay"} {
      dict set figures launch $previous
      dict set figures external $delay
      set phase data
      continue
    }
    if {$what eq "clock uncertainty"} {
      if {$phase eq "clock"} { dict set figures capture $previous; set phase data }
      dict set figures unc $delay
      continue
    }
    if {$what eq "clock reconvergence pessimism"} { dict set figures crpr $delay; continue }
    if {$what eq "library hold time"} { dict set figures hold $delay; continue }
    if {$what eq "output external delay"} { dict set figures external_out $delay; continue }
    if {[string match "clock network delay*" $what]} continue
    set instance ""
    if {[regexp {^(\S+)/(\S+) \((\S+)\)$} $what -> instance pin cell]} {
    } elseif {![regexp {^(\S+) \((in|out)\)$} $what]} {
      fail "a path line does not parse: '$line'"
    }
    if {$phase eq "clock"} {
      # The register's clock pin ends the clock lines of its part of the path
      set register [dict get $figures [expr {$section eq "arrival" ? "startpoint" : "endpoint"}]]
      if {$instance ne "" && $instance eq $register} {
        dict set figures [expr {$section eq "arrival" ? "launch" : "capture"}] $time
        set phase data
      }
      continue
    }
    if {$section ne "arrival"} { fail "a data line after the arrival: '$line'" }
    set kind [expr {[regexp {^hold[0-9]+$} [lindex [split $instance /] end]] ? "padding" : "logic"}]
    dict set figures $kind [expr {[dict get $figures $kind] + $delay}]
  }
  if {[dict get $figures slack] eq "" || [dict get $figures endpoint] eq "" || $section ne "done"} {
    fail "a path has no slack, endpoint or required time: [join $lines { | }]"
  }
  return $figures
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return "" }
  if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

set tsv [open $out/${level}_${mode}_$corner.tsv w]
set columns {launch external capture external_out gap derate skew hold unc crpr padding logic slack need}
puts $tsv [join [concat group endpoint startpoint $columns] \t]
puts "hold-budget: $level $mode [string toupper $corner], medians in ps by group"
if {[llength $buffer_delays]} {
  puts "buffers: hold buffers needed at a margin of $margin ps, for a buffer of [join $buffer_delays { or }] ps"
}
puts [join [concat group paths $columns min_need [lmap delay $buffer_delays { format buffers@%s $delay }]] \t]
foreach {group direction pattern} $groups {
  if {$direction eq "pin"} {
    set targets [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == $pattern"]
    set option -to
    set sources [list -from [all_registers -edge_triggered]]
  } else {
    set targets [get_ports -quiet $pattern]
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set sources {}
  }
  if {![llength $targets]} { fail "group $group matches nothing ($pattern)" }
  with_output_to_variable text {
    report_checks -path_delay min {*}$sources $option $targets -group_path_count 1000000 -endpoint_path_count 1 \
      -format full_clock -digits 2
  }
  set paths {}
  set block {}
  foreach line [split $text \n] {
    if {[string match "Startpoint:*" $line] && [llength $block]} { lappend paths $block; set block {} }
    lappend block $line
  }
  if {[llength $block] && [string match "*slack*" [join $block]]} { lappend paths $block }
  # Inputs split by what they reach: registers, or output ports through the level (feedthroughs); outputs by
  # where they start
  set rows [dict create]
  foreach path $paths {
    if {![string match "Startpoint:*" [lindex $path 0]]} continue
    set figures [parse_path $path]
    set launch [dict get $figures launch]
    set capture [dict get $figures capture]
    set external [dict get $figures external]
    dict set figures gap [expr {$capture + [dict get $figures external_out] - $launch - $external}]
    dict set figures derate [expr {0.05 * ($launch / 0.95 + $capture / 1.05)}]
    dict set figures skew [expr {[dict get $figures gap] - [dict get $figures derate]}]
    dict set figures need [expr {[dict get $figures slack] - [dict get $figures padding]}]
    set far [dict get $figures [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
    set kind [expr {[llength [get_ports -quiet $far]] ? "port" : "register"}]
    set name [dict get [dict create in "$group>$kind" out "$kind>$group" pin $group] $direction]
    dict lappend rows $name $figures
    puts $tsv [join [concat $name [dict get $figures endpoint] [dict get $figures startpoint] \
      [lmap column $columns { format %.2f [dict get $figures $column] }]] \t]
  }
  if {![dict size $rows]} {
    puts [join [list $group 0] \t]
    continue
  }
  dict for {name list} $rows {
    set line [list $name [llength $list]]
    foreach column $columns { lappend line [format %.1f [median [lmap row $list { dict get $row $column }]]] }
    lappend line [format %.1f [lindex [lsort -real [lmap row $list { dict get $row need }]] 0]]
    # The most padding that each chain needs: by input port, else by endpoint
    set chains [dict create]
    foreach row $list {
      set chain [dict get $row [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
      set pad [expr {$margin - [dict get $row need]}]
      if {![dict exists $chains $chain] || $pad > [dict get $chains $chain]} { dict set chains $chain $pad }
    }
    foreach delay $buffer_delays {
      set count 0
      dict for {chain pad} $chains { if {$pad > 0} { incr count [expr {int(ceil($pad / $delay))}] } }
      lappend line $count
    }
    puts [join $line \t]
  }
}
close $tsv
puts "hold-budget: PASS, wrote $out/${level}_${mode}_$corner.tsv"
