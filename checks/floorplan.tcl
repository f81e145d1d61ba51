read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
# The libraries only tell the flops; their timing notes are of no use here
suppress_message STA 1212
foreach lib $::env(KIT_SLOW_LIBS) { read_liberty $lib }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set design [$block getName]
set flow [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow/$design"}]
set die [$block getDieArea]
set failures 0

# REPORTING
# A check's body returns {passed detail}. An error inside it, such as a setting that can't be read, fails it.
proc check {name body} {
  global failures
  if {[catch {uplevel 1 $body} result]} {
    set result [list 0 "could not run: $result"]
  }
  lassign $result passed detail
  if {$passed} {
    puts [format "pass  %-34s %s" $name $detail]
  } else {
    puts [format "FAIL  %-34s %s" $name $detail]
    incr failures
  }
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

# Text of the flow's scripts, and the first value that a pattern captures in it
proc flow_text {} {
  global flow
  set scripts [lsort [glob -nocomplain $flow/*.tcl]]
  if {![llength $scripts]} { error "no scripts in $flow" }
  set text ""
  foreach script $scripts {
    set channel [open $script]
    append text [read $channel] "\n"
    close $channel
  }
  return $text
}

proc flow_setting {pattern} {
  if {![regexp -line $pattern [flow_text] -> value]} { error "no setting matches '$pattern' in the flow" }
  return $value
}

# Edge, layer and centre (um) of a port's pin
proc pin {bterm} {
  global die
  set pins [$bterm getBPins]
  if {![llength $pins]} { error "[$bterm getName] has no pin" }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  list $edge $layer [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_ports {} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }
}

# Ports away from the edge that their name calls for. rules is a list of patterns and edges, the first match
# counts, and a port that matches none is a fault too.
proc side_faults {rules {west_end ""}} {
  set faults {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} { set wanted $edge; break }
    }
    lassign [pin $bterm] edge layer x y
    if {$wanted eq ""} {
      lappend faults "$name has no side"
    } elseif {$edge ne $wanted} {
      lappend faults "$name on $edge, not $wanted"
    } elseif {$west_end ne "" && $edge in {north south} && $x > $west_end} {
      lappend faults "$name at x $x um, east of the top logic region"
    }
  }
  return $faults
}

proc summary {faults} {
  if {![llength $faults]} { return "" }
  return "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}], such as [lindex $faults 0]"
}

# Routing layers of a set_routing_layers option of the flow, as their lowest and highest
proc routing_range {option} {
  set range [flow_setting "set_routing_layers .*-$option (M\[0-9\]+-M\[0-9\]+)"]
  split $range -
}

# TILE
# Floorplan and scan targets of attn_tile, against the placed DEF and the flow's settings
proc check_tile {} {
  global block die flow

  # The floorplan stage reports the cell area, size and utilization that it derived
  set report build/attn_tile/reports/floorplan.rpt
  set summary ""
  check "floorplan report" {
    set channel [open $report]
    set summary [read $channel]
    close $channel
    list 1 $report
  }

  check "utilization setting" {
    set utilization [flow_setting {^\s*set utilization ([0-9.]+)}]
    list [expr {abs($utilization - 0.58) <= 0.01}] [format "%.1f%% in %s, target 58%%" [expr {100 * $utilization}] $flow]
  }
  check "starting utilization" {
    if {![regexp {utilization ([0-9.]+)%} $summary -> utilization]} { error "no utilization in $report" }
    list [expr {abs($utilization - 58.0) <= 1.0}] "$utilization% at the floorplan, target 58%"
  }

  set width [microns [$die dx]]
  set height [microns [$die dy]]
  check "die size" {
    if {![regexp {(?:tile|die) ([0-9.]+) x ([0-9.]+) um} $summary -> derived_width derived_height]} {
      error "no tile size in $report"
    }
    set passed [expr {abs($width - $derived_width) < 0.001 && abs($height - $derived_height) < 0.001}]
    list $passed [format "%.3f x %.3f um, the floorplan derived %s x %s um" $width $height $derived_width $derived_height]
  }

  # The width follows the cells: the core rows hold them at the set utilization, and the die, with a margin of
  # the core's offset on each side, steps by 0.432 um (8 sites, a whole number of M5 tracks).
  check "die width for the cells" {
    if {![regexp {cells ([0-9.]+) um2 with scan} $summary -> cells]} { error "no cell area in $report" }
    set utilization [flow_setting {^\s*set utilization ([0-9.]+)}]
    set rows [$block getRows]
    if {![llength $rows]} { error "no rows" }
    set site [[[lindex $rows 0] getSite] getWidth]
    set core_height [expr {[llength $rows] * [[[lindex $rows 0] getSite] getHeight]}]
    set margin [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
    set expected {}
    # The report rounds the area to 0.1 um2, so both ends of that rounding are taken.
    foreach area [list [expr {$cells - 0.05}] [expr {$cells + 0.05}]] {
      set sites [expr {ceil($area / $utilization / [microns $core_height] / [microns $site])}]
      set core_width [expr {$sites * [microns $site]}]
      lappend expected [format %.3f [expr {ceil(($core_width + 2 * [microns $margin]) / 0.432 - 1e-9) * 0.432}]]
    }
    set expected [lsort -unique $expected]
    list [expr {[format %.3f $width] in $expected}] \
      "$width um, [join $expected { or }] um for $cells um2 of cells in [llength $rows] rows"
  }

  set rules {
    bus_in_* west res_out* west scan_in* west
    bus_out_* east res_in* east scan_out* east
    clk south reset south stall south margin* south shift* south scan_en south test_mode south
  }
  check "pin sides" {
    set faults [side_faults $rules]
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [summary $faults] : "[llength [signal_ports]] signal pins"}]
  }

  check "pin pairs at one height" {
    set faults {}
    set pairs 0
    foreach bterm [signal_ports] {
      set name [$bterm getName]
      if {![regexp {^(bus_in_|res_out|scan_in)(.*)$} $name -> prefix rest]} continue
      set partner [dict get {bus_in_ bus_out_ res_out res_in scan_in scan_out} $prefix]$rest
      set other [$block findBTerm $partner]
      if {$other eq "NULL"} { lappend faults "$name has no $partner"; continue }
      set west [lindex [pin $bterm] 3]
      set east [lindex [pin $other] 3]
      if {abs($west - $east) > 0.0005} { lappend faults "$name at $west um, $partner at $east um" }
      incr pairs
    }
    list [expr {![llength $faults] && $pairs}] [expr {[llength $faults] ? [summary $faults] : "$pairs pairs"}]
  }

  # Layers that the flow gives each edge, and the targets: M4 and M6 across the abutted edges, M5 and M7 south
  set targets {west {M4 M6} east {M4 M6} south {M5 M7}}
  check "pin layer settings" {
    set layers [dict create]
    foreach {-> edge list} [regexp -all -inline {spread_pins \S+ (west|east|south|north) \{([^\}]*)\}} [flow_text]] {
      dict set layers $edge [lsort -unique [concat [expr {[dict exists $layers $edge] ? [dict get $layers $edge] : {}}] $list]]
    }
    set faults {}
    foreach edge {west east south} {
      if {![dict exists $layers $edge]} { lappend faults "no pins placed on the $edge edge"; continue }
      foreach layer [lsort -unique [dict get $layers $edge]] {
        if {$layer ni [dict get $targets $edge]} { lappend faults "$edge pins on $layer" }
      }
    }
    set pin_layers $layers
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [summary $faults] : $layers}]
  }
  check "pin layers" {
    set faults {}
    foreach bterm [signal_ports] {
      lassign [pin $bterm] edge layer
      if {![dict exists $pin_layers $edge] || $layer ni [dict get $pin_layers $edge]} {
        lappend faults "[$bterm getName] on $layer at the $edge edge"
      }
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [summary $faults] : "every pin on its edge's layers"}]
  }
  check "signal pins up to M6" {
    set faults {}
    foreach bterm [signal_ports] {
      set layer [lindex [pin $bterm] 1]
      if {[level $layer] > [level M6]} { lappend faults "[$bterm getName] on $layer" }
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [summary $faults] : "none above M6"}]
  }
  check "supply pins on M6" {
    set layers {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
    }
    set layers [lsort -unique $layers]
    list [expr {$layers eq "M6"}] "layers [expr {[llength $layers] ? $layers : {none}}]"
  }
  check "routing layers" {
    set faults {}
    foreach option {signal clock} {
      lassign [routing_range $option] low high
      if {[level $low] < [level M1] || $high ne "M6"} { lappend faults "$option on $low to $high" }
      lappend ranges "$option $low-$high"
    }
    list [expr {![llength $faults]}] "[join $ranges {, }], target M1 to M6"
  }

  check_chains 16
}

# SCAN CHAINS
# Buffers and inverters pass a chain or a clock on, and are known by their ASAP7 names
proc passes {inst} {
  regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Scan inputs and output ports that a net reaches, through buffers and inverters
proc chain_loads {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[passes $inst]} {
      lappend loads {*}[chain_loads [output_net $inst]]
    }
  }
  return $loads
}

# The port whose clock reaches a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return "(none)"
}

proc check_chains {count} {
  global block
  set flops [dict create]
  foreach register [all_registers -edge_triggered] {
    dict set flops [[sta::sta_to_db_inst $register] getName] 1
  }
  set chained [dict create]

  for {set chain 0} {$chain < $count} {incr chain} {
    check "scan chain $chain" {
      set input [$block findBTerm "scan_in\[$chain\]"]
      if {$input eq "NULL"} { error "no port scan_in\[$chain\]" }
      set net [$input getNet]
      set length 0
      set clocks {}
      set end ""
      while {1} {
        set loads [chain_loads $net]
        set next [lmap load $loads { if {[lindex $load 0] ne "flop"} continue; lindex $load 1 }]
        if {[llength $next] > 1} { error "branches to [llength $next] scan inputs after $length flops" }
        if {![llength $next]} {
          set end [lmap load $loads { lindex $load 1 }]
          break
        }
        set flop [lindex $next 0]
        if {[dict exists $chained [$flop getName]]} { error "[$flop getName] is on two chains or twice on one" }
        dict set chained [$flop getName] $chain
        lappend clocks [clock_root $flop]
        incr length
        set net [output_net $flop]
      }
      set clocks [lsort -unique $clocks]
      set passed [expr {[llength $end] == 1 && [lindex $end 0] eq "scan_out\[$chain\]" && [llength $clocks] == 1 && $length}]
      list $passed "scan_in\[$chain\] to [expr {[llength $end] ? [join $end] : {no port}}], $length flops, clock [join $clocks {, }]"
    }
  }

  check "scan chain cover" {
    set missing [lmap name [dict keys $flops] { if {[dict exists $chained $name]} continue; set name }]
    set unknown [lmap name [dict keys $chained] { if {[dict exists $flops $name]} continue; set name }]
    set passed [expr {![llength $missing] && ![llength $unknown] && [dict size $flops]}]
    set detail "[dict size $chained] of [dict size $flops] flops on the chains"
    if {[llength $missing]} { append detail ", [llength $missing] off them, such as [lindex $missing 0]" }
    if {[llength $unknown]} { append detail ", [llength $unknown] chained cells are no flops" }
    list $passed $detail
  }
}

# TOP
# Floorplan targets of bastia_attn, against its placed DEF and the flow's settings
proc check_top {} {
  global block die

  set tiles [lsort -integer -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    list $inst [[$inst getBBox] xMin]
  }]]
  check "tiles" {
    list [expr {[llength $tiles] == 16}] "[llength $tiles] macros, 16 planned"
  }
  check "tile orientation" {
    set turned [lmap tile $tiles {
      set inst [lindex $tile 0]
      if {[$inst getOrient] eq "R0"} continue
      string cat [$inst getName] " " [$inst getOrient]
    }]
    list [expr {![llength $turned]}] [expr {[llength $turned] ? [summary $turned] : "every tile R0"}]
  }
  check "channels between tiles" {
    set widest 0
    set faults {}
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
      set gap [microns [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0 || $gap > 10.0} {
        lappend faults [format "%.3f um east of %s" $gap [[lindex $west 0] getName]]
      }
    }
    list [expr {![llength $faults] && [llength $tiles] > 1}] \
      [format "widest %.3f um, limit 10 um%s" $widest [expr {[llength $faults] ? ", [summary $faults]" : ""}]]
  }

  # The top logic region ends where the first tile starts
  set west_end [expr {[llength $tiles] ? [microns [lindex $tiles 0 1]] : 0}]
  set rules {
    op_* north res_* south csr_* west clk west cfg_clk west rst_n west cfg_rst_n west
    scan_en west test_mode west scan_in* west scan_out* west
  }
  check "pin sides" {
    set faults [side_faults $rules $west_end]
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [summary $faults] : "[llength [signal_ports]] signal pins"}]
  }

  check "outline" {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    list [expr {abs($ratio - 6.0) <= 0.3}] [format "%.3f x %.3f um, %.2f to 1, target about 6 to 1" \
      [microns [$die dx]] [microns [$die dy]] $ratio]
  }
  check "signal pins up to M7" {
    set faults {}
    foreach bterm [signal_ports] {
      set layer [lindex [pin $bterm] 1]
      if {[level $layer] > [level M7]} { lappend faults "[$bterm getName] on $layer" }
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [summary $faults] : "none above M7"}]
  }
  check "routing layers" {
    set faults {}
    foreach option {signal clock} {
      lassign [routing_range $option] low high
      if {[level $low] < [level M1] || $high ne "M7"} { lappend faults "$option on $low to $high" }
      lappend ranges "$option $low-$high"
    }
    list [expr {![llength $faults]}] "[join $ranges {, }], target up to M7"
  }
}

# RUN
puts "checks of $design in $::env(LAYOUT_DEF), settings from $flow"
switch $design {
  attn_tile { check_tile }
  bastia_attn { check_top }
  default {
    puts "FAIL  no floorplan targets for $design"
    incr failures
  }
}
if {$failures} {
  puts "floorplan: $failures checks failed"
  exit 1
}
puts "floorplan: every check passed"
