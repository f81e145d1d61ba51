array set option {resets {} keep {} macros {} macro_libs {}}
array set option $argv
set out $option(out)
file mkdir $out/reports

# LIBRARIES
set_thread_count $option(threads)
read_liberty {*}$::env(KIT_SLOW_LIBS)
foreach lib $option(macro_libs) { read_liberty $lib }
set_dont_use $::env(KIT_DONT_USE)
# Feedthroughs stay wires, because the layout gives each one its repeater
set_port_buffer -none

# SOURCES
read_rtl -top $option(top) -ignore_assertions {*}$option(files)
foreach module $option(macros) { read_rtl -blackbox $module }
if {[llength $option(keep)]} {
  set_keep_hierarchy {*}$option(keep)
}
if {[llength $option(resets)]} {
  set_reset_inputs $option(resets)
}

# REGISTERS
# Every register of the RTL keeps its flop, also constant or equal ones, so that the layout can be proved
# register by register against the RTL; stored values keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $option(sdc)

# CLOCK GATES
# The gate inside each attn_clock_gate stays as written, also where it is always open.
set gates [get_cells -hierarchical *u_icg]
if {![llength $gates]} { error "no attn_clock_gate found in $option(top)" }
set_dont_touch $gates

# REVISION TIES
# Both ties of each revision bit stay, the unread one too, so that metal alone can change the bit.
set ties [get_cells -hierarchical {*u_revision*u_high *u_revision*u_low}]
if {[llength $ties]} {
  set_dont_touch $ties
}

# BUILD
synthesize
report_results > $out/reports/synth_results.rpt
report_cell_usage > $out/reports/synth_cells.rpt
report_checks -path_count 20 > $out/reports/synth_checks.rpt
report_estimate > $out/reports/synth_estimate.rpt
if {[llength $option(keep)]} {
  write_netlist -flat -paths $out/synth.v
} else {
  write_netlist $out/synth.v
}
