# SETTINGS
proc fail {message} {
  puts "check-views: netlist: FAIL, $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} { fail "$path does not exist" }
  return $path
}

source checks/views_budgets.tcl

set views $::env(VIEWS_IN)
set out $::env(VIEWS_OUT)

# DELIVERED NETLIST
# The hand-off constraints count each budget from the clock at a reference pin inside the delivered netlist, and
# the Liberty counts from the macro's clock pin, so the wrapper needs that pin's arrival. It is read here from the
# netlist with its parasitics and constraints, whose port delays are left out: the netlist is then timed with the
# wrapper's own budgets, so that the two differ only by the Liberty. The tiles stay empty boxes, so only the top's
# own paths are timed.
define_corners ss ff
foreach corner {ss ff} {
  set libraries $::env(VIEWS_KIT_LIBS_[string toupper $corner])
  if {![llength $libraries]} { fail "no Liberty files of the kit at [string toupper $corner]" }
  foreach lib $libraries { read_liberty -corner $corner [need_file $lib] }
}
read_verilog [need_file $views/bastia_attn.v]
if {![link_design bastia_attn]} { fail "the delivered netlist does not link" }
foreach corner {ss ff} { read_spef -corner $corner [need_file $views/bastia_attn.spef] }
set channel [open [need_file $views/bastia_attn_func.sdc]]
set constraints [split [read $channel] \n]
close $channel
set channel [open $out/netlist.sdc w]
foreach line $constraints {
  if {![regexp {^set_(input|output)_delay } $line]} { puts $channel $line }
}
close $channel
read_sdc $out/netlist.sdc

# REFERENCE ARRIVALS
# Early and late, of the rising edge
set channel [open [need_file $out/clocks.tsv]]
set clocks [split [string trim [read $channel]] \n]
close $channel
set table [open $out/reference.tsv w]
foreach line $clocks {
  lassign [split $line \t] clock period setup hold reference
  set pin [get_pins -quiet $reference]
  if {![llength $pin]} { fail "reference pin $reference of $clock is not in the delivered netlist" }
  foreach corner {ss ff} {
    sta::with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      fail "no arrival of $clock at $reference at [string toupper $corner]: [string trim $text]"
    }
    puts $table "$clock\t$corner\t$early\t$late"
    puts "check-views: netlist: $clock at $reference, [string toupper $corner]: early $early ps, late $late ps"
  }
}
close $table

# PORT SLACKS
set timed [apply_budgets $out/ports.tsv $out/reference.tsv]
write_port_slacks $timed $out/netlist_slacks.tsv
puts "check-views: netlist: timed [expr {[llength $timed] / 2}] ports at SS and FF ($out/netlist_slacks.tsv)"
