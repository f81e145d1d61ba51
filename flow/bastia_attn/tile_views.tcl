set corner $::env(VIEW_CORNER)
set views build/attn_tile_views
file mkdir $views

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
foreach script [lsort [glob flow/lib/*.tcl]] { source $script }
read_db build/attn_tile/finish.odb
read_spef build/attn_tile/finish.spef

# TIMING VIEW
# The routed tile with its extracted wires and propagated clock. The tile's SDC leaves the clock port undriven
# under timing_views, because a model counts the clock's driving cell into every arc. The SPEF is read again after
# the constraints, whose loads the timer would otherwise miss on nets that it has already reduced.
set ::timing_views 1
set ::clock_tree_built 1
read_constraints constraints/attn_tile/func.sdc
set_propagated_clock [all_clocks]
read_spef build/attn_tile/finish.spef
report_clock_latency
write_timing_model -library_name attn_tile_$corner -cell_name attn_tile $views/attn_tile_$corner.lib

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/attn_tile.lef
}
