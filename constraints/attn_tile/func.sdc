# CLOCK
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode: scan shifting is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test mode is held low by the top.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The operand bus and the result lanes are driven by the next tile's feedthrough repeater, of the BUFx8 to BUFx12
# class. BUFx8 is the strongest driver that sign-off accepts.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {bus_in_* res_in*}]
# Timing views are written without it, because the model would add its delay to every arc.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the tile's registers, 0 before the clock tree. They are set on the
# clock's edge and moved by that mean, not counted from a register's clock pin: a reference pin is taken late at
# the launch and early at the capture, so the 5% derates of the whole tree would fall on the feedthroughs, which
# pass no register of the tile. A session that times several scenes names the one being read in timing_scene.
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk [expr {[info exists ::timing_scene] ? $::timing_scene : ""}]]
set outside [list -clock clk]
set cycle [expr {888.9 - 27}]                 ;# period less setup uncertainty
set feedthrough 45

# West edge operand bus: the ingress or mid-array register (60 ps clock to output, 30 ps of wire)
# and up to seven tiles ahead of this one at 45 ps each.
set bus_arrival [expr {60 + 30 + 7 * $feedthrough}]
set_input_delay {*}$outside -max [expr {$bus_arrival + $mean}] [get_ports {bus_in_*}]
set_input_delay {*}$outside -min $mean [get_ports {bus_in_*}]

# East edge operand bus: 45 ps through the tile, the rest of the cycle outside.
# Port delays carry the feedthrough budget, because a maximum delay would make the inputs count as asynchronous.
set_output_delay {*}$outside -max [expr {$cycle - $bus_arrival - $feedthrough - $mean}] [get_ports {bus_out_*}]
set_output_delay {*}$outside -min [expr {-$mean}] [get_ports {bus_out_*}]

# East edge result lanes: the lane register of a tile further east (60 ps, 30 ps of wire) and up to six tiles between.
set lane_arrival [expr {60 + 30 + 6 * $feedthrough}]
set_input_delay {*}$outside -max [expr {$lane_arrival + $mean}] [get_ports {res_in[*]}]
set_input_delay {*}$outside -min $mean [get_ports {res_in[*]}]

# West edge result lanes: the passed lanes keep 45 ps through the tile; the tile's own lane (bits 47:0) leaves
# early for up to seven tiles to the west, 30 ps of wire and the setup of the deskew or mid-array register (30 ps).
set own_lane {}
set passed_lanes {}
for {set bit 0} {$bit < 768} {incr bit} {
  if {$bit < 48} { lappend own_lane "res_out\[$bit\]" } else { lappend passed_lanes "res_out\[$bit\]" }
}
set_output_delay {*}$outside -max [expr {7 * $feedthrough + 30 + 30 - $mean}] [get_ports $own_lane]
set_output_delay {*}$outside -max [expr {$cycle - $lane_arrival - $feedthrough - $mean}] [get_ports $passed_lanes]
set_output_delay {*}$outside -min [expr {-$mean}] [get_ports {res_out*}]

# South edge: stall, reset and block parameters from the stage registers of the top region or the mid-array
# stage, up to eight tile pitches away (60 ps clock to output, 365 ps of repeated wire at 45 ps a tile pitch).
set_input_delay {*}$outside -max [expr {425 + $mean}] [get_ports {reset stall margin* shift*}]
set_input_delay {*}$outside -min $mean [get_ports {reset stall margin* shift*}]

# Scan ports: the neighbouring tile's chain end or start, 40% of the period on each side.
set_input_delay {*}$outside -max [expr {0.4 * 888.9 + $mean}] [get_ports {scan_in*}]
set_input_delay {*}$outside -min $mean [get_ports {scan_in*}]
set_output_delay {*}$outside -max [expr {0.4 * 888.9 - $mean}] [get_ports {scan_out*}]
set_output_delay {*}$outside -min [expr {-$mean}] [get_ports {scan_out*}]
