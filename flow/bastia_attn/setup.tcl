# LEVEL
set design bastia_attn
set build build/bastia_attn
set sdc constraints/bastia_attn/func.sdc
set tile_views build/attn_tile_views
file mkdir $build/reports

# LIBRARIES
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
read_lef $tile_views/attn_tile.lef
foreach lib $::env(KIT_SLOW_LIBS) { read_liberty $lib }
read_liberty $tile_views/attn_tile_ss.lib

foreach script [lsort [glob flow/lib/*.tcl]] { source $script }
