source flow/$::env(LEVEL)/setup.tcl
read_db $build/place.odb
read_constraints $sdc

# CONSTRAINTS
check_setup -verbose

# PLACEMENT
check_placement -verbose

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS
