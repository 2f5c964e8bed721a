# CONSTRAINTS
source $::env(FLOW_DIR)/checks.tcl
check_constraints

# SCAN FLOPS
source $::env(FLOW_DIR)/scan.tcl
swap_scan_flops
