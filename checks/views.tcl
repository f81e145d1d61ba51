# SETTINGS
proc fail {message} {
  puts "check-views: wrapper: FAIL, $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} { fail "$path does not exist" }
  return $path
}

source checks/views_budgets.tcl

set views $::env(VIEWS_IN)
set out $::env(VIEWS_OUT)

# VIEWS
# One instance of the macro from its LEF and Liberty, with the kit's cells only for the drivers at its ports
read_lef [need_file $::env(KIT_TECH_LEF)]
foreach lef $::env(KIT_CELL_LEFS) { read_lef [need_file $lef] }
read_lef [need_file $views/bastia_attn.lef]
define_corners ss ff
foreach corner {ss ff} {
  set libraries $::env(VIEWS_KIT_LIBS_[string toupper $corner])
  if {![llength $libraries]} { fail "no Liberty files of the kit at [string toupper $corner]" }
  foreach lib $libraries { read_liberty -corner $corner [need_file $lib] }
  read_liberty -corner $corner [need_file $views/bastia_attn_$corner.lib]
}
read_verilog [need_file $out/wrapper.v]
if {[catch { link_design bastia_attn_wrapper } message]} { fail "the wrapper does not link: $message" }
set macro [get_cells -quiet u_bastia_attn]
if {![llength $macro] || [get_property $macro ref_name] ne "bastia_attn"} { fail "the wrapper holds no bastia_attn" }

# CLOCKS
# The Liberty counts from the macro's clock pins and leaves their driver to the integrating level.
foreach row [read_rows $out/clocks.tsv] {
  lassign $row clock period setup hold reference
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold $hold [get_clocks $clock]
}
set_propagated_clock [all_clocks]

# ON-CHIP VARIATION
# As for any cell, the notes' derates scale the macro's delay arcs, which the Liberty gives without them. Its setup
# and hold arcs already hold the derates of the paths inside, and a derate of cell delays leaves them as they are.
foreach row [read_rows $out/derates.tsv] {
  lassign $row kind early late
  set_timing_derate -early -${kind}_delay $early
  set_timing_derate -late -${kind}_delay $late
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS
set timed [apply_budgets $out/ports.tsv $out/reference.tsv]
write_port_slacks $timed $out/slacks.tsv
foreach {check corner delay} {setup ss max hold ff min} {
  report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format end -digits 1 > $out/$check.rpt
  report_checks -path_delay $delay -scenes $corner -fields {slew cap} -digits 1 >> $out/$check.rpt
}
puts "check-views: wrapper: timed [expr {[llength $timed] / 2}] ports at SS and FF ($out/slacks.tsv)"
