# CLOCK TREE AND IDLE POWER
# ODB, SPEF and NETLIST choose the inputs on make's command line, and without ODB both reports take the
# routed database with its SPEF and netlist. Without a SPEF the wires are estimated from placement, and
# without a NETLIST the simulated netlist is written from the database. An empty ODB gives the idle power
# of the netlist alone, without parasitics. POWER_SOURCES names a patched copy of the project whose bench,
# macro model and cases the idle power run takes instead of the project's own.
POWER_BUILD = build/power
POWER_SOURCES =
POWER_LIBERTY = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: clock-tree-report clock-tree-report-fails idle-power idle-power-fails

# Other fragments give NETLIST a default of their own, so only values from the command line or the
# environment are taken.
POWER_GIVEN = $(filter command line environment,$(origin $(1)))
ifneq ($(call POWER_GIVEN,ODB),)
POWER_ODB = $(ODB)
POWER_SPEF = $(if $(call POWER_GIVEN,SPEF),$(SPEF))
POWER_NETLIST = $(if $(call POWER_GIVEN,NETLIST),$(NETLIST))
else
POWER_ODB = $(FLOW_RESULTS)/6_final.odb
POWER_SPEF = $(if $(call POWER_GIVEN,SPEF),$(SPEF),$(FLOW_RESULTS)/6_final.spef)
POWER_NETLIST = $(if $(call POWER_GIVEN,NETLIST),$(NETLIST),$(FLOW_RESULTS)/6_final.v)
endif

CLOCK_TREE_REPORT = python3 scripts/clock_tree_report.py --odb $(POWER_ODB) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	--slow-liberty "$(call POWER_LIBERTY,SLOW_LIB_FILES)" --fast-liberty "$(call POWER_LIBERTY,FAST_LIB_FILES)"

CLOCK_TREE_REPORT_UNBUILT = python3 scripts/clock_tree_report.py --odb $(FLOW_RESULTS)/3_place.odb \
	--slow-liberty "$(call POWER_LIBERTY,SLOW_LIB_FILES)" --fast-liberty "$(call POWER_LIBERTY,FAST_LIB_FILES)"

IDLE_POWER = python3 scripts/idle_power.py $(if $(POWER_ODB),--odb $(POWER_ODB)) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	$(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) \
	--liberty "$(call POWER_LIBERTY,TC_NLDM_LIB_FILES) $(call POWER_LIBERTY,ADDITIONAL_LIBS)" \
	--model-liberty "$(call POWER_LIBERTY,TC_NLDM_LIB_FILES)"$(if $(POWER_SOURCES), --sources $(POWER_SOURCES))

# SKEW AND INSERTION DELAY
clock-tree-report:
	@mkdir -p $(POWER_BUILD)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CLOCK_TREE_REPORT) --out $(POWER_BUILD)/clock_tree \
		2>&1 | tee $(POWER_BUILD)/clock_tree.log; exit $${PIPESTATUS[0]}

# The report must reject the placed database, whose clocks reach every sink without a tree.
clock-tree-report-fails:
	@mkdir -p $(POWER_BUILD)
	! PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CLOCK_TREE_REPORT_UNBUILT) --out $(POWER_BUILD)/clock_tree_fails \
		--modes func > $(POWER_BUILD)/clock_tree_fails.log 2>&1
	grep -q "limit missed: func slow dsp_clk: skew" $(POWER_BUILD)/clock_tree_fails.log

# IDLE POWER RATIO
idle-power:
	@mkdir -p $(POWER_BUILD)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(IDLE_POWER) --out $(POWER_BUILD)/idle \
		2>&1 | tee $(POWER_BUILD)/idle_power.log; exit $${PIPESTATUS[0]}

# The ratio must be rejected when the dump's scope misses the block, so that no activity is annotated,
# and against a limit that the design cannot meet.
idle-power-fails:
	@mkdir -p $(POWER_BUILD)
	! PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(IDLE_POWER) --out $(POWER_BUILD)/idle_fails \
		--scope power_bench/bench/missing > $(POWER_BUILD)/idle_power_scope_fails.log 2>&1
	grep -q "no pin activity of the .* run was annotated" $(POWER_BUILD)/idle_power_scope_fails.log
	! PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(IDLE_POWER) --out $(POWER_BUILD)/idle_fails \
		--limit-pct 1 > $(POWER_BUILD)/idle_power_limit_fails.log 2>&1
	grep -q "idle ratio .* over 1%" $(POWER_BUILD)/idle_power_limit_fails.log
