source flow/attn_tile/setup.tcl
source flow/rehearsal/fix.tcl
set out $::env(REHEARSAL)
file mkdir $out
read_db $build/finish.odb
set ::clock_tree_built 1
read_scenes $sdc

# FIX IN SPARES
# On a copy of the final tile: a new register in cluster e2, over both PE rows at mid-height, behind the cluster's
# spare clock gate. The top's revision changes with it in the top's rehearsal.
set_routing_layers -signal M2-M6 -clock M4-M6
rehearse_register e2
rehearse_gate e2
rehearse_route M6 $out/route_drc.rpt
rehearse_outputs $out $sdc e2
