# Writes the spare cells of one level's database, with what drives each input and what each output reaches, the
# plan's mix and sites, the level's registers and, at the top, the revision ties, for checks/spares.py to judge.
# Reads SPARES_DB, SPARES_LEVEL, SPARES_PLAN and writes SPARES_DUMP.

source flow/lib/stage.tcl
source $::env(SPARES_PLAN)
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set level $::env(SPARES_LEVEL)
if {[$block getName] ne $level} { error "spares: $::env(SPARES_DB) holds [$block getName], not $level" }
set dump [open $::env(SPARES_DUMP) w]

proc record {args} {
  puts $::dump [join $args "\t"]
}

proc plain {name} {
  string map {\\ ""} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]] \
    [format %.3f [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc net_name {net} {
  if {$net eq "NULL"} { return - }
  plain [$net getName]
}

# Buffers and inverters of the design, which repair, the clock tree and hold fixing put on a net. A spare is never
# one, so a spare in a path ends the trace there.
proc repeater {inst} {
  if {[string match spare_* [plain [$inst getName]]]} { return 0 }
  regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# TRACES
# Back from a net to what drives it, through repeaters: none, undriven, deep, port NAME, or pin INST PIN MASTER,
# then the number of repeaters passed and the driving instance
proc trace_back {net} {
  for {set hops 0} {$hops < 256} {incr hops} {
    if {$net eq "NULL"} { return [list none - - - $hops NULL] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} { return [list port [plain [$bterm getName]] - - $hops NULL] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list undriven - - - $hops NULL] }
    set inst [$driver getInst]
    if {![repeater $inst]} {
      return [list pin [plain [$inst getName]] [[$driver getMTerm] getName] [[$inst getMaster] getName] $hops $inst]
    }
    set net [[signal_input $inst] getNet]
  }
  return [list deep - - - $hops NULL]
}

# The port at the root of a flop's clock, through repeaters and clock gates
proc clock_port {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [trace_back [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] eq "port"} { return [lindex $source 1] }
    set inst [lindex $source 5]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { return - }
  }
  return -
}

# Forward from a net to every load it reaches through repeaters, as port NAME or pin INST PIN MASTER
proc trace_forward {net {hops 0}} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  if {$hops > 256} { return [list [list deep - - - $hops]] }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { lappend loads [list port [plain [$bterm getName]] - - $hops] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      lappend loads {*}[trace_forward [[signal_output $inst] getNet] [expr {$hops + 1}]]
    } else {
      lappend loads [list pin [plain [$inst getName]] [[$iterm getMTerm] getName] [[$inst getMaster] getName] $hops]
    }
  }
  return $loads
}

# PLAN
foreach {kind cell count} $::spare_mix { record plan mix $kind $cell $count }
record plan tie_low $::spare_tie_low
record plan tie_high $::spare_tie_high
record plan tie_loads $::spare_tie_loads
record plan reach $::spare_reach
record plan spread $::spare_spread
foreach site [spare_sites $level] {
  lassign $site name x y share
  record site $name [format %.3f $x] [format %.3f $y] $share
}

# Input pins of every cell of the kit, for the number of tied inputs that a mix needs
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { lappend inputs [$mterm getName] }
    }
    record master [$master getName] [expr {[llength $inputs] ? [join $inputs ,] : "-"}]
  }
}

# SPARES
set spares 0
set registers 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match spare_* $name]} {
    incr spares
    record spare $name [$master getName] {*}[centre $inst] [$inst getPlacementStatus] [$inst isDoNotTouch]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        record supply $name $pin [net_name $net]
      } elseif {[$iterm isOutputSignal]} {
        set loads [trace_forward $net]
        record output $name $pin [net_name $net] [llength $loads]
        foreach load $loads { record load $name $pin {*}$load }
      } else {
        set source [trace_back $net]
        # The clock port of a flop that drives a scan input, to hold the chain to one clock
        set root -
        set driver [lindex $source 5]
        if {$driver ne "NULL" && [$driver findITerm CLK] ne "NULL"} { set root [clock_port $driver] }
        record input $name $pin [net_name $net] {*}[lrange $source 0 4] $root
      }
    }
    continue
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    incr registers
    record register $name [$master getName] {*}[centre $inst]
  }
}

# REVISION TIES
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^u_csr_core\.u_revision\.g_bit\[([0-9]+)\]\.u_(high|low)$} $name -> bit value]} continue
  set output [signal_output $inst]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  set loads {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      lappend loads [list pin [plain [$cell getName]] [[$iterm getMTerm] getName] {*}[centre $cell]]
    }
    foreach bterm [$net getBTerms] { lappend loads [list port [plain [$bterm getName]] - - -] }
  }
  record revision $bit $value $name [[$inst getMaster] getName] {*}[centre $inst] [$inst getPlacementStatus] \
    [$inst isDoNotTouch] [net_name $net] [llength $loads]
  foreach load $loads { record revision_load $bit $value {*}$load }
}

record end $level $spares $registers
close $dump
puts "spares: $level, $spares spares and $registers registers written to $::env(SPARES_DUMP)"
