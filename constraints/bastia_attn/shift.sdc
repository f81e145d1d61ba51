# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode is 1 at the pin.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written without it, because the model would add its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
}
set_load 5 [all_outputs]

# REGISTER PORT CROSSING
# The clocks stay asynchronous in shift, and no chain crosses between them. The handshake paths keep the
# functional bound of one core period, and hold between the clocks has no meaning.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# RESETS
# rst_n and cfg_rst_n assert asynchronously at their reset synchronizers, so they are bounded to one core period
# and have no hold check.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# PORT BUDGETS
# Every port gets 40% of the shift period on its outside, on the clock of its domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]
set budget [expr {0.4 * 10000}]

set core_in {op_valid op_data* res_ready}
set core_out {op_ready op_seg* res_valid res_data* res_last res_final}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_in "scan_in\[$chain\]"
  lappend core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max $budget [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]

set register_in {csr_req csr_write csr_addr* csr_wdata* scan_in[20]}
set register_out {csr_ack csr_rdata* scan_out[20]}
set_input_delay {*}$register_port -max $budget [get_ports $register_in]
set_input_delay {*}$register_port -min 0 [get_ports $register_in]
set_output_delay {*}$register_port -max $budget [get_ports $register_out]
set_output_delay {*}$register_port -min 0 [get_ports $register_out]
