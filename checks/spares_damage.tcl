# A copy of the tile's database with four faults for the spare check: one spare removed, one moved out of its
# cluster, one input untied and one output joined to a net of the design's logic.
# Reads SPARES_DB and writes SPARES_DAMAGED.

source flow/lib/stage.tcl
read_db $::env(SPARES_DB)
set block [ord::get_db_block]

# The spares and their tie nets are dont_touch, which the database's own edits honour, so it is lifted for each
# edit and set again after it, to leave one fault an edit
set touched {}
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "spares: $name is not in $::env(SPARES_DB)" }
  foreach object [concat $inst [lmap iterm [$inst getITerms] { $iterm getNet }]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::touched $object
    }
  }
  return $inst
}

# REMOVED
set removed [spare spare_w0_nand2_0]
set touched [lsearch -all -inline -not -exact $touched $removed]
odb::dbInst_destroy $removed

# MOVED
set moved [spare spare_e3_xor2_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - [dbu 30]}] $y
$moved setPlacementStatus FIRM

# UNTIED
[[spare spare_w1_aoi21_0] findITerm A1] disconnect

# JOINED TO LOGIC
# The enable of the tile-wide clock gate, which the design's own logic drives
set logic [[[$block findInst u_gate_tile.u_icg] findITerm ENA] getNet]
[[spare spare_e0_inv_0] findITerm Y] connect $logic

foreach object $touched { $object setDoNotTouch 1 }
write_db $::env(SPARES_DAMAGED)
puts "spares: damaged copy of $::env(SPARES_DB) written to $::env(SPARES_DAMAGED)"
