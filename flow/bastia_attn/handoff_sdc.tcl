set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
file mkdir $handoff

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
read_lef build/attn_tile_views/attn_tile.lef
foreach lib $::env(KIT_SLOW_LIBS) { read_liberty $lib }
read_liberty build/attn_tile_views/attn_tile_ss.lib
foreach script [lsort [glob flow/lib/*.tcl]] { source $script }
source flow/bastia_attn/scenes.tcl
read_db $::env(HANDOFF_TOP)/finish.odb

# CONSTRAINTS
# The port budgets count from one reference register a clock at every corner, so the session times SS and FF
# together and the constraints' helper takes the register whose arrival stands nearest the mean at both. Taken at
# SS alone, the register port's reference of t17's first build stood 7.3 ps off the mean at FF, and the read-back
# found the hold of every cfg_clk port that far from the sign-off's. The constraints are read again once the
# parasitics are in, and those of the slow scene are written. Written out by the timer, they hold the arrival at
# the reference pins and need none of the project's procedures.
set ::clock_tree_built 1
read_top_scenes constraints/bastia_attn/$mode.sdc
foreach scene {ss ff} { read_spef -corner $scene $handoff/bastia_attn.spef }
read_scene_constraints constraints/bastia_attn/$mode.sdc
foreach scene {ss ff} { read_spef -corner $scene $handoff/bastia_attn.spef }
set_mode ss
write_sdc -no_timestamp $handoff/bastia_attn_$mode.sdc

# With both corners' libraries loaded the timer names the slow library in each driving cell, which a session of
# another corner cannot read. The cell is the same at every corner, so the library's name is taken out.
set channel [open $handoff/bastia_attn_$mode.sdc]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set channel [open $handoff/bastia_attn_$mode.sdc w]
puts -nonewline $channel $text
close $channel
puts "handoff-sdc: $count driving cells named without their library"
