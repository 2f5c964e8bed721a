# CONSTRAINTS
source $::env(FLOW_DIR)/checks.tcl
check_constraints

# SUPPLIES
# Buffers that placement added join the supply nets here.
global_connect
check_supply_pins
check_supply_grid
