# Connections that a fix in spares changes, and the nets that lose their wires for it
set ::touched {}

# Spares and their ties are dont_touch, which odb holds against any change of pin, so the mark is lifted for the
# change and set again after it.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  foreach object $marked { $object setDoNotTouch 1 }
}

# The design's scan flops nearest a cell, by the Manhattan distance of their origins, synchronizer stages left out;
# with a clock name, only those on that clock's leaf nets
proc nearest_registers {cell count {clock ""}} {
  set block [ord::get_db_block]
  lassign [$cell getLocation] cell_x cell_y
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match *_sync.* [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm QN] getNet] eq "NULL"} continue
    if {$clock ne ""} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || ![string match *_$clock [$clock_net getName]]} continue
    }
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $cell_x) + abs($y - $cell_y)}] $inst]
  }
  if {[llength $candidates] < $count} { error "rehearsal: fewer than $count registers to read near [$cell getName]" }
  lmap pair [lrange [lsort -integer -index 0 $candidates] 0 [expr {$count - 1}]] { lindex $pair 1 }
}

# A new register in a cluster's spares: a spare flop that takes the NAND of the two registers of the design
# nearest the cluster, through a spare NAND2 and a spare inverter. The flop keeps its clock and its place on the
# chain, and only its D leaves the tie.
proc rehearse_register {cluster} {
  set block [ord::get_db_block]
  set nand [$block findInst spare_${cluster}_nand2_0]
  set inverter [$block findInst spare_${cluster}_inv_0]
  set flop [$block findInst spare_${cluster}_sdfh_0]
  if {$nand eq "NULL" || $inverter eq "NULL" || $flop eq "NULL"} { error "rehearsal: cluster $cluster lacks its spares" }

  set sources [nearest_registers $nand 2]

  foreach pin {A B} source $sources {
    rewire [$nand findITerm $pin] [[$source findITerm QN] getNet]
    puts "rehearsal: [$nand getName]/$pin reads [$source getName]"
  }
  set product [odb::dbNet_create $block rehearsal_${cluster}_nand]
  rewire [$nand findITerm Y] $product
  rewire [$inverter findITerm A] $product
  set result [odb::dbNet_create $block rehearsal_${cluster}_and]
  rewire [$inverter findITerm Y] $result
  rewire [$flop findITerm D] $result
  puts "rehearsal: [$flop getName] registers the AND of both"
}

# The new register of a cluster behind the cluster's spare clock gate: the gate's clock leaves its tie for the
# flop's clock net, its enable reads the third register of the design nearest the cluster, and the flop takes the
# gated clock. The test enable stays on scan_en, so the flop still shifts.
proc rehearse_gate {cluster} {
  set block [ord::get_db_block]
  set gate [$block findInst spare_${cluster}_icg_0]
  set flop [$block findInst spare_${cluster}_sdfh_0]
  if {$gate eq "NULL" || $flop eq "NULL"} { error "rehearsal: cluster $cluster lacks its clock gate or flop" }
  set clock [[$flop findITerm CLK] getNet]
  set source [lindex [nearest_registers $gate 3] 2]
  rewire [$gate findITerm CLK] $clock
  rewire [$gate findITerm ENA] [[$source findITerm QN] getNet]
  set gated [odb::dbNet_create $block rehearsal_${cluster}_gclk]
  $gated setSigType CLOCK
  rewire [$gate findITerm GCLK] $gated
  rewire [$flop findITerm CLK] $gated
  puts "rehearsal: [$gate getName] gates [$flop getName] on [$clock getName], enabled by [$source getName]"
}

# A new register on a spare flop with asynchronous set and reset: D reads the register of the design nearest it on
# the flop's own clock, and the reset leaves its tie for the net that resets the given register of the design.
proc rehearse_async {name clock reset_register} {
  set block [ord::get_db_block]
  set flop [$block findInst $name]
  set reset [$block findInst $reset_register]
  if {$flop eq "NULL" || $reset eq "NULL"} { error "rehearsal: no $name or $reset_register" }
  set source [lindex [nearest_registers $flop 1 $clock] 0]
  rewire [$flop findITerm D] [[$source findITerm QN] getNet]
  rewire [$flop findITerm RESETN] [[$reset findITerm RESETN] getNet]
  puts "rehearsal: $name registers [$source getName] on $clock, reset with $reset_register"
}

# A new revision: every load of the given bit's read tie moves to the tie beside it, of the other value
proc rehearse_revision {bit} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_csr_core\\.u_revision\\.g_bit\\\\?\\\[$bit\\\\?\\\]\\.u_(high|low)\$" [$inst getName] -> value]} {
      dict set ties $value $inst
    }
  }
  if {[dict size $ties] != 2} { error "rehearsal: revision bit $bit has [dict size $ties] ties" }
  foreach value {high low} pin {H L} {
    set iterm [[dict get $ties $value] findITerm $pin]
    dict set outputs $value $iterm
    dict set nets $value [$iterm getNet]
  }
  set read [expr {[dict get $nets high] ne "NULL" && [llength [[dict get $nets high] getITerms]] > 1 ? "high" : "low"}]
  set other [expr {$read eq "high" ? "low" : "high"}]
  set target [dict get $nets $other]
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block rehearsal_revision_$bit]
    rewire [dict get $outputs $other] $target
  }
  foreach iterm [[dict get $nets $read] getITerms] {
    if {[$iterm isInputSignal]} { rewire $iterm $target }
  }
  puts "rehearsal: revision bit $bit now reads its $other tie"
}

# Route the touched nets again, as a change of metal alone: cells, fill and every other wire stay
proc rehearse_route {top_layer report} {
  set ::touched [lsort -unique $::touched]
  global_route -start_incremental
  foreach net $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "rehearsal: [llength $::touched] nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report -verbose 1
}

# Outputs of the rehearsal, with its extracted timing at SS and FF
proc rehearse_outputs {out sdc cluster} {
  write_db $out/rehearsal.odb
  write_def $out/rehearsal.def
  write_verilog $out/rehearsal.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $out/rehearsal.spef
  foreach scene {ss ff} { read_spef -corner $scene $out/rehearsal.spef }
  read_scene_constraints $sdc
  report_scenes $out/timing.rpt "rehearsal, routed, extracted"
  report_checks -path_delay min_max -through [get_pins spare_${cluster}_nand2_0/Y] > $out/fix_path.rpt
}
