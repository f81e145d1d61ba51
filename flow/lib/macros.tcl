# Lay a layer's tracks anew, moved north by an offset (um), so that they pass through the edge pins of macros
# that sit that far off the die's own grid
proc shift_tracks {layer offset} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set across [$grid getGridPatternX 0]
  set along [$grid getGridPatternY 0]
  if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "tracks: $layer has several patterns"
  }
  lassign $along origin count pitch
  set origin [expr {($origin + [dbu $offset]) % $pitch}]
  set lines [expr {([[$block getDieArea] yMax] - $origin) / $pitch + 1}]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block [[ord::get_db_tech] findLayer $layer]]
  $grid addGridPatternX {*}$across
  $grid addGridPatternY $origin $lines $pitch
}

# Layer and centre (um) of a pin of a placed instance
proc inst_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set box [$iterm getBBox]
  list [[$shape getTechLayer] getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep the given instances inside a box (um), and every other cell out of it
proc fence {name instances box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances { $group addInst $inst }
  puts [format "fence: %d cells in %s, %.3f %.3f %.3f %.3f um" [llength $instances] $name {*}$box]
}

# Put the cells that placement or repair left inside a fence's box, or within a margin (um) east or west of it,
# but outside any group, into its group. New buffers and tie cells join no group, and the legalizer would else
# move them out of the fence; a tie cell starts on the pin that it holds, which may lie on the fence's edge.
proc join_fence {name {margin 1.08}} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  set west [expr {[$box xMin] - [dbu $margin]}]
  set east [expr {[$box xMax] + [dbu $margin]}]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= $west && $x <= $east && $y >= [$box yMin] && $y <= [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fence: $joined cells joined $name"
}

# Stop if a chain ends on a flop whose name matches the pattern, such as a synchronizer's first stage
proc scan_end_check {ports pattern} {
  set block [ord::get_db_block]
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
        error "scan: $port ends on [[$iterm getInst] getName]"
      }
    }
  }
}

# Put a repeater of the given master before an output port, near a place (um); it returns the net from the
# repeater to the port.
proc port_repeater {port master x y} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set port_net [odb::dbNet_create $block ${port}_return]
  $bterm disconnect
  $bterm connect $port_net
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] return_$port]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $port_net
  place_near $cell $x $y
  return $port_net
}

# Signal nets that run in the south channel: those with a pin on a macro's south edge, and those with pins both
# west of the macros and east of the first one's west edge. Ports count as west, where the top has all of them.
# Pins on the macros' east and west edges don't count, because they meet their neighbours across the gaps.
proc channel_nets {} {
  set block [ord::get_db_block]
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
  set west [tcl::mathfunc::min {*}[lmap box $macros { $box xMin }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set sides [dict create]
    if {[llength [$net getBTerms]]} { dict set sides west 1 }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        if {[$pin yMin] == $bottom} { dict set sides south 1 }
      } elseif {[$pin xMax] < $west} {
        dict set sides west 1
      } else {
        dict set sides east 1
      }
    }
    if {[dict exists $sides south] || ([dict exists $sides west] && [dict exists $sides east])} { lappend nets $net }
  }
  return $nets
}
