# Stitch the given scan flops into one chain for each pair of scan ports. The flops are dealt to the chains in
# bands by height, in the order of the chains' input pins, and each chain snakes through its band in columns of
# the given width (um) from west to east; with two columns a chain leaves at the height where it entered.
proc stitch_chains {pairs flops {column 2.0}} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst [microns $x] [microns $y]]
  }
  set placed [lsort -real -index 2 $placed]
  set ordered [lsort -real -index 1 [lmap pair $pairs { list $pair [lindex [pin_centre [lindex $pair 0]] 1] }]]
  set total [llength $placed]
  set count [llength $pairs]

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ordered $chain 0] scan_in scan_out
    set band [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set west [tcl::mathfunc::min {*}[lmap flop $band { lindex $flop 1 }]]
    set keyed {}
    foreach flop $band {
      lassign $flop inst x y
      set slot [expr {int(($x - $west) / $column)}]
      lappend keyed [list $slot [expr {$slot % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

    set input [$block findBTerm $scan_in]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $scan_in]
      $input connect $net
    }
    foreach entry $keyed {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }
    set output [$block findBTerm $scan_out]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL"} { scan_sweep $tied }
    $output connect $net
    puts "scan: chain $scan_in to $scan_out, [llength $keyed] flops"
  }
}

# Scan flops by the port at the root of their clock
proc scan_flops {} {
  set flops [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict lappend flops [clock_root $inst] $inst }
  }
  return $flops
}
