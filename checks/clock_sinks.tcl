# Clock arrival of every register of the routed tile at SS and FF, with the cells between it and the clock port
source flow/attn_tile/setup.tcl
read_db $build/finish.odb
read_scenes $sdc
set ::clock_tree_built 1
read_scene_constraints $sdc
read_spef $build/finish.spef

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { return $candidate }
  }
  return ""
}

# TREE PATH OF EACH REGISTER
# Walk from the register's clock pin back through buffers and clock gates to the port, adding up the Manhattan
# distance between each cell and the one it drives.
set sinks [::clock_arrival::sinks clk]
set block [ord::get_db_block]
set out [open $::env(CLOCK_SINKS_OUT) w]
puts $out "register\tss_ps\tff_ps\tx_um\ty_um\ttree_um\tcells"
dict for {pin ss} [dict get $sinks ss] {
  set name [get_full_name $pin]
  set instance [$block findInst [get_full_name [$pin instance]]]
  set current [$instance findITerm [lindex [split $name /] end]]
  set cells {}
  set distance 0
  while {[llength $cells] < 30} {
    set driver [driver_of $current]
    if {$driver eq ""} break
    set cell [$driver getInst]
    lassign [$cell getLocation] x y
    lassign [[$current getInst] getLocation] load_x load_y
    set distance [expr {$distance + abs($x - $load_x) + abs($y - $load_y)}]
    lappend cells [[$cell getMaster] getName]
    set next ""
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
    }
    if {$next eq ""} break
    set current $next
  }
  lassign [$instance getLocation] x y
  set units [$block getDbUnitsPerMicron]
  puts $out [format "%s\t%.1f\t%.1f\t%.3f\t%.3f\t%.3f\t%s" $name $ss [dict get $sinks ff $pin] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($distance) / $units}] [join $cells ,]]
}
close $out
