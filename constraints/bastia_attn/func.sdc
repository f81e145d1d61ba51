# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode: scan shifting is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test_mode is 0 at the pin.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views are written without it, because the model would add its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
}
set_load 5 [all_outputs]

# REGISTER PORT CROSSING
# The two clocks are asynchronous and meet only in the register port's handshake, whose levels pass two-flop
# synchronizers and qualify the holding registers. Each direction is bounded to one core period, and hold between
# the clocks has no meaning.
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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

# Operand and result streams
set_input_delay {*}$core -max 355 [get_ports {op_valid op_data* res_ready}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data* res_ready}]
set_output_delay {*}$core -max 355 [get_ports {op_ready op_seg* res_valid res_data* res_last res_final}]
set_output_delay {*}$core -min 0 [get_ports {op_ready op_seg* res_valid res_data* res_last res_final}]

# Register port
set_input_delay {*}$register_port -max 2200 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$register_port -max 2200 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {csr_ack csr_rdata*}]

# Scan ports
# Both get the tile's scan budget of 40% of the period, and chain 20 belongs to the register clock. The chain
# returns cross the die in the south channel and carry no data in this mode, which the interface leaves undefined,
# so their ends are timed in shift mode alone.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max [expr {0.4 * 888.9}] [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max [expr {0.4 * 888.9}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_port -max 1600 [get_ports {scan_in[20]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$register_port -max 1600 [get_ports {scan_out[20]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[20]}]
set_false_path -to [get_ports {scan_out*}]
