FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
# The sources come from a design description, release 1.0's by default. make signoff gives the patched
# copy's (FLOW_DESIGN=build/eco1/design.json), whose files lie under build/eco1.
FLOW_DESIGN ?= design.json
ifeq ($(origin FLOW_RTL), undefined)
FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_DESIGN)'))['files']))" 2>/dev/null)
endif
FLOW_CORES = 8

# The platform's own config overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no
# scan twin, and the HB delay cells are kept for hold repair.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* HB*

FLOW_WORK = $(abspath $(FLOW_BUILD))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/shrx/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/shrx/base
# Relative, so that a stamp, which hashes the path of the stamp before it, is the same in every checkout.
FLOW_STAMPS = $(FLOW_BUILD)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# STAGE INPUTS
# Each stage lists only what it reads itself, and the stamp of the stage before it. The settings of the
# ORFS command line count as an input of synthesis.
# The tools' own versions count too, so that another OpenROAD or Yosys rebuilds from synthesis on.
FLOW_TOOLS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null | head -1)
FLOW_SETTINGS = cores=$(FLOW_CORES) dont_use=$(FLOW_DONT_USE) rtl=$(FLOW_RTL) tools=$(FLOW_TOOLS)
SYNTH_INPUTS = $(FLOW_RTL) flow/config.mk flow/synth.tcl flow/synth_map.tcl flow/parasitics.tcl \
	$(sort $(wildcard flow/constraints/*.sdc))
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.sha flow/floorplan.mk flow/floorplan.py flow/pdn.tcl flow/scan.tcl \
	flow/checks.tcl flow/hooks/pre_floorplan.tcl flow/hooks/post_floorplan.tcl flow/hooks/post_pdn.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sha flow/place.mk flow/scan.tcl flow/checks.tcl \
	flow/hooks/post_global_place.tcl flow/hooks/post_detail_place.tcl
CTS_INPUTS = $(FLOW_STAMPS)/place.sha flow/back_end.mk $(wildcard flow/hooks/*cts*.tcl flow/hooks/clock_*.tcl) \
	flow/hooks/port_buffers.tcl flow/hooks/late_leaves.tcl flow/shift_hold.tcl flow/port_hold.tcl \
	$(sort $(wildcard flow/constraints/*.sdc))
ROUTE_INPUTS = $(FLOW_STAMPS)/cts.sha flow/route.mk $(wildcard flow/hooks/*route*.tcl)
ECO_INPUTS = $(FLOW_STAMPS)/route.sha flow/eco_extract.tcl flow/eco.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/port_hold.tcl flow/port_nets.tcl
BALANCE_INPUTS = $(FLOW_STAMPS)/eco.sha flow/eco_skew.tcl
FINAL_INPUTS = $(FLOW_STAMPS)/balance.sha

# A stamp holds the hash of its stage's inputs and is rewritten only when that hash changes, so a stage
# reruns on a change of content and never on a date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place cts grt route eco final gds check-floorplan keep-run FORCE

$(FLOW_STAMPS)/synth.sha: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha FORCE
	$(call write_stamp,$(PLACE_INPUTS))

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha FORCE
	$(call write_stamp,$(CTS_INPUTS))

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/cts.sha FORCE
	$(call write_stamp,$(ROUTE_INPUTS))

$(FLOW_STAMPS)/eco.sha: $(FLOW_STAMPS)/route.sha FORCE
	$(call write_stamp,$(ECO_INPUTS))

$(FLOW_STAMPS)/balance.sha: $(FLOW_STAMPS)/eco.sha FORCE
	$(call write_stamp,$(BALANCE_INPUTS))

$(FLOW_STAMPS)/final.sha: $(FLOW_STAMPS)/balance.sha FORCE
	$(call write_stamp,$(FINAL_INPUTS))

# SYNTHESIS
synth: $(FLOW_RESULTS)/1_synth.odb

# OpenSTA only warns when an SDC query matches nothing, so its log is searched for that warning.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	test -n "$(FLOW_RTL)"
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) do-yosys do-1_synth
	! grep -E "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(FLOW_LOGS)/1_synth.log

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_RESULTS)/1_synth.odb
	rm -f $(FLOW_RESULTS)/2_*
	openroad -python -exit flow/floorplan.py --odb $(FLOW_RESULTS)/1_synth.odb --out $(FLOW_WORK)/floorplan \
		> $(FLOW_LOGS)/2_0_floorplan_py.log 2>&1 || (cat $(FLOW_LOGS)/2_0_floorplan_py.log; exit 1)
	$(ORFS) do-floorplan

# PLACEMENT
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha | $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) do-place

# CLOCK TREE
cts: $(FLOW_RESULTS)/4_cts.odb

# The shift hold pass reads the tree's database in a session of its own, with the shift constraints alone.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha | $(FLOW_RESULTS)/3_place.odb
	rm -f $(FLOW_RESULTS)/4_*
	$(ORFS) do-cts
	mv $@ $(FLOW_RESULTS)/4_cts_func.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
		SHIFT_HOLD_INPUT=4_cts_func.odb SHIFT_HOLD_OUTPUT=4_cts.odb
	grep -q "^SHIFT HOLD written" $(FLOW_LOGS)/4_2_shift_hold.log
	! grep -E "^\[ERROR" $(FLOW_LOGS)/4_2_shift_hold.log

# ROUTING
# Global routing is a stage of its own, so that congestion and timing are judged before detailed routing.
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.sha | $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_*
	$(ORFS) do-5_1_grt

route: $(FLOW_RESULTS)/5_3_fillcell.odb

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.sha | $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_*
	$(ORFS) do-5_2_route do-5_3_fillcell

# ECO ON THE ROUTED DATABASE
# Timing repair against the routed database's own extraction, which is written in a session of its own,
# and incremental routing of the changed nets. The ECO runs twice: the first pass moves clock buffers out of
# the macro channels, mends slew and repairs timing, but times the nets that it moves or adds on their old
# wires or none; the second pass repairs what the new extraction of the first one's result still shows. In
# a trial on run r10's routed database one pass left 3.9 ps of hold at FF where it had aimed at 5, and 5.1 ps
# into a ring macro where it had aimed at 15. The ORFS run target does not pass openroad's status on, so
# each step is judged by its output: the router's stops on pins without an access point (DRT-1231) are
# handled by the step (flow/eco_route.tcl), which must then report a routed database.
define eco_pass
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(3)_extract ECO_INPUT=$(1)
	test -f $(FLOW_RESULTS)/$(1).spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3) ECO_INPUT=$(1) ECO_OUTPUT=$(2)
	test -f $(FLOW_RESULTS)/$(2).odb -a -f $(FLOW_RESULTS)/$(2).sdc
	grep -q -E "^ECO ROUTE (routed on try|nothing to route)" $(FLOW_LOGS)/$(3).log
	! grep -E "^\[ERROR" $(FLOW_LOGS)/$(3).log | grep -v "^\[ERROR DRT-1231\]"
endef

# Each pass keeps its database, so that a run stopped in the second pass resumes there.
eco: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_4_eco_first.odb: $(FLOW_STAMPS)/eco.sha | $(FLOW_RESULTS)/5_3_fillcell.odb
	rm -f $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/5_3_fillcell.spef $(FLOW_RESULTS)/5_4_eco* $(FLOW_RESULTS)/5_5_eco*
	$(call eco_pass,5_3_fillcell,5_4_eco_first,5_4_eco_first)

$(FLOW_RESULTS)/5_5_eco_second.odb: $(FLOW_STAMPS)/eco.sha | $(FLOW_RESULTS)/5_4_eco_first.odb
	rm -f $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/5_4_eco_first.spef $(FLOW_RESULTS)/5_5_eco*
	$(call eco_pass,5_4_eco_first,5_5_eco_second,5_5_eco_second)

# CLOCK BALANCE
# The first ECO pass moves clock buffers out of the macro channels, which lengthens the wires to some
# macro clock pins (run r16: tone_clk skew 94.6 ps at SS). The buffers that drive the earliest sinks are
# swapped to a higher threshold voltage on the routed database's own extraction, until the sinks behind
# each clock's gates spread over at most 75 ps at SS, 5 ps inside the limit. The wires stand.
BALANCE_SESSION = openroad -exit -no_init -no_splash -threads 1 flow/eco_skew.tcl

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/balance.sha | $(FLOW_RESULTS)/5_5_eco_second.odb
	rm -f $@ $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_5_eco_second.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_skew_extract ECO_INPUT=5_5_eco_second
	test -f $(FLOW_RESULTS)/5_5_eco_second.spef
	BALANCE_LIBERTY="$(call flow_setting,SLOW_LIB_FILES)" BALANCE_INPUT=$(FLOW_RESULTS)/5_5_eco_second.odb \
		BALANCE_SPEF=$(FLOW_RESULTS)/5_5_eco_second.spef BALANCE_SKEW_PS=75 BALANCE_OUTPUT=$(FLOW_RESULTS)/5_6_skew.odb \
		$(BALANCE_SESSION) > $(FLOW_LOGS)/5_6_skew.log 2>&1 || true
	grep "^CLOCK BALANCE" $(FLOW_LOGS)/5_6_skew.log
	grep -q "^CLOCK BALANCE DONE" $(FLOW_LOGS)/5_6_skew.log
	cp $(FLOW_RESULTS)/5_5_eco_second.sdc $(FLOW_RESULTS)/5_route.sdc
	mv $(FLOW_RESULTS)/5_6_skew.odb $@

# FINISHING
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha | $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-finish

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sha | $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py --odb $(FLOW_RESULTS)/3_place.odb --config flow/floorplan.mk

# RUN COPIES
# A run record cites its routed database, which make keep-run RUN=r05 copies to build/runs/r05 with its
# netlist, extraction and GDS. A copy stays until the next record replaces it.
keep-run:
	test -n "$(RUN)"
	rm -rf build/runs/$(RUN) && mkdir -p build/runs/$(RUN)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.gds \
		$(FLOW_RESULTS)/6_final.sdc build/runs/$(RUN)/
