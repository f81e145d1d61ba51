source flow/bastia_attn/setup.tcl
read_db $build/pdn.odb
read_constraints $sdc
set_dont_use $::env(KIT_DONT_USE)
set density 0.75

# CHANNEL AND EAST STRIP
# The top logic is kept out of the south channel and the east strip while global placement runs, because these
# long, narrow areas would draw loosely tied parts of it far east, to the ends of nets that reach the mid-array
# stage. They open again for the tie cells and the repeaters.
set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
set tiles_west [microns [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]]]
set tiles_east [microns [tcl::mathfunc::max {*}[lmap box $tiles { $box xMax }]]]
set tiles_south [microns [tcl::mathfunc::min {*}[lmap box $tiles { $box yMin }]]]
set die [$block getDieArea]
set closed [list \
  [list $tiles_west 0 [microns [$die xMax]] $tiles_south] \
  [list $tiles_east $tiles_south [microns [$die xMax]] [microns [$die yMax]]]]
proc close_channel {} {
  global closed
  lmap box $closed { create_blockage -region $box }
}
proc open_channel {blockages} {
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}

# FIRST PLACEMENT
# Wire length alone, to give the scan flops their places for stitching
set blockages [close_channel]
global_placement -density $density
open_channel $blockages

# SPARE CELLS
# Added once the outline is fixed. Spare flops run on clk, but the register port's cluster puts every other one
# on cfg_clk and holds an asynchronous flop for each clock, off the chains.
set clk_net [[$block findBTerm clk] getNet]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set enable [[$block findBTerm scan_en] getNet]
set spares {}
foreach site [spare_sites bastia_attn] {
  lassign $site name x y share
  if {$name eq "port"} {
    set extras {asrff DFFASRHQNx1_ASAP7_75t_R asrff DFFASRHQNx1_ASAP7_75t_R}
    lappend spares {*}[spare_cluster $name $x $y $share [list $clk_net $cfg_net] $enable $extras]
  } else {
    lappend spares {*}[spare_cluster $name $x $y $share [list $clk_net] $enable]
  }
}

# REVISION TIES
# Each bit's unread tie goes beside the read one, so that a new revision is a short wire. Both keep their cells
# through the tie repair below, which takes another cell, and through every later stage.
set revision {}
foreach inst [$block getInsts] {
  if {![regexp {^u_csr_core\.u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit value]} continue
  dict set revision $bit $value $inst
}
if {[dict size $revision] != 16} { error "revision: [dict size $revision] of 16 bits have their ties" }
dict for {bit pair} $revision {
  set read {}
  set unread {}
  foreach value {high low} {
    set inst [dict get $pair $value]
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend read $inst
      $net setDoNotTouch 1
    } else {
      lappend unread $inst
    }
  }
  if {[llength $read] != 1} { error "revision: bit $bit reads [llength $read] ties" }
  lassign [$read getLocation] x y
  $unread setLocation [expr {$x + [[$read getMaster] getWidth]}] $y
  foreach inst [concat $read $unread] {
    $inst setDoNotTouch 1
    lappend spares $inst
  }
}

# SCAN CHAINS
# The tiles' chains are wired in the netlist. Of the top's own, three take the clk flops of the top region, one
# those of the mid-array stage, in two columns so that it enters and leaves at the foot of the gap, and one the
# cfg_clk flops.
set flops [scan_flops]
if {[lsort [dict keys $flops]] ne {cfg_clk clk}} { error "scan: flops on clocks [dict keys $flops]" }
set top_flops {}
set mid_flops {}
foreach inst [dict get $flops clk] {
  if {[string match u_mid.* [$inst getName]] || [string match spare_mid_* [$inst getName]]} {
    lappend mid_flops $inst
  } else {
    lappend top_flops $inst
  }
}
stitch_chains {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}} $top_flops
set mid_box [lindex [[$block findRegion mid_stage] getBoundaries] 0]
stitch_chains {{scan_in[19] scan_out[19]}} $mid_flops [expr {[microns [$mid_box getDX]] / 2}]
stitch_chains {{scan_in[20] scan_out[20]}} [dict get $flops cfg_clk]
scan_end_check {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]} *_sync.capture*

# SCAN RETURNS
# The tile chains come back from tile 15's east edge to the west edge through the channel. Each gets a repeater
# at the foot of the east strip, where its wire turns into the channel instead of crossing the tiles.
set fixed {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [port_repeater "scan_out\[$chain\]" BUFx4f_ASAP7_75t_SL \
    [expr {$tiles_east + 2.0 + 2.0 * ($chain % 2)}] [expr {1.5 + 0.27 * ($chain / 2)}]]
  # The repeater and the net from the tile are named without the port's bit index. The parasitics read such a
  # repeater as an array member and left both its nets unannotated, and a net that keeps the port's name reads as
  # the port's bit in the netlist, where it met the repeater's output in a loop.
  set repeater [[lindex [$net getITerms] 0] getInst]
  $repeater rename return_[plain_name "scan_out\[$chain\]"]
  [[$repeater findITerm A] getNet] rename [plain_name "scan_out\[$chain\]"]_inner
  lappend fixed $repeater
}

# TIE CELLS
# Tile 15's result inputs, the upper lanes into tile 7 and the empty Q lanes into tile 8 are tied low: each pin
# gets its own tie cell beside it, in the east strip or the mid-array gap.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
join_fence mid_stage
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { lappend fixed $inst }
}

# PORT BUFFERS
# Input buffers are held beside their pins. Timing-driven placement otherwise draws them up to 110 um towards
# their registers, and the level above then drives that wire through a pin that its timing model shows as one
# lumped capacitance.
buffer_ports -inputs
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend fixed [$iterm getInst] }
  }
}
buffer_outputs BUFx2_ASAP7_75t_R
detailed_placement
foreach inst $fixed { $inst setPlacementStatus FIRM }
spare_fix $spares
save_stage $build scan

# TIMING-DRIVEN PLACEMENT
# The channel's nets are left alone while it is closed, so that no repeater of theirs lands beside it.
set channel_nets [lmap net [channel_nets] { $net getName }]
set_dont_touch [get_nets $channel_nets]
set blockages [close_channel]
global_placement -timing_driven -density $density
open_channel $blockages
unset_dont_touch [get_nets $channel_nets]
save_stage $build global

# REPAIR
estimate_parasitics -placement
# The test controls are constant in this mode, so repair would leave their loads on one net: thousands of pins
# for the scan enable, the array's length of wire for the test mode. Their case analysis is lifted meanwhile.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Setup repair already here, because repair for slew alone leaves the spans to the mid-array stage and along the
# channel on small repeaters that miss the cycle
repair_timing -setup

# LEGALIZATION
join_fence mid_stage
detailed_placement
check_placement
save_stage $build place

# REPORTS
estimate_parasitics -placement
report_setup $build/reports/place_timing.rpt "placement, slow corner, ideal clocks, estimated wires"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
# A global route, for the congestion table in the log; the placed database is already saved
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt
