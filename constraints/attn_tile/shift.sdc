# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the test mode is held high by the top.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written without it, because the model would add its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port gets 40% of the shift period on its outside. As in the functional mode, the budgets count from the
# mean clock arrival at the registers and are set on the clock's edge, so that the feedthroughs' hold checks
# carry no derate of the tree.
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk [expr {[info exists ::timing_scene] ? $::timing_scene : ""}]]
set outside [list -clock clk]
set budget [expr {0.4 * 10000}]
set_input_delay {*}$outside -max [expr {$budget + $mean}] [all_inputs -no_clocks]
set_input_delay {*}$outside -min $mean [all_inputs -no_clocks]
set_output_delay {*}$outside -max [expr {$budget - $mean}] [all_outputs]
set_output_delay {*}$outside -min [expr {-$mean}] [all_outputs]
