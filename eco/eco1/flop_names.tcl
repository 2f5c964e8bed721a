yosys -import

# The flow's generic synthesis of the whole block, up to the naming of its flops. Mapping and ABC
# keep these names, so they are the register names of the netlist.
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_slang -D SYNTHESIS --top shrx --keep-hierarchy --compat=vcs --ignore-assertions \
  --blackboxed-module $::env(MACRO_NAME) {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top shrx

set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top shrx -flatten -run :fine {*}$synth_args
synth -top shrx -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

splitnets
yosys rename -wire t:*DFF*
tee -q -o $::env(OBJECTS_DIR)/flops.txt select -list t:*DFF*
