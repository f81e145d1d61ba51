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

# REROUTE
# The shared net loses its wires, which still reach the other pins, and it is routed again with the new nets.
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
foreach net $shared {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build/reports/eco_drc.rpt -verbose 1
save_stage $build eco
