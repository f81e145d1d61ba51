source flow/attn_tile/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_scenes $sdc
set_dont_use $::env(KIT_DONT_USE)

# TIE CELLS
# bus_out_q[255:240] leave placement on one tie cell, which would join 16 of the top's nets in this layout. Each
# held output gets a tie cell of its own beside its pin; the rest of the routed tile stays as it is.
set block [ord::get_db_block]
set shared {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 1} { lappend shared $net }
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
tie_outputs
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
check_placement

# SCAN ENABLE TREE
# The sign-off's extraction read one branch of this tree 23 ps over the 320 ps slew limit where the router's
# own read it inside. Every buffer and inverter of the tree takes its SLVT twin, which has the same layout, so
# no wire changes.
set nets [list [[$block findBTerm scan_en] getNet]]
set swapped 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_(R|L|SL)$} $master -> kind flavour]} continue
    if {$flavour ne "SL"} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_(R|L)$} $master _SL]]
      incr swapped
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
puts "eco: $swapped cells of the scan enable tree take SLVT"

# HOLD ON THE SIGN-OFF'S EXTRACTION
# The routed tile timed on the sign-off's extraction (flow/extract_rc.tcl, run by make on the routed DEF), in the
# functional mode at both corners and in the shift mode at FF. Hold padding that the routed layout does not need
# goes where every scene keeps the tile's 8 ps and 2 ps more for the joined net's wire, which the timer estimates
# until it is routed again (flow/lib/hold.tcl); hold is then repaired where it is under 8 ps. Unchanged cells are
# locked, so only new cells move in legalization.
foreach scene {ss ff} { read_spef -corner $scene $build/route_rc.spef }
read_shift_scene constraints/attn_tile/shift.sdc $build/route_rc.spef
read_scene_constraints $sdc
report_hold_scenes $build/reports/eco_before.rpt "routed, sign-off extraction, before the hold ECO"
set before [lock_placed]
set joined [remove_surplus_hold 10]
repair_timing -hold -hold_margin 8 -hold_missed_only
legalize_changed $before

# REROUTE
# The shared nets lose their wires, which still reach the other pins, and are routed again with the nets of the
# hold cells that were added and the nets that lost a hold buffer.
set names [concat [lmap net $shared { $net getName }] $joined]
puts "eco: [reroute_changed $before $names M6 $build/reports/eco_drc.rpt] nets rerouted"
save_stage $build eco
