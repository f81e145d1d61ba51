set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
file mkdir $handoff

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
read_lef build/attn_tile_views/attn_tile.lef
foreach lib $::env(KIT_SLOW_LIBS) { read_liberty $lib }
read_liberty build/attn_tile_views/attn_tile_ss.lib
foreach script [lsort [glob flow/lib/*.tcl]] { source $script }
read_db build/bastia_attn/finish.odb
read_spef $handoff/bastia_attn.spef

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the routed tree at SS. Written out by the timer, they hold
# that arrival as a number and need none of the project's procedures.
set ::clock_tree_built 1
read_constraints constraints/bastia_attn/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/bastia_attn_$mode.sdc
