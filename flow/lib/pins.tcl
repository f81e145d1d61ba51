# Spread ports in order along one edge between two positions (um), alternating over the given layers. Each
# layer's share is spaced evenly and put on its tracks, so two calls with the same counts and span give the same
# positions on opposite edges.
proc spread_pins {ports edge layers from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $layers]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers $index]
    set share {}
    for {set port $index} {$port < [llength $ports]} {incr port $count} { lappend share [lindex $ports $port] }
    if {![llength $share]} continue

    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set step [expr {([dbu $to] - [dbu $from]) / double([llength $share])}]
    if {$step < 2 * $pitch} {
      error "pins: [llength $share] pins on $layer do not fit $from to $to um of the $edge edge"
    }
    set at [expr {[dbu $from] + $step / 2}]
    foreach port $share {
      set track [expr {$origin + round(($at - $origin) / double($pitch)) * $pitch}]
      switch $edge {
        west  { set location [list 0 [microns $track]] }
        east  { set location [list [microns [$die xMax]] [microns $track]] }
        south { set location [list [microns $track] 0] }
        north { set location [list [microns $track] [microns [$die yMax]]] }
      }
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
      set at [expr {$at + $step}]
    }
  }
}

# Centre of a placed port's pin, in um
proc pin_centre {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give each feedthrough one repeater, placed the given share of the way from its input pin to its output pin: the
# input port keeps its net with the repeater alone on it, and the output ports and the cells that read the input
# move behind the repeater.
proc feedthrough_buffers {buffer {share 0.5}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set outputs {}
    foreach other [$net getBTerms] { if {[$other getIoType] eq "OUTPUT"} { lappend outputs $other } }
    if {![llength $outputs]} continue
    set name [$bterm getName]
    set inner [odb::dbNet_create $block ${name}_feedthrough]
    foreach other $outputs {
      $other disconnect
      $other connect $inner
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $pin] connect $inner
    }
    set cell [odb::dbInst_create $block $master feedthrough_[plain_name $name]]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $inner
    lassign [pin_centre $name] x y
    lassign [pin_centre [[lindex $outputs 0] getName]] far_x far_y
    place_near $cell [expr {$x + $share * ($far_x - $x)}] [expr {$y + $share * ($far_y - $y)}]
    incr count
  }
  puts "ports: $count feedthrough repeaters"
}

# Put a buffer before each output port whose driver is no buffer, and that no tie cell holds
proc buffer_outputs {buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] } }
    if {$driver eq "" || [string match BUF* [$driver getName]] || [string match TIE* [$driver getName]]} continue
    set name [$bterm getName]
    if {[$net getName] eq $name} { $net rename [plain_name $name]_inner }
    set port_net [odb::dbNet_create $block ${name}_out]
    $bterm disconnect
    $bterm connect $port_net
    set cell [odb::dbInst_create $block $master output_[plain_name $name]]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $port_net
    place_near $cell {*}[pin_centre $name]
    incr count
  }
  puts "ports: $count output buffers"
}

# Give each output port that a tie cell holds a tie cell of its own, beside its pin. With one tie on several ports,
# the block's layout joins nets that the level above keeps apart, and LVS of that level finds shorts.
proc tie_outputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set ports [$net getBTerms]
    if {[llength $ports] < 2} continue
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tie $iterm }
    }
    if {$tie eq ""} {
      error "ports: net [$net getName] joins [llength $ports] ports and no tie cell holds it"
    }
    set master [[$tie getInst] getMaster]
    set pin [[$tie getMTerm] getName]
    foreach bterm [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports] 1 end] {
      set name [$bterm getName]
      # The net must not take the cell's name: a netlist with both under one name cannot be read back.
      set port_net [odb::dbNet_create $block [plain_name $name]_tied]
      $bterm disconnect
      $bterm connect $port_net
      set cell [odb::dbInst_create $block $master tie_[plain_name $name]]
      [$cell findITerm $pin] connect $port_net
      place_near $cell {*}[pin_centre $name]
      incr count
    }
  }
  puts "ports: $count tie cells added, one a held output"
}

# A port's name without brackets, for the cells and nets made for it. An instance name that ends in a bit index
# reads as a member of an array in the SPEF, where the timer then finds no such instance. A net left with the
# name of a port that it no longer reaches would read as the port's bit in the netlist.
proc plain_name {port} {
  string map {[ _ ] ""} $port
}

# Put a cell near a point (um) inside the core, for the detailed placer to legalize
proc place_near {cell x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$cell getMaster]
  set x [expr {min(max([dbu $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([dbu $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
