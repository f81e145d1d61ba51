source flow/bastia_attn/setup.tcl
read_verilog $build/synth.v
link_design $design
read_constraints $sdc
set_dont_use $::env(KIT_DONT_USE)
set block [ord::get_db_block]

# OUTLINE
# From west to east: the top logic region, tiles 0 to 7, the mid-array gap, tiles 8 to 15, and a strip that takes
# tile 15's east pins (scan returns, tied result inputs) down to the south channel. Widths are rounded to steps of
# 0.432 um, a whole number of sites and of M5 tracks, so every tile lands on both; heights step by whole rows.
# The east strip is 8.64 um wide, so that its M6 straps, which keep 1.08 um from the tiles, still cross an M7
# strap of each rail.
set row 0.27
set step 0.432
set margin 1.08
set tile_master [[ord::get_db] findMaster attn_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
if {fmod(round($tile_width * 1000), round($step * 1000)) != 0} {
  error "floorplan: the tile's width of $tile_width um is no multiple of $step um"
}

set top_width [expr {round(55.0 / $step) * $step}]
set gap [expr {round(2.0 / $step) * $step}]
set mid_gap [expr {round(10.0 / $step) * $step}]
set east_strip [expr {20 * $step}]
set channel [expr {ceil(5.0 / $row) * $row}]
set north 1.0

proc tile_x {index} {
  global top_width tile_width gap mid_gap
  expr {$top_width + $index * ($tile_width + $gap) + ($index >= 8 ? $mid_gap - $gap : 0)}
}
set mid_west [expr {[tile_x 7] + $tile_width}]
set mid_east [tile_x 8]
set width [expr {[tile_x 15] + $tile_width + $east_strip}]
set height [expr {$channel + $tile_height + $north}]
set tile_top [expr {$channel + $tile_height}]

# The core reaches over the tiles' north edge, because macros are placed only inside it
set rows [expr {int(ceil(($tile_top - $margin) / $row))}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$margin + $rows * $row}]]

# TRACKS
# The tiles sit on a row edge that is off the die's M4 and M6 grids, so those tracks are moved to pass through
# the tiles' edge pins, and the 2 um wires between tiles stay straight.
source $::env(KIT_TRACKS)
shift_tracks M4 $channel
shift_tracks M6 $channel

# TILES
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  # The netlist's escaped names keep their backslashes in the database
  if {![regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> index]} {
    error "floorplan: tile [$inst getName] is not named g_tile\[N\].u_tile"
  }
  set tile($index) $inst
  place_macro -macro_name [$inst getName] -location [list [tile_x $index] $channel] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
if {[array size tile] != 16} { error "floorplan: [array size tile] tiles found, 16 expected" }

# No standard cell goes over the tiles, into the gaps between them or above them.
create_blockage -region [list [tile_x 0] $channel $mid_west $height]
create_blockage -region [list $mid_east $channel [expr {[tile_x 15] + $tile_width}] $height]

set summary [format "die %.3f x %.3f um (%.2f:1), top logic %.3f um wide, tiles %.3f x %.3f um with gaps of\
%.3f um, mid-array gap %.3f um, east strip %.3f um, south channel %.3f um, %.3f um north of the tiles" \
  $width $height [expr {$width / $height}] $top_width $tile_width $tile_height $gap $mid_gap $east_strip $channel \
  $north]
puts "floorplan: $summary"

# PINS
# Each port is moved onto the edge with a note, over 1,600 of them
suppress_message PPL 70
set operand_ports {op_valid op_ready op_seg[0] op_seg[1]}
set result_ports {res_valid res_ready res_last res_final}
for {set bit 0} {$bit < 768} {incr bit} {
  lappend operand_ports "op_data\[$bit\]"
  lappend result_ports "res_data\[$bit\]"
}
spread_pins $operand_ports north {M5 M7} 1.0 [expr {$top_width - 1.0}]
spread_pins $result_ports south {M5 M7} 1.0 [expr {$top_width - 1.0}]

# West edge, south to north: the ports of the chains that run through the channel (the tile chains' returns and
# the mid-array stage's chain), then clocks, resets and test controls, the top's other chains and the register
# port. The tile chains enter level with tile 0's scan inputs, one straight wire each.
set channel_chains {scan_in[19] scan_out[19]}
for {set chain 0} {$chain < 16} {incr chain} { lappend channel_chains "scan_out\[$chain\]" }
spread_pins $channel_chains west {M4 M6} 1.0 [expr {$channel - 0.2}]

for {set chain 0} {$chain < 16} {incr chain} {
  lassign [inst_pin $tile(0) "scan_in\[$chain\]"] layer x y
  place_pin -pin_name "scan_in\[$chain\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
}

set controls {clk rst_n scan_en test_mode cfg_clk cfg_rst_n}
foreach chain {16 17 18 20} { lappend controls "scan_in\[$chain\]" "scan_out\[$chain\]" }
spread_pins $controls west {M4 M6} [expr {$channel + 0.5}] [expr {$channel + 8.5}]

set register_port {csr_req csr_write csr_ack}
foreach {name bits} {csr_addr 16 csr_wdata 32 csr_rdata 32} {
  for {set bit 0} {$bit < $bits} {incr bit} { lappend register_port "$name\[$bit\]" }
}
spread_pins $register_port west {M4 M6} [expr {$height - 41.0}] [expr {$height - 1.0}]

# TAPS
# Rows keep a halo from the tiles, so no rail runs into a tile's obstructions; the pieces left in the 2 um gaps
# are too short for rows and go.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y $row -row_min_width 2.0

# SCAN FLOPS
scan_swap scan_en

# MID-ARRAY STAGE
# Fenced after the scan swap, which makes its flops anew
set mid_cells {}
foreach inst [$block getInsts] {
  if {[string match u_mid.* [$inst getName]]} { lappend mid_cells $inst }
}
if {![llength $mid_cells]} { error "floorplan: no cell of u_mid found" }
fence mid_stage $mid_cells [list $mid_west $channel $mid_east $tile_top]

save_stage $build floorplan
set report [open $build/reports/floorplan.rpt w]
puts $report $summary
close $report
