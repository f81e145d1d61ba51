read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# Taps and end caps have no signal pins and no logic
set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} continue
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {![llength $signals]} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)

# A copy without the ports that the RTL ties off and the layout drives, such as the scan outputs
foreach bterm [$block getBTerms] {
  foreach pattern $::env(NETLIST_OMIT) {
    if {[string match $pattern [$bterm getName]]} { odb::dbBTerm_destroy $bterm; break }
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_PARTIAL)
