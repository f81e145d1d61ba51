# SCAN SHIFT SIMULATION
# poppy runs the netlists in four states with the kit's cell models and without their timing, so every flop
# starts unknown and a chain must shift known values through. It exits 1 on the testbench's $fatal.
SCAN_SIM_THREADS := 4

# testbench top, file list, folder of the chain table
SCAN_SIMULATE = poppy sim -nospecify --threads $(SCAN_SIM_THREADS) --top $(1) -f $(2) +incdir+$(3)
