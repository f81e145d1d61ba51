# POWER ACTIVITY SIMULATION
# The bench runs as RTL through poppy's Verilator interface, which takes Verilator's options. The tile netlist
# then runs in poppy's four-state simulator with the kit's cell models and without their timing. The kit's
# flops keep their state on QN, so -initreg 1 starts every register of the netlist at 0, as the RTL starts.
POWER_THREADS := 3
POWER_RTL_SIMULATOR = poppy verilate --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(POWER_THREADS)
POWER_NETLIST_SIMULATOR = poppy sim -nospecify -initreg 1 --threads $(POWER_THREADS)

# MACRO POWER
# The bench runs in poppy's four-state simulator on both the RTL and the routed netlists of both levels, so both
# runs take the same course. The three netlist runs go side by side on 2 threads each, and laypnr reads the
# whole macro once for all three windows.
POWER_MACRO_SIM_THREADS := 2
POWER_MACRO_THREADS := 6
POWER_MACRO_RTL_SIMULATOR = poppy sim --threads $(POWER_MACRO_SIM_THREADS)
POWER_MACRO_NETLIST_SIMULATOR = poppy sim -nospecify -initreg 1 --threads $(POWER_MACRO_SIM_THREADS)
POWER_MACRO_ANALYSIS = laypnr -exit -no_init -no_splash -threads $(POWER_MACRO_THREADS)

# The dump holds the tiles' nets without their cell pins, and laypnr's read_vcd -nets gives each pin its net's
# activity where the pin has none of its own.
POWER_MACRO_READ_ACTIVITY := read_vcd -nets
