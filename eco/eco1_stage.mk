# RELEASE 1.1 ECO STAGE
# Takes the routed database of release 1.0 to the routed database of release 1.1. The patched RTL is an
# input: a folder with every source of the design, by default the one that make eco1-copy writes. The start
# is release 1.0's routed result; another copy of it (a kept run) can be named with ECO1_RELEASED=folder.
ECO1_RTL_DIR ?= build/eco1/rtl
ECO1_RTL ?= $(patsubst rtl/%,$(ECO1_RTL_DIR)/%,$(FLOW_RTL))
ECO1_RELEASED ?= $(FLOW_RESULTS)

ECO1_WORK = build/eco1_stage
ECO1_CORES = 4
ECO1_ROUTE_CORES = 8
ECO1_FLOW = $(abspath $(ECO1_WORK)/flow)
ECO1_RESULTS = $(ECO1_FLOW)/results/asap7/shrx/base
ECO1_LOGS = $(ECO1_FLOW)/logs/asap7/shrx/base
ECO1_STAMPS = $(ECO1_WORK)/stamps
ECO1_CONES = $(ECO1_WORK)/cones

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(ECO1_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# One OpenROAD session of the stage on its own results folder. The ORFS run target does not pass openroad's
# status on, so a session counts only when its log ends with its own written line and holds no error.
define eco1_session
	$(ECO1_ORFS) WORK_HOME=$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/$(1).tcl RUN_LOG_NAME_STEM=$(1) $(2) \
		> /dev/null 2>&1 || true
	grep -q "^ECO1 $(3) written" $(ECO1_LOGS)/$(1).log || { grep -E "ERROR|Error" $(ECO1_LOGS)/$(1).log | head; \
		echo "eco1: $(1) did not finish, see $(ECO1_LOGS)/$(1).log"; exit 1; }
	! grep -E "^\[ERROR" $(ECO1_LOGS)/$(1).log
endef

.PHONY: eco1-start eco1-synth-check eco1-synth eco1-cones eco1-edit eco1-place eco1-grt eco1-repair eco1-stage \
	eco1-route eco1-final eco1-verify eco1-frozen eco1-stage-scan-sim eco1-stage-scan-sim-fails

# START
# The released database, extraction and constraints go into the stage's own results folder, so that the
# stage never writes into the flow's; the released synthesis and the database's own netlist beside them.
ECO1_START = $(ECO1_RESULTS)/eco1_0_start
ECO1_RELEASED_NETLIST = $(ECO1_WORK)/released/1_2_yosys.v
ECO1_LAYOUT_NETLIST = $(ECO1_WORK)/released/layout.v

eco1-start: $(ECO1_START).odb $(ECO1_START).sdc $(ECO1_START).spef $(ECO1_RELEASED_NETLIST) $(ECO1_LAYOUT_NETLIST)

$(ECO1_START).%: $(ECO1_RELEASED)/6_final.%
	mkdir -p $(@D) $(ECO1_LOGS)
	cp $< $@

$(ECO1_RELEASED_NETLIST): $(ECO1_RELEASED)/1_2_yosys.v
	mkdir -p $(@D)
	cp $< $@

$(ECO1_LAYOUT_NETLIST): $(ECO1_START).odb eco/eco1_netlist.tcl
	mkdir -p $(@D)
	ECO1_ODB=$< ECO1_NETLIST=$@ openroad -exit -no_splash -threads 1 eco/eco1_netlist.tcl > $(ECO1_WORK)/released/layout.log 2>&1
	grep -q "^ECO1 NETLIST written" $(ECO1_WORK)/released/layout.log

# SYNTHESIS
# The flow's own synthesis (flow/synth.tcl through ORFS with the flow's settings and don't-use list), written
# into a folder of its own. eco1-synth-check runs it on the released RTL, which must give the released
# netlist byte for byte, so that the patched netlist differs from it only where the RTL does.
ECO1_SYNTH_INPUTS = flow/config.mk flow/synth.tcl flow/synth_map.tcl flow/parasitics.tcl
ECO1_SYNTH_RELEASED = $(ECO1_WORK)/synth_released/results/asap7/shrx/base/1_2_yosys.v
ECO1_SYNTH_PATCHED = $(ECO1_WORK)/synth_patched/results/asap7/shrx/base/1_2_yosys.v

$(ECO1_STAMPS)/synth_released.sha: FORCE
	$(call write_stamp,$(FLOW_RTL) $(ECO1_SYNTH_INPUTS),$(FLOW_SETTINGS))

$(ECO1_STAMPS)/synth_patched.sha: FORCE
	@for file in $(ECO1_RTL); do test -f $$file || { echo "eco1: patched source $$file is missing"; exit 1; }; done
	$(call write_stamp,$(ECO1_RTL) $(ECO1_SYNTH_INPUTS),$(FLOW_SETTINGS))

$(ECO1_SYNTH_RELEASED): $(ECO1_STAMPS)/synth_released.sha
	rm -rf $(ECO1_WORK)/synth_released
	$(ECO1_ORFS) WORK_HOME=$(abspath $(ECO1_WORK)/synth_released) VERILOG_FILES="$(abspath $(FLOW_RTL))" do-yosys \
		> $(ECO1_WORK)/synth_released.log 2>&1 || { tail -20 $(ECO1_WORK)/synth_released.log; exit 1; }

$(ECO1_SYNTH_PATCHED): $(ECO1_STAMPS)/synth_patched.sha
	rm -rf $(ECO1_WORK)/synth_patched
	$(ECO1_ORFS) WORK_HOME=$(abspath $(ECO1_WORK)/synth_patched) VERILOG_FILES="$(abspath $(ECO1_RTL))" do-yosys \
		> $(ECO1_WORK)/synth_patched.log 2>&1 || { tail -20 $(ECO1_WORK)/synth_patched.log; exit 1; }

eco1-synth-check: $(ECO1_SYNTH_RELEASED) $(ECO1_RELEASED_NETLIST)
	cmp $(ECO1_SYNTH_RELEASED) $(ECO1_RELEASED_NETLIST)
	@echo "eco1-synth-check: the released RTL synthesizes to the released netlist, byte for byte"

eco1-synth: $(ECO1_SYNTH_PATCHED)

# CHANGED REGISTERS AND THE PATCH
# Registers are paired across the two syntheses by name and by the logic at their inputs; an input that
# differs in random simulation, or that ABC proves different, marks a changed register. The new cones are
# matched against the layout's own nets, and the patch holds what the layout lacks (eco/eco1_cones.py).
ECO1_PATCH = $(ECO1_CONES)/patch.txt

$(ECO1_STAMPS)/cones.sha: $(ECO1_SYNTH_PATCHED) $(ECO1_LAYOUT_NETLIST) FORCE
	$(call write_stamp,$(ECO1_SYNTH_PATCHED) $(ECO1_RELEASED_NETLIST) $(ECO1_LAYOUT_NETLIST) eco/eco1_cones.py eco/netlist_logic.py)

$(ECO1_PATCH): $(ECO1_STAMPS)/cones.sha | eco1-synth-check
	rm -rf $(ECO1_CONES)
	nice -n 10 python3 eco/eco1_cones.py --released $(ECO1_RELEASED_NETLIST) --patched $(ECO1_SYNTH_PATCHED) \
		--layout $(ECO1_LAYOUT_NETLIST) --liberty $(call flow_setting,LIB_FILES) --out $(ECO1_CONES) \
		> $(ECO1_WORK)/cones.log 2>&1 || { tail -5 $(ECO1_WORK)/cones.log; exit 1; }
	grep -q "^ECO1 CONES written" $(ECO1_WORK)/cones.log

eco1-cones: $(ECO1_PATCH)

# DATABASE STEPS
# Each step reads the database of the step before and writes its own, so a change reruns the stage from the
# step that it touches.
$(ECO1_STAMPS)/edit.sha: $(ECO1_PATCH) FORCE
	$(call write_stamp,$(ECO1_PATCH) $(ECO1_START).odb eco/eco1_edit.tcl)

$(ECO1_RESULTS)/eco1_1_edit.odb: $(ECO1_STAMPS)/edit.sha | eco1-start
	rm -f $(ECO1_RESULTS)/eco1_[1-9]*
	$(call eco1_session,eco1_edit,ECO1_PATCH=$(abspath $(ECO1_PATCH)),EDIT)

$(ECO1_STAMPS)/place.sha: $(ECO1_STAMPS)/edit.sha FORCE
	$(call write_stamp,$(ECO1_STAMPS)/edit.sha eco/eco1_place.tcl flow/eco_route.tcl flow/eco_slew.tcl)

$(ECO1_RESULTS)/eco1_2_place.odb: $(ECO1_STAMPS)/place.sha | $(ECO1_RESULTS)/eco1_1_edit.odb
	rm -f $(ECO1_RESULTS)/eco1_[2-9]*
	$(call eco1_session,eco1_place,,PLACE)

$(ECO1_STAMPS)/grt.sha: $(ECO1_STAMPS)/place.sha FORCE
	$(call write_stamp,$(ECO1_STAMPS)/place.sha eco/eco1_grt.tcl)

$(ECO1_RESULTS)/eco1_3_grt.odb: $(ECO1_STAMPS)/grt.sha | $(ECO1_RESULTS)/eco1_2_place.odb
	rm -f $(ECO1_RESULTS)/eco1_[3-9]*
	$(call eco1_session,eco1_grt,,GRT)

$(ECO1_STAMPS)/repair.sha: $(ECO1_STAMPS)/grt.sha FORCE
	$(call write_stamp,$(ECO1_STAMPS)/grt.sha eco/eco1_repair.tcl eco/eco1_timing.tcl eco/spef_without_nets.py \
		flow/eco_slew.tcl flow/eco_route.tcl)

$(ECO1_RESULTS)/eco1_4_repair.odb: $(ECO1_STAMPS)/repair.sha | $(ECO1_RESULTS)/eco1_3_grt.odb
	rm -f $(ECO1_RESULTS)/eco1_[4-9]*
	$(call eco1_session,eco1_repair,,REPAIR)

# DETAILED ROUTING, EXTRACTION AND FINISHING
# Detailed routing runs on 8 threads, first on the ECO's nets alone and, where that fails, in a new session
# on every signal net (eco/eco1_route.tcl); eco1_route_last.log is the session that counts. The finishing
# steps are the flow's own, in a work folder of release 1.1 that holds the routed
# database as its 5_route.odb and the patched synthesis as its 1_2_yosys.v.
$(ECO1_STAMPS)/route.sha: $(ECO1_STAMPS)/repair.sha FORCE
	$(call write_stamp,$(ECO1_STAMPS)/repair.sha eco/eco1_route.tcl flow/eco_route.tcl flow/port_nets.tcl)

$(ECO1_RESULTS)/eco1_5_route.odb: $(ECO1_STAMPS)/route.sha | $(ECO1_RESULTS)/eco1_4_repair.odb
	rm -f $(ECO1_RESULTS)/eco1_[5-9]*
	rm -f $(ECO1_LOGS)/eco1_route*.log
	$(ECO1_ORFS) NUM_CORES=$(ECO1_ROUTE_CORES) WORK_HOME=$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl \
		RUN_LOG_NAME_STEM=eco1_route > /dev/null 2>&1 || true
	if ! grep -q "^ECO1 ROUTE written" $(ECO1_LOGS)/eco1_route.log; then \
	  grep "^ECO1 ROUTE" $(ECO1_LOGS)/eco1_route.log | tail -1; \
	  echo "eco1: incremental routing failed, rerouting every signal net in a new session"; \
	  $(ECO1_ORFS) NUM_CORES=$(ECO1_ROUTE_CORES) WORK_HOME=$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco1_route.tcl \
	    RUN_LOG_NAME_STEM=eco1_route_all ECO1_ROUTE_ALL=1 > /dev/null 2>&1 || true; \
	  cp $(ECO1_LOGS)/eco1_route_all.log $(ECO1_LOGS)/eco1_route_last.log; \
	else \
	  cp $(ECO1_LOGS)/eco1_route.log $(ECO1_LOGS)/eco1_route_last.log; \
	fi
	grep -q "^ECO1 ROUTE written" $(ECO1_LOGS)/eco1_route_last.log
	grep -q -E "^ECO ROUTE routed on try" $(ECO1_LOGS)/eco1_route_last.log
	! grep -E "^\[ERROR" $(ECO1_LOGS)/eco1_route_last.log | grep -v "^\[ERROR DRT-1231\]"

$(ECO1_RESULTS)/eco1_5_route.spef: $(ECO1_RESULTS)/eco1_5_route.odb eco/eco1_extract.tcl
	$(call eco1_session,eco1_extract,,EXTRACT)

ECO1_FINAL = $(abspath $(ECO1_WORK)/final)
ECO1_FINAL_RESULTS = $(ECO1_FINAL)/results/asap7/shrx/base

$(ECO1_FINAL_RESULTS)/6_final.odb: $(ECO1_RESULTS)/eco1_5_route.odb $(ECO1_RESULTS)/eco1_5_route.spef
	rm -rf $(ECO1_FINAL) && mkdir -p $(ECO1_FINAL_RESULTS)
	cp $(ECO1_RESULTS)/eco1_5_route.odb $(ECO1_FINAL_RESULTS)/5_route.odb
	cp $(ECO1_RESULTS)/eco1_5_route.sdc $(ECO1_FINAL_RESULTS)/5_route.sdc
	cp $(ECO1_SYNTH_PATCHED) $(ECO1_FINAL_RESULTS)/1_2_yosys.v
	$(ECO1_ORFS) WORK_HOME=$(ECO1_FINAL) do-finish do-gds > $(ECO1_WORK)/final.log 2>&1 || { tail -20 $(ECO1_WORK)/final.log; exit 1; }

eco1-route: $(ECO1_RESULTS)/eco1_5_route.spef
eco1-final: $(ECO1_FINAL_RESULTS)/6_final.odb

# FROZEN EXCEPTIONS
# The cell names that the frozen check of signoff/shrx_eco1.toml must allow come from this build's patch and
# the stage's lists of released cells, so they are written here (eco/eco1_frozen.py) and included by the
# configuration. The step follows the final database. ECO1_FROZEN_DB names an earlier one of the stage
# (eco1_4_repair.odb) to try the exceptions before routing.
ECO1_FROZEN = $(ECO1_WORK)/eco1_frozen.toml
ECO1_FROZEN_DB ?= $(ECO1_FINAL_RESULTS)/6_final.odb

$(ECO1_STAMPS)/frozen.sha: $(ECO1_FROZEN_DB) FORCE
	$(call write_stamp,$(ECO1_FROZEN_DB) $(ECO1_PATCH) $(ECO1_RESULTS)/eco1_*_released.txt eco/eco1_frozen.py)

$(ECO1_FROZEN): $(ECO1_STAMPS)/frozen.sha
	python3 eco/eco1_frozen.py --patch $(ECO1_PATCH) --released $(ECO1_RESULTS)/eco1_*_released.txt \
		--database $(ECO1_FROZEN_DB) --out $@.new > $(ECO1_WORK)/frozen.log 2>&1 || { cat $(ECO1_WORK)/frozen.log; exit 1; }
	grep -q "^ECO1 FROZEN written" $(ECO1_WORK)/frozen.log
	mv $@.new $@
	grep "^ECO1 FROZEN" $(ECO1_WORK)/frozen.log | head -1

eco1-frozen: $(ECO1_FROZEN)

# LOGIC OF THE ECO DATABASE
# The netlist of the repaired database against the patched synthesis, register by register
# (eco/eco1_verify.py); scan inputs and enables, which only the database has, are left to the scan checks.
ECO1_VERIFY = $(ECO1_WORK)/verify

$(ECO1_VERIFY)/eco1_4_repair.v: $(ECO1_RESULTS)/eco1_4_repair.odb eco/eco1_netlist.tcl
	mkdir -p $(@D)
	ECO1_ODB=$< ECO1_NETLIST=$@ openroad -exit -no_splash -threads 1 eco/eco1_netlist.tcl > $(ECO1_VERIFY)/netlist.log 2>&1
	grep -q "^ECO1 NETLIST written" $(ECO1_VERIFY)/netlist.log

eco1-verify: $(ECO1_VERIFY)/eco1_4_repair.v $(ECO1_SYNTH_PATCHED)
	nice -n 10 python3 eco/eco1_verify.py --patched $(ECO1_SYNTH_PATCHED) --layout $< \
		--liberty $(call flow_setting,LIB_FILES) --out $(ECO1_VERIFY) > $(ECO1_VERIFY)/verify.log 2>&1 \
		|| { tail -3 $(ECO1_VERIFY)/verify.log; exit 1; }
	grep -q "^ECO1 VERIFY written" $(ECO1_VERIFY)/verify.log
	grep "^ECO1 VERIFY" $(ECO1_VERIFY)/verify.log | head -1

# SCAN CHAINS OF THE ECO DATABASE
# The project's scan flush (tests/scan) on the repaired database's netlist, against the chain order that the
# edit step wrote, in a folder of its own so that the released netlist's flush is kept. The failing case cuts
# the scan input of one round bit, on the chain that the edit step gave it.
ECO1_SCAN = $(ECO1_WORK)/scan_sim
ECO1_SCAN_CHAINS = $(ECO1_RESULTS)/eco1_1_edit_scan_chains.txt
ECO1_SCAN_CUT = u_mimo_update.round_bit[0]

eco1-stage-scan-sim: $(ECO1_VERIFY)/eco1_4_repair.v
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(ECO1_SCAN) NETLIST=$< SCAN_CHAIN_REPORT=$(ECO1_SCAN_CHAINS)

eco1-stage-scan-sim-fails: $(ECO1_VERIFY)/eco1_4_repair.v
	chain=$$(tr -d '\\' < $(ECO1_SCAN_CHAINS) | awk -v name='$(ECO1_SCAN_CUT)' 'index($$3, name "$$") == 1 {print $$1}'); \
		test -n "$$chain" || { echo "eco1-stage-scan-sim-fails: $(ECO1_SCAN_CUT) is on no chain"; exit 1; }; \
		$(MAKE) --no-print-directory scan-sim-fails SCAN_BUILD=$(ECO1_SCAN) NETLIST=$< \
			SCAN_CHAIN_REPORT=$(ECO1_SCAN_CHAINS) SCAN_CUT_CHAIN=$$chain SCAN_CUT_FLOP='$(ECO1_SCAN_CUT)'

eco1-edit: $(ECO1_RESULTS)/eco1_1_edit.odb
eco1-place: $(ECO1_RESULTS)/eco1_2_place.odb
eco1-grt: $(ECO1_RESULTS)/eco1_3_grt.odb
eco1-repair: $(ECO1_RESULTS)/eco1_4_repair.odb

# The stage up to global routing and the logic check of its database. Detailed routing, fill, extraction and
# the final views follow with eco1-route and eco1-final.
eco1-stage: eco1-repair eco1-verify
