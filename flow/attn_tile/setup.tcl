# LEVEL
set design attn_tile
set build build/attn_tile
set sdc constraints/attn_tile/func.sdc
file mkdir $build/reports

# LIBRARIES
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
foreach lib $::env(KIT_SLOW_LIBS) { read_liberty $lib }

foreach script [lsort [glob flow/lib/*.tcl]] { source $script }
