# SPARE MIX
# kind, cell, count in each cluster
set ::spare_mix {
  sdfh  SDFHx1_ASAP7_75t_R  6
  nand2 NAND2x1_ASAP7_75t_R 6
  nor2  NOR2x1_ASAP7_75t_R  6
  and2  AND2x2_ASAP7_75t_R  3
  or2   OR2x2_ASAP7_75t_R   3
  xor2  XOR2x1_ASAP7_75t_R  3
  inv   INVx1_ASAP7_75t_R   6
  aoi21 AOI21x1_ASAP7_75t_R 3
  oai21 OAI21x1_ASAP7_75t_R 3
  ao22  AO22x1_ASAP7_75t_R  3
  buf2  BUFx2_ASAP7_75t_R   3
  buf4  BUFx4_ASAP7_75t_R   2
  icg   ICGx1_ASAP7_75t_R   1
}
set ::spare_tie_low TIELOx1_ASAP7_75t_L
set ::spare_tie_high TIEHIx1_ASAP7_75t_L
set ::spare_tie_loads 12

# Greatest distance (um) from a register to the centre of its nearest cluster, and from a spare to its own
set ::spare_reach 50.0
set ::spare_spread 10.0

# SITES
# cluster, centre x and y (um from the die's south-west corner) and its share of the mix. At the top the
# mid-array and channel clusters stand at the gap's and the channel's centres, which the flow finds from the
# floorplan. The channel's registers land anywhere under tiles 0 to 7 once placement has timed them, so six
# clusters of half the mix cover the whole channel from the top logic region to the mid-array gap.
proc spare_sites {level} {
  if {$level eq "attn_tile"} {
    set sites {}
    foreach x {8 49} column {w e} {
      foreach y {20 60 100 140} row {0 1 2 3} { lappend sites [list $column$row $x $y 1.0] }
    }
    return $sites
  }
  set block [ord::get_db_block]
  set mid [lindex [[$block findRegion mid_stage] getBoundaries] 0]
  set mid_x [expr {([microns [$mid xMin]] + [microns [$mid xMax]]) / 2}]
  set tiles [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
  set tiles_west [microns [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]]]
  set channel_y [expr {([microns [[$block getCoreArea] yMin]] + [microns [tcl::mathfunc::min {*}[lmap box $tiles { $box yMin }]]]) / 2}]
  set sites [list \
    {egress_west 14 28 1.0} {egress_east 41 28 1.0} {sequencer 14 84 1.0} {packer 41 84 1.0} {port 14 140 1.0} \
    {ingress 41 140 1.0} [list mid_south $mid_x 28 1.0] [list mid_centre $mid_x 84 1.0] [list mid_north $mid_x 140 1.0]]
  set pitch [expr {($mid_x - $tiles_west) / 6}]
  foreach index {0 1 2 3 4 5} {
    lappend sites [list channel_$index [format %.3f [expr {$tiles_west + ($index + 0.5) * $pitch}]] $channel_y 0.5]
  }
  return $sites
}

# Number of cells of one kind in a cluster with the given share of the mix
proc spare_count {count share} {
  expr {max(1, int(ceil($count * $share)))}
}

# CLUSTERS
# Make one cluster at its centre: the spare flops on the given clock nets in turn, their scan enable and the spare
# clock gate's test enable on the given net, every other input on a tie. The scan inputs are left to the
# stitching. Extras are pairs of a kind and a cell, each on a clock of its own from the list, such as the
# asynchronous flops at the top. Returns the new instances.
proc spare_cluster {name x y share clocks enable {extras {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set made {}
  foreach {kind master count} $::spare_mix {
    for {set index 0} {$index < [spare_count $count $share]} {incr index} {
      lappend made [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
    }
  }
  set index 0
  foreach {kind master} $extras {
    lappend made [odb::dbInst_create $block [$db findMaster $master] spare_${name}_${kind}_$index]
    incr index
  }

  # Inputs
  set flop 0
  set ties {}
  set low_net NULL
  set low_loads $::spare_tie_loads
  set high_net NULL
  foreach inst $made {
    set master [[$inst getMaster] getName]
    set sequential [regexp {^(SDF|DFF)} $master]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$sequential && $pin eq "CLK"} {
        $iterm connect [lindex $clocks [expr {$flop % [llength $clocks]}]]
        incr flop
      } elseif {$pin eq "SE"} {
        $iterm connect $enable
      } elseif {$pin eq "SI"} {
        continue
      } elseif {$pin in {SETN RESETN}} {
        if {$high_net eq "NULL"} {
          set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_high] spare_${name}_tiehi_0]
          set high_net [odb::dbNet_create $block spare_${name}_high_0]
          [$tie findITerm H] connect $high_net
          lappend ties $tie
        }
        $iterm connect $high_net
      } else {
        if {$low_loads == $::spare_tie_loads} {
          set count [llength [lsearch -all [lmap tie $ties { [$tie getMaster] getName }] $::spare_tie_low]]
          set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_low] spare_${name}_tie_$count]
          set low_net [odb::dbNet_create $block spare_${name}_low_$count]
          [$tie findITerm L] connect $low_net
          lappend ties $tie
          set low_loads 0
        }
        $iterm connect $low_net
        incr low_loads
      }
    }
  }
  set made [concat $made $ties]

  # Repair and tie repair keep off every spare but the flops, which the clock tree builder must connect
  foreach inst $made {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
  }
  foreach tie $ties {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
    }
  }

  # Places
  # The cells go down in rows of about 6 um around the centre, and legalization spreads them from there.
  set row_height 0.27
  set row_width 6.0
  set rows [expr {int(ceil([tcl::mathfunc::double [llength $made]] / 12))}]
  set cursor_x [expr {$x - $row_width / 2}]
  set cursor_y [expr {$y - $rows * $row_height / 2}]
  foreach inst $made {
    set width [microns [[$inst getMaster] getWidth]]
    if {$cursor_x + $width > $x + $row_width / 2} {
      set cursor_x [expr {$x - $row_width / 2}]
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    $inst setLocation [dbu $cursor_x] [dbu $cursor_y]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $width}]
  }
  puts "spares: cluster $name at ($x, $y), [llength $made] cells"
  return $made
}

# After legalization every spare stays where it is
proc spare_fix {cells} {
  foreach inst $cells { $inst setPlacementStatus FIRM }
  puts "spares: [llength $cells] cells fixed"
}
