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
