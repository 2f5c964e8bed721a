SHELL = /bin/bash
export TMPDIR = /tmp

include flow/flow.mk
include tests/netlist/testmode.mk
include tests/scan/scan.mk
include tests/macro/macro.mk
include tests/power/power.mk

SIGNOFF_CONFIG = signoff/shrx.toml
SIGNOFF_CORES = 8
# After a change that moves the main figures: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS =
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: help cases model-check bench function early check-floorplan-fails eco-route-test picture ci signoff signoff-checks \
	own-checks-1-1 signoff-release signoff-release-checks views own-checks macro-view unit-sizes

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     full rebuild and sign-off of release 1.1 (hours)"
	@echo "make cases       regenerate tests/cases from the reference model"

# REFERENCE MODEL
cases:
	python3 tests/generate_cases.py

model-check:
	python3 model/check_model.py

# RING MACRO VIEW
# Every sign-off run reads the macro's Liberty from this run-time copy.
MACRO_VIEW = build/macro/fakeregfile_128x64.lib

$(MACRO_VIEW): scripts/macro_power_view.py
	python3 scripts/macro_power_view.py --lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib --out $@

macro-view: $(MACRO_VIEW)

# FUNCTION
bench: $(MACRO_VIEW)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function: $(MACRO_VIEW)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_CORES)

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
early: place $(MACRO_VIEW)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_CORES)

# The floorplan check must reject a configuration that routes signals on M9, and a placement whose
# utilization lies outside its tolerance on either side.
check-floorplan-fails: place
	! openroad -python -exit scripts/check_floorplan.py --odb $(PLACED_ODB) \
		--config tests/cases/floorplan_signals_on_m9.mk > build/check_floorplan_bad.log 2>&1
	grep -q "M9" build/check_floorplan_bad.log
	for scale in low high; do \
	  openroad -python -exit tests/cases/floorplan_utilization.py --odb $(PLACED_ODB) --scale $$scale \
	    --out build/floorplan_$$scale.odb || exit 1; \
	  ! openroad -python -exit scripts/check_floorplan.py --odb build/floorplan_$$scale.odb \
	    --config flow/floorplan.mk > build/check_floorplan_$$scale.log 2>&1 || exit 1; \
	  grep -q "^FAIL  utilization" build/check_floorplan_$$scale.log || exit 1; \
	done

# ECO ROUTING RETRIES
# The retry loop of the ECO's routing with a stand-in router, on the placed database; then on a copy of the
# step that never retries, where the test must fail.
ECO_ROUTE_TEST = openroad -exit -no_splash -threads 1 tests/eco/route_retry.tcl
eco-route-test: place
	ECO_TEST_ODB=$(PLACED_ODB) $(ECO_ROUTE_TEST) > build/eco_route_test.log 2>&1 || true
	grep -q "^ECO ROUTE TEST PASS" build/eco_route_test.log || { tail -20 build/eco_route_test.log; exit 1; }
	sed 's/for {set try 1} {$$try <= $$tries + 1} {incr try}/for {set try 1} {$$try <= 1} {incr try}/' \
		flow/eco_route.tcl > build/eco_route_never_retries.tcl
	! cmp -s flow/eco_route.tcl build/eco_route_never_retries.tcl
	ECO_TEST_ODB=$(PLACED_ODB) ECO_ROUTE_SCRIPT=build/eco_route_never_retries.tcl $(ECO_ROUTE_TEST) \
		> build/eco_route_test_bad.log 2>&1 || true
	grep -q "^ECO ROUTE TEST FAILED" build/eco_route_test_bad.log
	@echo "eco-route-test: the retries behave, and the test failed on a step that never retries"

picture: place
	openroad -python -exit scripts/layout_picture.py --odb $(PLACED_ODB) --out build/place.png

ci: function place check-floorplan check-floorplan-fails early eco-route-test four-state-fails eco1-ci

# HAND-OFF VIEWS
# The parasitics and timing model of each corner are written in a session of their own, since with both corners
# loaded the fast view gets the slow corner's delays. The mode constraints are then written flat, so that the
# copies source nothing. Another routed database (a copy of a run) can be taken with
# make views-write VIEW_RESULTS=... VIEWS=..., which leaves the flow alone.
VIEWS = build/views
VIEW_RESULTS = $(FLOW_RESULTS)
VIEW_CORNERS = slow fast
VIEW_MODES = func shift capture
VIEW_FILES = $(VIEWS)/shrx.gds $(VIEWS)/shrx.lef $(VIEWS)/shrx.v $(VIEW_CORNERS:%=$(VIEWS)/shrx_%.lib) \
	$(VIEW_CORNERS:%=$(VIEWS)/shrx_%.spef) $(VIEW_MODES:%=$(VIEWS)/shrx_%.sdc) $(VIEWS)/README
VIEW_CHECK = $(VIEWS)/check
FLOW_PRINT = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK)
flow_setting = $(shell $(FLOW_PRINT) print-$(1) | sed -n 's/^$(1): //p')

VIEW_SESSION = VIEW_DIR=$(VIEWS) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb \
	VIEW_LIBS_slow="$(call flow_setting,SLOW_LIB_FILES)" VIEW_LIBS_fast="$(call flow_setting,FAST_LIB_FILES)" \
	VIEW_RCX_RULES=$(call flow_setting,RCX_RULES) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -exit -no_init -no_splash -threads 1 flow/views.tcl

# openroad's status does not show a failed script, so each session must print its own last line.
define view_session
	mkdir -p $(VIEWS)
	VIEW_STEP=$(1) $(2) $(VIEW_SESSION) > $(VIEWS)/$(3).log 2>&1 || true
	grep -q "^VIEWS $(4) written" $(VIEWS)/$(3).log || { grep -E "ERROR|Error" $(VIEWS)/$(3).log | head; \
		echo "views: the $(3) session did not finish, see $(VIEWS)/$(3).log"; exit 1; }
endef

.PHONY: views-write views-check views-check-fails

views: gds
	$(MAKE) --no-print-directory views-write

views-write: $(VIEW_FILES)

$(VIEWS)/shrx.gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/shrx.lef $(VIEWS)/shrx.v &: $(VIEW_RESULTS)/6_final.odb flow/views.tcl
	$(call view_session,layout,,layout,layout)

$(VIEWS)/shrx_%.lib $(VIEWS)/shrx_%.spef: $(VIEW_RESULTS)/6_final.odb flow/views.tcl flow/parasitics.tcl \
		$(wildcard flow/constraints/*.sdc)
	$(call view_session,corner,VIEW_CORNER=$*,$*,corner $*)

$(VIEWS)/shrx_%.sdc: $(VIEW_CORNERS:%=$(VIEWS)/shrx_%.spef) flow/views.tcl $(wildcard flow/constraints/*.sdc)
	$(call view_session,mode,VIEW_MODE=$*,$*,mode $*)

define VIEWS_README
SHRX hand-off views, written by make views from $(abspath $(VIEW_RESULTS))/6_final.odb

shrx.gds                  layout; the 16 fakeregfile_128x64 macro cells are empty, as the kit ships them
shrx.lef                  abstract: pins on their edges, obstructions over the core, VDD and VSS on M9
shrx.v                    netlist without tap, fill and decap cells
shrx_slow.lib             func-mode timing model at SS 0.63 V 100 C (estimate, see below)
shrx_fast.lib             func-mode timing model at FF 0.77 V 0 C (estimate, see below)
shrx_slow.spef            extraction for the slow corner
shrx_fast.spef            extraction for the fast corner; the kit has one set of RC rules, so it equals the slow one
shrx_func.sdc             functional mode, flat
shrx_shift.sdc            scan shift, flat
shrx_capture.sdc          at-speed capture, flat

Estimate: both timing models rest on the macros' typical-only timing view, which serves every corner.
The constraints are in ps and fF and name cells of shrx.v. make views-check loads every view and writes
check/summary.txt.
endef

export VIEWS_README

$(VIEWS)/README: $(VIEW_RESULTS)/6_final.odb
	mkdir -p $(VIEWS)
	printf '%s\n' "$$VIEWS_README" > $@

# LOAD TEST OF THE VIEWS
views-check:
	python3 scripts/check_views.py --views $(VIEWS) --out $(VIEW_CHECK) \
		--tech-lef $(call flow_setting,TECH_LEF) \
		--slow-liberty "$(call flow_setting,SLOW_LIB_FILES)" --fast-liberty "$(call flow_setting,FAST_LIB_FILES)"

# The check must fail on a truncated abstract, a missing parasitics file and one that lacks a net, each beside
# good views.
VIEWS_BAD = $(VIEWS)_bad
views-check-fails:
	for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "views-check-fails: $$file is missing, so there is nothing good to break"; exit 1; }; \
	done
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/lef $(VIEWS_BAD)/missing
	for file in $(notdir $(VIEW_FILES)); do \
	  ln -s $(abspath $(VIEWS))/$$file $(VIEWS_BAD)/lef/$$file; ln -s $(abspath $(VIEWS))/$$file $(VIEWS_BAD)/missing/$$file; \
	done
	rm $(VIEWS_BAD)/lef/shrx.lef $(VIEWS_BAD)/missing/shrx_fast.spef
	head -c 40000 $(VIEWS)/shrx.lef > $(VIEWS_BAD)/lef/shrx.lef
	! python3 scripts/check_views.py --views $(VIEWS_BAD)/lef --out $(VIEWS_BAD)/lef/check --only lef \
		--tech-lef $(call flow_setting,TECH_LEF) \
		--slow-liberty "$(call flow_setting,SLOW_LIB_FILES)" --fast-liberty "$(call flow_setting,FAST_LIB_FILES)" \
		> $(VIEWS_BAD)/lef.log 2>&1
	grep -q "^shrx.lef .*NOT LOADED" $(VIEWS_BAD)/lef/check/summary.txt
	! python3 scripts/check_views.py --views $(VIEWS_BAD)/missing --out $(VIEWS_BAD)/missing/check --only gds \
		--tech-lef $(call flow_setting,TECH_LEF) \
		--slow-liberty "$(call flow_setting,SLOW_LIB_FILES)" --fast-liberty "$(call flow_setting,FAST_LIB_FILES)" \
		> $(VIEWS_BAD)/missing.log 2>&1
	grep -q "^shrx_fast.spef .*missing" $(VIEWS_BAD)/missing/check/summary.txt
	mkdir -p $(VIEWS_BAD)/net
	for file in $(notdir $(VIEW_FILES)); do ln -sf $(abspath $(VIEWS))/$$file $(VIEWS_BAD)/net/$$file; done
	rm $(VIEWS_BAD)/net/shrx_slow.spef
	awk '/^\*D_NET/ && !done { skip = 1; done = 1 } skip && /^\*END/ { skip = 0; next } !skip' $(VIEWS)/shrx_slow.spef \
		> $(VIEWS_BAD)/net/shrx_slow.spef
	! python3 scripts/check_views.py --views $(VIEWS_BAD)/net --out $(VIEWS_BAD)/net/check --only sdc \
		--tech-lef $(call flow_setting,TECH_LEF) \
		--slow-liberty "$(call flow_setting,SLOW_LIB_FILES)" --fast-liberty "$(call flow_setting,FAST_LIB_FILES)" \
		> $(VIEWS_BAD)/net.log 2>&1
	grep -q "^shrx_slow.spef .*NOT LOADED: 1 drivers without parasitics" $(VIEWS_BAD)/net/check/summary.txt
	@echo "views-check-fails: the check failed on a truncated LEF, a missing SPEF and a SPEF without one net, as it must"

# SIZE BY UNIT
# The flow's synthesis with each direct child of shrx kept as a module, for the unit table of the plan.
UNITS = build/units
unit-sizes:
	mkdir -p $(UNITS)/objects $(UNITS)/reports $(UNITS)/results $(UNITS)/logs
	$(ORFS) run-yosys RUN_YOSYS_ARGS="-c $(CURDIR)/flow/synth_units.tcl" MACRO_NAME=fakeregfile_128x64 \
		OBJECTS_DIR=$(abspath $(UNITS))/objects REPORTS_DIR=$(abspath $(UNITS))/reports \
		RESULTS_DIR=$(abspath $(UNITS))/results LOG_DIR=$(abspath $(UNITS))/logs > $(UNITS)/synth_units.log 2>&1
	grep -B24 "cells$$" $(UNITS)/reports/synth_stat_units.txt | tail -25

# SIGN-OFF
# The full run rebuilds the block from a clean checkout, runs the sign-off command and then the project's own
# checks on the routed netlist. Every check runs, and the target fails at the end if any of them failed.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
OWN_CHECKS = check-floorplan scan-sim testmode-sim four-state macro-collision clock-tree-report idle-power

# The controller simulation runs on the synthesized netlist as well as on the routed one.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(FINAL_NETLIST) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) \
	    || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory testmode-sim NETLIST=$(SYNTH_NETLIST) || failed="$$failed testmode-sim-synthesized"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED: $(OWN_CHECKS) testmode-sim-synthesized"

# Release 1.1 is laid out by the whole flow from the patched copy of the sources (make eco1-copy), and then
# judged by the sign-off command, the project's own checks and the views' load test. Every check runs, and
# the target fails at the end if any of them failed. The copy is taken again ahead of the checks, so that a
# later commit of cases or testbench is judged, and the flow's stamps rerun nothing unless the RTL changed.
# signoff-release lays out release 1.0.1 from the released RTL instead.
RELEASE = FLOW_DESIGN=$(ECO1)/design.json
RELEASE_CONFIG = signoff/shrx_1_1.toml
OWN_CHECKS_1_1 = check-floorplan scan-sim testmode-sim eco1-testmode-sim-synthesized eco1-four-state macro-collision \
	clock-tree-report eco1-idle-power

signoff: $(MACRO_VIEW)
	$(MAKE) --no-print-directory eco1-copy
	$(MAKE) --no-print-directory views $(RELEASE)
	$(MAKE) --no-print-directory eco1-copy
	$(MAKE) --no-print-directory signoff-checks $(RELEASE)

signoff-checks:
	@status=0; \
	signoff run $(RELEASE_CONFIG) --out build/signoff/shrx_1_1 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-1-1 || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

own-checks-1-1:
	@failed=""; \
	for check in $(OWN_CHECKS_1_1); do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(FINAL_NETLIST) ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) \
	    ECO1_CHECK_ODB=$(FINAL_ODB) ECO1_CHECK_NETLIST=$(FINAL_NETLIST) ECO1_CHECK_SPEF=$(FINAL_SPEF) \
	    ECO1_CHECK_SYNTH=$(SYNTH_NETLIST) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED: $(OWN_CHECKS_1_1)"

signoff-release: views $(MACRO_VIEW)
	$(MAKE) --no-print-directory signoff-release-checks

signoff-release-checks:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/shrx -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

# ECO 1
include eco/eco1.mk
include eco/eco1_checks.mk
include eco/eco1/unit.mk
