# The tile's timing view at one corner written again from the sign-off's own extraction of the routed tile, for
# comparison with the view that the top uses, which comes from the router's extraction (flow/bastia_attn/
# tile_views.tcl). TVX_SPEF is the sign-off's SPEF, TVX_OUT the folder for the view.
set corner $::env(VIEW_CORNER)
file mkdir $::env(TVX_OUT)

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
foreach script [lsort [glob flow/lib/*.tcl]] { source $script }
read_db build/attn_tile/finish.odb

# The same constraints and clock as the top's view; only the parasitics differ
set ::timing_views 1
set ::clock_tree_built 1
read_constraints constraints/attn_tile/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TVX_SPEF)
report_clock_latency
write_timing_model -library_name attn_tile_$corner -cell_name attn_tile $::env(TVX_OUT)/attn_tile_$corner.lib
