# SCAN CHAINS
source $::env(FLOW_DIR)/scan.tcl
stitch_scan_chains
