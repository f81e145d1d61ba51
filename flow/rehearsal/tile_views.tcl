# TIMING VIEWS AND ABSTRACT OF THE REHEARSED TILE
# As the tile's own views (flow/bastia_attn/tile_views.tcl), one corner a session, from the rehearsal's routed and
# extracted tile, so that a top can be judged with the rehearsed tile in place.
set corner $::env(VIEW_CORNER)
set tile $::env(REHEARSAL)/attn_tile
set views $::env(REHEARSAL)/attn_tile_views
file mkdir $views

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
foreach script [lsort [glob flow/lib/*.tcl]] { source $script }
read_db $tile/rehearsal.odb
read_spef $tile/rehearsal.spef

set ::timing_views 1
set ::clock_tree_built 1
read_constraints constraints/attn_tile/func.sdc
set_propagated_clock [all_clocks]
read_spef $tile/rehearsal.spef
write_timing_model -library_name attn_tile_$corner -cell_name attn_tile $views/attn_tile_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/attn_tile.lef
}
