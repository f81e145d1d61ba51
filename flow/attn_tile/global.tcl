source flow/attn_tile/setup.tcl
read_db $build/pdn.odb
read_constraints $sdc
set_dont_use $::env(KIT_DONT_USE)
set density 0.65

# FIRST PLACEMENT
# Wire length alone, to give the scan flops their places for stitching
global_placement -density $density

# SPARE CELLS
# Added once the outline is derived from the design's own cells, so they raise the utilization and leave the
# outline as it is. Their flops take the tile-wide gated clock and shift on their clusters' chains.
set block [ord::get_db_block]
set tile_clock [[[$block findInst u_gate_tile.u_icg] findITerm GCLK] getNet]
set enable [[$block findBTerm scan_en] getNet]
set spares {}
foreach site [spare_sites attn_tile] {
  lassign $site name x y share
  lappend spares {*}[spare_cluster $name $x $y $share [list $tile_clock] $enable]
}

# SCAN CHAINS
set pairs {}
for {set chain 0} {$chain < 16} {incr chain} { lappend pairs [list "scan_in\[$chain\]" "scan_out\[$chain\]"] }
scan_stitch [dict create clk $pairs]

# PORT BUFFERS
# Each feedthrough gets one repeater, which also drives the cells that read its input. A tile has room for no
# second stage in its 45 ps. The repeater stands 30% of the way from the input pin, because the driver of the
# input wire is the weaker cell (2 ps better than midway). The other inputs and outputs get a buffer each.
feedthrough_buffers BUFx12f_ASAP7_75t_SL 0.3
# buffer_ports skips inputs under case analysis, and the scan enable switches in shift.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs
set_case_analysis 0 [get_ports scan_en]
buffer_outputs BUFx2_ASAP7_75t_R
detailed_placement
# The repeaters keep their cells and places, which placement and repair would trade for wire length. Repair
# would also take the buffers off outputs with slack in hand, and every port needs its own.
set repeaters [get_cells feedthrough_*]
foreach cell $repeaters { [sta::sta_to_db_inst $cell] setPlacementStatus FIRM }
set_dont_touch $repeaters
set_dont_touch [get_cells output_*]
spare_fix $spares
save_stage $build scan

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density
save_stage $build global
