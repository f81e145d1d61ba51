source flow/attn_tile/setup.tcl
read_verilog $build/synth.v
link_design $design
read_constraints $sdc
set_dont_use $::env(KIT_DONT_USE)

# OUTLINE
# Height and width follow the cells, scan flops included, at 58% utilization, and keep the top's die at 6:1. The die
# is 55 um of top logic, 16 tiles, 14 gaps of 2 um and the 10 um mid-array gap wide, and a tile plus the 5 um south
# channel and the 1 um north margin high.
set utilization 0.58
set ratio 6.0
set row 0.27
set site 0.054
set margin_x [expr {20 * $site}]
set margin_y [expr {4 * $row}]
set cells [expr {[cell_area] + [scan_growth]}]
set core_area [expr {$cells / $utilization}]
set top_fixed [expr {55 + 14 * 2.0 + 10}]
set top_extra 6.0

# (16 w + fixed) = ratio (h + extra) and (w - 2 mx)(h - 2 my) = core area, solved for h
set offset [expr {($ratio * $top_extra - $top_fixed) / 16.0 - 2 * $margin_x}]
set a [expr {$ratio / 16.0}]
set b [expr {$offset - 2 * $margin_y * $a}]
set c [expr {-2 * $margin_y * $offset - $core_area}]
set exact_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set exact_width [expr {($ratio * ($exact_height + $top_extra) - $top_fixed) / 16.0}]

# Whole rows, then the width for the area; the die steps by 0.432 um, a whole number of sites and of M5 tracks.
set rows [expr {round(($exact_height - 2 * $margin_y) / $row)}]
set height [expr {$rows * $row + 2 * $margin_y}]
set core_width [expr {ceil($core_area / ($rows * $row) / $site) * $site}]
set width [expr {ceil(($core_width + 2 * $margin_x) / 0.432) * 0.432}]
set core_width [expr {floor(($width - 2 * $margin_x) / $site) * $site}]
set top_width [expr {16 * $width + $top_fixed}]
set top_height [expr {$height + $top_extra}]
puts [format "floorplan: %.1f um2 of cells with scan at %.0f%% need %.1f um2 of core" $cells [expr {100 * $utilization}] $core_area]
puts [format "floorplan: exact tile %.3f x %.3f um for a %.1f:1 die" $exact_width $exact_height $ratio]
puts [format "floorplan: rounded tile %.3f x %.3f um, die %.3f x %.3f um, %.2f:1" \
  $width $height $top_width $top_height [expr {$top_width / $top_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $rows * $row}]]
source $::env(KIT_TRACKS)
set summary [format "cells %.1f um2 with scan, tile %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.1f%%, top die %.3f x %.3f um (%.2f:1)" \
  $cells $width $height $core_width [expr {$rows * $row}] $rows [expr {100 * $cells / ($core_width * $rows * $row)}] \
  $top_width $top_height [expr {$top_width / $top_height}]]
puts "floorplan: $summary"

# PINS
# West and east pins pair at one height, so that abutted tiles join with straight wires. PE column j sits in
# band j from the south and takes keys j, 16+j, 32+j and 48+j; each band also carries 16 Q bits, one result
# lane of 48 bits and one scan chain, and the middle band the beat's valid, look-ahead and kind.
set band [expr {$rows * $row / 16}]
# Each pin is moved onto the edge with a note, thousands of them
suppress_message PPL 70
for {set column 0} {$column < 16} {incr column} {
  set west {}
  set east {}
  for {set bit 0} {$bit < 48} {incr bit} {
    set lane [expr {48 * $column + $bit}]
    lappend west "res_out\[$lane\]"
    lappend east "res_in\[$lane\]"
  }
  foreach key [list $column [expr {16 + $column}] [expr {32 + $column}] [expr {48 + $column}]] {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend west "bus_in_kv\[[expr {8 * $key + $bit}]\]"
      lappend east "bus_out_kv\[[expr {8 * $key + $bit}]\]"
    }
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend west "bus_in_q\[[expr {16 * $column + $bit}]\]"
    lappend east "bus_out_q\[[expr {16 * $column + $bit}]\]"
  }
  lappend west "scan_in\[$column\]"
  lappend east "scan_out\[$column\]"
  if {$column == 8} {
    lappend west bus_in_valid bus_in_ahead {bus_in_kind[0]} {bus_in_kind[1]}
    lappend east bus_out_valid bus_out_ahead {bus_out_kind[0]} {bus_out_kind[1]}
  }
  set from [expr {$margin_y + $column * $band}]
  spread_pins $west west {M4 M6} $from [expr {$from + $band}]
  spread_pins $east east {M4 M6} $from [expr {$from + $band}]
  foreach west_port $west east_port $east {
    if {[lindex [pin_centre $west_port] 1] != [lindex [pin_centre $east_port] 1]} {
      error "floorplan: $west_port and $east_port differ in height"
    }
  }
}

# South edge, 1 um apart, the clock in the middle
set middle [expr {$width / 2}]
set parameters {}
for {set bit 12} {$bit >= 0} {incr bit -1} { lappend parameters "margin\[$bit\]" }
set controls {stall reset scan_en test_mode}
for {set bit 0} {$bit < 5} {incr bit} { lappend controls "shift\[$bit\]" }
spread_pins $parameters south {M5} [expr {$middle - 13.5}] [expr {$middle - 0.5}]
spread_pins {clk} south {M5} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread_pins $controls south {M5} [expr {$middle + 0.5}] [expr {$middle + 9.5}]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# SCAN FLOPS
scan_swap scan_en

save_stage $build floorplan
set report [open $build/reports/floorplan.rpt w]
puts $report $summary
close $report
