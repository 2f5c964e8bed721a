yosys -import

set top $::env(UNIT_TOP)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# LIBRARIES AND RTL
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions {*}$::env(UNIT_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# As in the flow's own synthesis, with the module alone as the top.
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

splitnets
yosys rename -wire t:*DFF*

# MAPPING
source $::env(FLOW_DIR)/synth_map.tcl

# REPORTS
check -assert -mapped
tee -o $::env(OBJECTS_DIR)/stat.txt stat {*}$liberty_args
tee -q -o $::env(OBJECTS_DIR)/flops.txt select -list t:DFF*
write_verilog -noattr -nohex -nodec $::env(OBJECTS_DIR)/netlist.v
