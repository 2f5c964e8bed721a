source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc

# The ECO reads these parasitics in a session of its own: the router crashed in run r03 when the
# extraction had run in the same session.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
