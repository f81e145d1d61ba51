source flow/bastia_attn/setup.tcl
read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 and straps on M5 and M6 as in the tile, where the top has rows; the first M6 pair runs in
# the south channel. The tiles' edge pins sit on M4 and M6 at every height, so M5 and M6 keep 1.08 um from the
# tiles and out of the 2 um gaps, and the channel's M5 keeps clear of the columns under the tiles' south pins.
# The grid has no other way to hold them off, so obstructions stand there while it is built.
set block [ord::get_db_block]
set top [[$block getDieArea] yMax]
set clearance [dbu 1.08]
set keep_off {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_tile"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend keep_off $layer [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] $top]
  }
  foreach iterm [$inst getITerms] {
    set pin [$iterm getBBox]
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [$pin yMin] == [$box yMin]} {
      lappend keep_off M5 [list [expr {[$pin xMin] - [dbu 0.1]}] 0 [expr {[$pin xMax] + [dbu 0.1]}] [$box yMin]]
    }
  }
}
set obstructions {}
foreach {layer box} $keep_off {
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0

# MESH
# M7 runs over everything and meets the tiles' M6 straps; M8 and M9 carry nothing else. Each rail has an M9 strap
# every 50 um, under its column of bumps.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.0 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0

# V6 and V8 cuts are spaced out to the kit's rules, which the grid's own arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# Their M6 straps meet the M7 straps above them; the halo is that of the rows.
define_pdn_grid -macro -cells attn_tile -name tiles -voltage_domains CORE -halo {0.54 0.27}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }

# The kit gives M8 and M9 no resistance, which stops drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

save_stage $build pdn
