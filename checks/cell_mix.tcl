# Cell mix of one placed or routed level: the share of SLVT cells and the share of flops behind a clock gate.
# Reads CELL_MIX_DEF (and MACRO_LEFS for a level with macros) and writes one line of figures to CELL_MIX_OUT.

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
}
read_def $::env(CELL_MIX_DEF)
set block [ord::get_db_block]

# CELL CLASSES
# Taps, fill and decap carry no logic and are not counted as cells.
proc physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]
}

proc is_gate {master} {
  regexp {^ICG} [$master getName]
}

proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} [$master getName]
}

# CLOCK TRACE
# A flop is gated when its clock pin is reached from a clock gate's output, through buffers and inverters only.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    set master [[$driver getInst] getMaster]
    if {[is_gate $master]} {
      return gate
    }
    if {![is_repeater $master]} {
      return logic
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return deep
}

set cells 0
set slvt 0
set macros 0
set flops 0
set gated 0
set sources [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[is_flop $master]} {
    incr flops
    set clock_pin NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock_pin $iterm
        break
      }
    }
    if {$clock_pin eq "NULL"} {
      set source none
    } else {
      set source [clock_source $clock_pin]
    }
    dict incr sources $source
    if {$source eq "gate"} {
      incr gated
    }
  }
}

if {$cells == 0 || $flops == 0} {
  puts "cell_mix: FAIL, no cells or no flops in $::env(CELL_MIX_DEF)"
  exit 1
}
set channel [open $::env(CELL_MIX_OUT) w]
puts $channel "design [$block getName] cells $cells slvt $slvt flops $flops gated $gated macros $macros"
close $channel
puts [format "cell_mix: %s, %d cells, %d SLVT (%.1f%%), %d flops, %d behind a clock gate (%.1f%%), clock sources %s" \
  [$block getName] $cells $slvt [expr {100.0 * $slvt / $cells}] $flops $gated [expr {100.0 * $gated / $flops}] $sources]
