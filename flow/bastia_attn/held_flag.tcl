source flow/bastia_attn/setup.tcl
source flow/bastia_attn/scenes.tcl
set out $::env(ECO_BUILD)
read_db $build/finish.odb
set ::clock_tree_built 1
read_top_scenes $sdc
set block [ord::get_db_block]

# CELLS BEFORE THE CHANGE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Nets whose pins change, by name
set ::touched [dict create]

# Highest routing level of a net's wire, 0 for none
proc top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { set top [$layer getRoutingLevel] }
  }
  return $top
}

# Spares and their ties are dont_touch, which the database holds against any change of pin, so the mark is lifted
# for the change and set again after it.
proc rewire {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "held_flag: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "held_flag: $inst_name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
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
    dict set ::touched [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched $net_name $net
  foreach object $marked { $object setDoNotTouch 1 }
  puts "held_flag: $inst_name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

# The design's nets that the change reads, found by the pins that drive or load them, so that a rebuilt base with
# other net names fails here instead of wiring the wrong signal
proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "held_flag: no cell $inst_name" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "held_flag: $inst_name/$pin is open" }
  return [$net getName]
}

proc only_load {net_name} {
  set loads [lmap iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  if {[llength $loads] != 1} { error "held_flag: $net_name has loads $loads, not one" }
  return [lindex $loads 0]
}

set address_0_n [net_of {u_csr_cfg.request_address\[0\]$_DFF_P_} QN]
set address_1_n [net_of {u_csr_cfg.request_address\[1\]$_DFF_P_} QN]
set address_2_n [net_of {u_csr_cfg.request_address\[2\]$_DFF_P_} QN]
set data_2_n [net_of {u_csr_cfg.request_data\[2\]$_DFF_P_} QN]
set stopped_n [net_of {u_sequencer.stall_q$_DFF_P_} QN]
set control_load [net_of u_csr_core.u_control_gate.u_icg ENA]
set held_n [net_of spare_port_sdfh_0 QN]

# The register that a net carries, through buffers and inverters, and the number of inversions on the way
proc net_source {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set inversions 0
  for {set step 0} {$step < 16} {incr step} {
    set driver [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $driver] != 1} { error "held_flag: $net_name has no single driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      incr inversions [string match QN [[$driver getMTerm] getName]]
      return [list [$inst getName] $inversions]
    }
    if {[string match INV* $master]} { incr inversions } elseif {![string match BUF* $master]} { break }
    set net [[$inst findITerm A] getNet]
  }
  error "held_flag: $net_name is not a buffered copy of a register"
}

# A leaf of the core reset beside the cluster, which also resets the port's acknowledge
set reset [net_of load_slew3659 Y]
if {[net_source $reset] ne [list {u_top_stage.reset$_DFF_P_} 2]} { error "held_flag: $reset is not the core reset" }

# The read path of STATUS bit 2: the term of the AO221 that joins bits of the registers at indices 2 and 5, whose
# output the AO332 ahead of read_data[2] takes in its mapped term. Both are 0 at index 4.
set read_term [net_of _51895_ C]
if {[only_load $read_term] ne "_51895_/C"} { error "held_flag: $read_term is not the read term of bit 2" }

# The revision's bit 0 moves from its low tie to the high tie beside it, so REVISION reads 3
set revision_low [net_of {u_csr_core.u_revision.g_bit\[0\].u_low} L]
set revision_high [net_of {u_csr_core.u_revision.g_bit\[0\].u_high} H]
set revision_loads [lmap iterm [[$block findNet $revision_low] getITerms] {
  expr {[$iterm isInputSignal] ? [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] : [continue]}
}]
if {[llength $revision_loads] == 0} { error "held_flag: revision bit 0 reads no low tie" }

# The router takes the changes of one incremental session: it keeps every wire of the design and routes only what
# the new connections lack, on the layers of the session's global routes, and trims what a removed pin leaves.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

foreach load $revision_loads { rewire {*}$load $revision_high }

# The cells that the change uses, by name, for the reports
set used_cells [dict create]
foreach name {spare_port_sdfh_0 spare_port_nand2_0 spare_port_or2_0 spare_port_or2_1 spare_port_or2_2
              spare_port_nor2_0 spare_port_nor2_4 spare_port_nor2_5 spare_port_and2_0 spare_port_and2_1} {
  dict set used_cells $name 1
}

# REGISTER AND NEXT STATE
# HELD on the cluster's first spare flop of clk, which keeps its name, its clock and its place on the chain.
#   index 4 = a2 & !a1 & !a0; clear = write_access & index 4 & data 2, taken from the control gate's enable
#   (write_access | reset), since the reset term below masks the rest
#   next = !reset & !(!stopped & (!held | clear)), from QN of the flop and of stall_q
rewire spare_port_nand2_0 A $address_1_n
rewire spare_port_nand2_0 B $address_0_n
rewire spare_port_nand2_0 Y held_address_low
rewire spare_port_or2_0 A $address_2_n
rewire spare_port_or2_0 B held_address_low
rewire spare_port_or2_0 Y held_status_n

rewire spare_port_nor2_5 A held_status_n
rewire spare_port_nor2_5 B $data_2_n
rewire spare_port_nor2_5 Y held_clear_data
rewire spare_port_and2_0 A held_clear_data
rewire spare_port_and2_0 B $control_load
rewire spare_port_and2_0 Y held_clear

rewire spare_port_or2_2 A $held_n
rewire spare_port_or2_2 B held_clear
rewire spare_port_or2_2 Y held_lost
rewire spare_port_and2_1 A $stopped_n
rewire spare_port_and2_1 B held_lost
rewire spare_port_and2_1 Y held_keep_n
rewire spare_port_nor2_0 A held_keep_n
rewire spare_port_nor2_0 B $reset
rewire spare_port_nor2_0 Y held_next
rewire spare_port_sdfh_0 D held_next

# READ PATH
rewire spare_port_nor2_4 A held_status_n
rewire spare_port_nor2_4 B $held_n
rewire spare_port_nor2_4 Y held_read
rewire spare_port_or2_1 A $read_term
rewire spare_port_or2_1 B held_read
rewire spare_port_or2_1 Y held_read_term
rewire _51895_ C held_read_term

# Each touched net keeps to M2 and M3, or to the highest layer that its wire already reaches, so that what the
# change adds stays on the lowest layers. A range below the net's own wire would have the router route it anew.
set layer_ranges [dict create]
dict for {name net} $::touched {
  dict set layer_ranges $name M2-M[expr {max(3, [top_level $net])}]
  set_net_routing -layers M2-M3 [get_nets $name]
}
puts "held_flag: [dict size $::touched] nets touched, layer ranges [lsort [dict values $layer_ranges]]"
global_route -end_incremental
dict for {name range} $layer_ranges { set_net_routing -layers $range [get_nets $name] }
# Antennas are cured with metal alone, so that no diode is added
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -bridge_antennas -output_drc $out/reports/route_drc.rpt \
  -verbose 1

set_net_routing -reset [get_nets [dict keys $::touched]]

# NO CELL CHANGED
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend changed "$name added"
  } elseif {[dict get $before $name] ne $now} {
    lappend changed "$name changed"
  }
  dict unset before $name
}
foreach name [dict keys $before] { lappend changed "$name removed" }
if {[llength $changed]} { error "held_flag: cells changed: [lrange $changed 0 9]" }

# OUTPUTS
save_stage $out finish
write_verilog $out/finish.v
check_wiring > $out/reports/wiring.rpt

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $out/finish.spef
foreach scene {ss ff} { read_spef -corner $scene $out/finish.spef }
read_scene_constraints $sdc
report_scenes $out/reports/finish_timing.rpt "metal ECO, routed, extracted"

# Every path through an input of the change's cells: the worst setup at SS and hold at FF, and its ends
set table [open $out/reports/held_paths.tsv w]
puts $table [join {pin check scene start end arrival_ps slack_ps} "\t"]
set new_pins {_51895_/C}
foreach inst [lsort [dict keys $used_cells]] {
  foreach iterm [[$block findInst $inst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {SE SI CLK}} continue
    lappend new_pins $inst/[[$iterm getMTerm] getName]
  }
}
foreach pin $new_pins {
  foreach {check scene delay} {setup ss max hold ff min} {
    with_output_to_variable text {
      report_checks -through [get_pins $pin] -scenes $scene -path_delay $delay -format full -digits 1
    }
    # The crossings from the register side's cfg_clk registers are bounded by a maximum delay and have no hold check
    if {$check eq "hold" && ![regexp {Startpoint:} $text] && [string match u_csr_cfg.* $start]} {
      puts $table [join [list $pin $check $scene - - - "no hold check"] "\t"]
      continue
    }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "held_flag: no $check path through $pin"
    }
    puts $table [join [list $pin $check $scene $start $end $arrival $slack] "\t"]
  }
}
close $table
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/finish_electrical.rpt
