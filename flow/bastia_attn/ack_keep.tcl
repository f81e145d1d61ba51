source flow/bastia_attn/setup.tcl
source flow/bastia_attn/scenes.tcl
set base $::env(ACK_BASE)
set out $::env(ACK_BUILD)
read_db $base/finish.odb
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

# Spares and ties are dont_touch, which the database holds against any change of pin, so the mark is lifted for
# the change and set again after it.
proc rewire {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "ack_keep: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "ack_keep: $inst_name has no pin $pin" }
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
  puts "ack_keep: $inst_name/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { error "ack_keep: no cell $inst_name" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ack_keep: $inst_name/$pin is open" }
  return [$net getName]
}

proc loads_of {net_name} {
  lmap iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    expr {[$iterm isInputSignal] ? [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] : [continue]}
  }
}

proc driver_of {net_name} {
  set drivers [lmap iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }]
  if {[llength $drivers] != 1} { error "ack_keep: $net_name has no single driver" }
  return [lindex $drivers 0]
}

# The register that a net carries, through buffers and inverters, and the number of inversions on the way
proc net_source {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set inversions 0
  for {set step 0} {$step < 16} {incr step} {
    set driver [driver_of [$net getName]]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      incr inversions [string match QN [[$driver getMTerm] getName]]
      return [list [$inst getName] $inversions]
    }
    if {[string match INV* $master]} { incr inversions } elseif {![string match BUF* $master]} { break }
    set net [[$inst findITerm A] getNet]
  }
  error "ack_keep: $net_name is not a buffered copy of a register"
}

# THE ACKNOWLEDGE'S NEXT STATE
# Synthesis built it as NOR2(!request_seen, reset) = request_seen & !reset, and the access as that net AND
# !acknowledge. Release 1.4 keeps the acknowledge through a core reset: next = request_seen & (acknowledge | !reset)
# = AOI21(!acknowledge & reset, !request_seen), on the register port cluster's spare AOI21 nearest the flop. The
# access keeps its own NOR2, which the flop no longer loads.
set flop {u_csr_core.acknowledge_level$_SDFFE_PP0P_}
set next_old [net_of $flop D]
set nor [driver_of $next_old]
if {[[[$nor getInst] getMaster] getName] ne "NOR2x1_ASAP7_75t_R"} { error "ack_keep: $next_old is not a NOR2's" }
set nor_name [[$nor getInst] getName]
set acknowledge_n [net_of $flop QN]
set request_seen_n [net_of $nor_name A]
if {[net_source $request_seen_n] ne [list {u_csr_core.u_request_sync.data_out$_DFF_P_} 1]} {
  error "ack_keep: $request_seen_n is not the request synchronizer's inverted output"
}
# The core reset from the leaf that release 1.3's HELD logic reads beside the cluster, which reaches no higher than
# M4. The NOR2's own leaf carries the same reset but runs on M5, where a new pin would draw.
set reset [net_of spare_port_nor2_0 B]
if {[net_source $reset] ne [net_source [net_of $nor_name B]]} { error "ack_keep: $reset is not the NOR2's reset" }
if {[lindex [net_source $reset] 0] ne {u_top_stage.reset$_DFF_P_} || [lindex [net_source $reset] 1] % 2} {
  error "ack_keep: $reset is not the core reset"
}
set access_loads [loads_of $next_old]
if {[llength $access_loads] != 2} { error "ack_keep: $next_old has loads $access_loads, not the flop and the access" }

# REVISION 4
# Each bit's loads move to the tie of its new value, beside the other
set revision 4
set revision_moves {}
for {set index 0} {$index < 16} {incr index} {
  set high [net_of "u_csr_core.u_revision.g_bit\\\[$index\\\].u_high" H]
  set low [net_of "u_csr_core.u_revision.g_bit\\\[$index\\\].u_low" L]
  set wanted [expr {($revision >> $index) & 1 ? $high : $low}]
  set other [expr {$wanted eq $high ? $low : $high}]
  if {[llength [loads_of $wanted]] + [llength [loads_of $other]] == 0} { error "ack_keep: revision bit $index reads no tie" }
  foreach load [loads_of $other] { lappend revision_moves [list {*}$load $wanted] }
}
if {[llength $revision_moves] == 0} { error "ack_keep: the revision already reads $revision" }

# The router takes the changes of one incremental session: it keeps every wire of the design and routes only what
# the new connections lack, on the layers of the session's global routes, and trims what a removed pin leaves.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

foreach move $revision_moves { rewire {*}$move }

set spare spare_port_aoi21_1
rewire $spare A1 $acknowledge_n
rewire $spare A2 $reset
rewire $spare B $request_seen_n
rewire $spare Y acknowledge_next
rewire $flop D acknowledge_next

# Each touched net keeps to M2 and M3, or to the highest layer that its wire already reaches, so that what the
# change adds stays on the lowest layers. A range below the net's own wire would have the router route it anew.
set layer_ranges [dict create]
dict for {name net} $::touched {
  dict set layer_ranges $name M2-M[expr {max(3, [top_level $net])}]
  set_net_routing -layers M2-M3 [get_nets $name]
}
puts "ack_keep: [dict size $::touched] nets touched, layer ranges [lsort [dict values $layer_ranges]]"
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
if {[llength $changed]} { error "ack_keep: cells changed: [lrange $changed 0 9]" }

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
report_scenes $out/reports/finish_timing.rpt "metal ECO of release 1.4, routed, extracted"

# Every path through an input of the spare: the worst setup at SS and hold at FF, and its ends
set table [open $out/reports/ack_paths.tsv w]
puts $table [join {pin check scene start end arrival_ps slack_ps} "\t"]
foreach pin {A1 A2 B} {
  foreach {check scene delay} {setup ss max hold ff min} {
    with_output_to_variable text {
      report_checks -through [get_pins $spare/$pin] -scenes $scene -path_delay $delay -format full -digits 1
    }
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      error "ack_keep: no $check path through $spare/$pin"
    }
    puts $table [join [list $spare/$pin $check $scene $start $end $arrival $slack] "\t"]
  }
}
close $table
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/finish_electrical.rpt
