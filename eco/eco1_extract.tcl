source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design eco1_5_route.odb eco1_5_route.sdc

# The extraction runs in a session of its own, as in the flow's ECO (the router crashed in run r03 when the
# extraction had run in its session).
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco1_5_route.spef
puts "ECO1 EXTRACT written"
