# SUPPLIES
source $::env(FLOW_DIR)/checks.tcl
check_supply_pins
