# EXTRACTION AS THE SIGN-OFF READS IT
# OpenROAD's extraction of a routed DEF with the platform's rules and the cuts' resistance set in ohms, which
# gives the sign-off's SPEF (runs/h2_views_derates_references.rst). The router's own extraction gives long clock
# wires less delay. RC_DEF, RC_SPEF, and RC_MACRO_LEFS for a level with macros.
proc rc_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts "extract-rc: FAIL, no $name given"; exit 1 }
  return $::env($name)
}
read_lef [rc_setting KIT_TECH_LEF]
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
if {[info exists ::env(RC_MACRO_LEFS)]} { foreach lef $::env(RC_MACRO_LEFS) { read_lef $lef } }
read_def [rc_setting RC_DEF]

# CUT RESISTANCES
# The platform gives the cuts' resistance in kilohms for estimates only, and the extraction would leave the cuts
# without it, so each cut layer takes it in ohms.
set channel [open [rc_setting KIT_RC]]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {!$cuts} { puts "extract-rc: FAIL, no cut resistance in [rc_setting KIT_RC]"; exit 1 }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [rc_setting KIT_RCX]
write_spef [rc_setting RC_SPEF]
puts "extract-rc: PASS, $cuts cut layers, wrote [rc_setting RC_SPEF]"
