# DESIGN
export DESIGN_NAME = shrx
export PLATFORM = asap7
export FLOW_DIR = $(CURDIR)/flow
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export SHRX_FLOW_SDC = $(SDC_FILE)

export MACRO_NAME = fakeregfile_128x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(MACRO_NAME).lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# M8 and M9 carry the supply mesh, so they need a resistance for grid analysis.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# FLOORPLAN
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/area.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/post_detail_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE AND ROUTING
# These settings are read from the clock tree on, so they are kept apart from the stages before it.
include $(FLOW_DIR)/back_end.mk

# REPORTS
# The controllers gate and select the clocks ahead of the port registers, where report_checks -from on the
# clock ports does not end.
export SKIP_REPORT_METRICS = 1
