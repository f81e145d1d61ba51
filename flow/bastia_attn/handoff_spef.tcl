set handoff $::env(HANDOFF)
file mkdir $handoff

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
read_lef build/attn_tile_views/attn_tile.lef
read_def $::env(HANDOFF_TOP)/finish.def

# CUT RESISTANCES
# The platform gives the cuts' resistance in kilohms for estimates only, and the extraction would leave the cuts
# without it, so each cut layer takes it in ohms.
set channel [open $::env(KIT_RC)]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $channel

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $handoff/bastia_attn.spef
