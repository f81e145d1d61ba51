# ASAP7's scan flops have only QN, like the flops they replace, so every chain inverts at each stage.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
    return SDF${edge}x${drive}_$flavour
  }
  return ""
}

proc scan_growth {} {
  set db [ord::get_db]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue
    set twin [$db findMaster $twin]
    set area [expr {$area + double([$twin getWidth]) * [$twin getHeight] - double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# Replace each flop by its scan twin under the same name, with the scan enable on the given port. odb can't swap
# masters with more pins, so the instance is made anew.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[string match DFF* [$master getName]]} { lappend left [$inst getName] }
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $enable
    $inst setDoNotTouch $dont_touch
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $left]} { puts "scan: [llength $left] flops without a scan twin, such as [lindex $left 0]" }
  return $swapped
}

# The port at the root of an instance's clock, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "scan: the clock of [$inst getName] has no source" }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL"} { error "scan: the clock of [$inst getName] passes [$cell getName], which is no gate or buffer" }
    set net [$input getNet]
  }
}

# Remove the cells that drive only a net that nobody reads any more, such as the tie cell of a scan output
proc scan_sweep {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { odb::dbNet_destroy $net; return }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs { scan_sweep $input }
}

# Stitch the scan flops of each clock into its chains by location. chains maps each clock port to its list of
# {scan_in scan_out} port pairs. A clock's flops are dealt to its chains in bands by height, in the order of the
# chains' input pins, and each chain snakes through its band in columns from west to east.
proc scan_stitch {chains {column 2.0}} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {[string match SDFL* $master]} { error "scan: [$inst getName] takes the falling edge, which no chain here has" }
    set root [clock_root $inst]
    if {![dict exists $chains $root]} { error "scan: [$inst getName] is clocked by $root, which has no chain" }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst [microns $x] [microns $y]]
  }

  dict for {clock pairs} $chains {
    if {![dict exists $flops $clock]} { error "scan: no scan flop on $clock" }
    set by_height [lsort -real -index 2 [dict get $flops $clock]]
    set ordered [lsort -real -index 1 [lmap pair $pairs { list $pair [lindex [pin_centre [lindex $pair 0]] 1] }]]
    set total [llength $by_height]
    set count [llength $pairs]
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [lindex $ordered $chain 0] scan_in scan_out
      set band [lrange $by_height [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

      set west [tcl::mathfunc::min {*}[lmap flop $band { lindex $flop 1 }]]
      set keyed {}
      foreach flop $band {
        set slot [expr {int(([lindex $flop 1] - $west) / $column)}]
        set rise [expr {$slot % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
        lappend keyed [list $slot $rise [lindex $flop 0]]
      }
      set keyed [lsort -real -index 1 $keyed]
      set keyed [lsort -integer -index 0 $keyed]

      set input [$block findBTerm $scan_in]
      set net [$input getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $input connect $net
      }
      set length 0.0
      lassign [pin_centre $scan_in] last_x last_y
      foreach entry $keyed {
        set inst [lindex $entry 2]
        lassign [$inst getLocation] x y
        set length [expr {$length + abs([microns $x] - $last_x) + abs([microns $y] - $last_y)}]
        lassign [list [microns $x] [microns $y]] last_x last_y
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $net
        }
      }
      set output [$block findBTerm $scan_out]
      set tied [$output getNet]
      $output disconnect
      if {$tied ne "NULL"} { scan_sweep $tied }
      $output connect $net
      lassign [pin_centre $scan_out] x y
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
      puts [format "scan: chain %s to %s on %s, %d flops, %.0f um" $scan_in $scan_out $clock [llength $keyed] $length]
    }
  }
}
