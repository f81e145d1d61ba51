# Port budgets of the notes on the ports of the current design, counted from the clock's arrival at the macro's
# port registers. The arrival is the late one in the setup check at SS and the early one in the hold check at FF,
# for inputs and outputs alike, with no common path credited. Returns the timed ports, each with its direction.
proc apply_budgets {ports_file reference_file} {
  foreach row [read_rows $reference_file] {
    lassign $row clock corner early late
    set arrival($clock,$corner,early) $early
    set arrival($clock,$corner,late) $late
  }
  set timed {}
  foreach row [read_rows $ports_file] {
    lassign $row port direction kind clock high low
    switch $kind {
      static {
        set_case_analysis 0 [get_ports $port]
      }
      clocked {
        if {$direction eq "in"} {
          set_input_delay -clock $clock -max [expr {$arrival($clock,ss,late) + $high}] [get_ports $port]
          set_input_delay -clock $clock -min [expr {$arrival($clock,ff,early) + $low}] [get_ports $port]
        } else {
          set_output_delay -clock $clock -max [expr {$high - $arrival($clock,ss,late)}] [get_ports $port]
          set_output_delay -clock $clock -min [expr {$low - $arrival($clock,ff,early)}] [get_ports $port]
        }
        lappend timed $port $direction
      }
    }
  }
  return $timed
}

# Setup slack at SS and hold slack at FF of each timed port, one line a port and check
proc write_port_slacks {timed path} {
  set table [open $path w]
  foreach {port direction} $timed {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check corner delay} {setup ss max hold ff min} {
      set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -scenes $corner -group_path_count 1]
      set slack none
      if {[llength $paths]} {
        set value [get_property [lindex $paths 0] slack]
        if {[string is double -strict $value] && abs($value) < 1e20} { set slack [format %.3f $value] }
      }
      puts $table "$port\t$check\t$slack"
    }
  }
  close $table
}

proc read_rows {path} {
  if {![file readable $path]} { fail "$path does not exist" }
  set channel [open $path]
  set rows [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
  close $channel
  return $rows
}
