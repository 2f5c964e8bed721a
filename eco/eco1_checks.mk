# RELEASE 1.1 OWN CHECKS
# The project's own checks of release 1.1, as own-checks runs them for release 1.0, by default on the ECO's final
# database. A check that reads the design's RTL, macro model, bench or cases takes them from the patched copy,
# and the scan check reads the released database's netlist as well. ECO1_CHECK_ODB, ECO1_CHECK_NETLIST,
# ECO1_CHECK_SPEF and ECO1_CHECK_SYNTH point the checks at another database; an empty ECO1_CHECK_SPEF gives the
# clock tree and the idle power on wires estimated from placement. Nothing here builds a database, so a missing
# input fails its check.
ECO1_CHECKS = build/eco1_checks
ECO1_CHECK_ODB ?= $(ECO1_FINAL_RESULTS)/6_final.odb
ECO1_CHECK_NETLIST ?= $(ECO1_FINAL_RESULTS)/6_final.v
ECO1_CHECK_SPEF ?= $(ECO1_FINAL_RESULTS)/6_final.spef
ECO1_CHECK_SYNTH ?= $(ECO1_FINAL_RESULTS)/1_2_yosys.v
ECO1_CHECK_MACRO = $(ECO1)/model/fakeregfile_128x64.sv

ECO1_CHECK_RELEASED_NETLIST ?= $(ECO1_RELEASED)/6_final.v

ECO1_OWN_CHECKS = eco1-check-floorplan eco1-scan-sim eco1-testmode-sim eco1-testmode-sim-synthesized eco1-four-state \
	eco1-macro-collision eco1-clock-tree-report eco1-idle-power

.PHONY: eco1-own-checks $(ECO1_OWN_CHECKS)

# The shared rules go by file dates, and these inputs can be pointed back at older files, so a work folder is
# emptied whenever the content of its inputs changes.
define eco1_check_folder
	@mkdir -p $(1)
	@sha256sum $(2) > $(1).sha.new 2>/dev/null || true
	@cmp -s $(1).sha.new $(1).sha || rm -rf $(1)
	@mv $(1).sha.new $(1).sha
endef

# FLOORPLAN AND CHAINS
# Release 1.0's target reads the placed database of the flow, so the script is run here on the ECO's own.
eco1-check-floorplan:
	test -f $(ECO1_CHECK_ODB)
	openroad -python -exit scripts/check_floorplan.py --odb $(ECO1_CHECK_ODB) --config flow/floorplan.mk

# SCAN FLUSH
# The chains of release 1.1 are those of the released database, traced from its netlist, with the registers
# that the patched synthesis adds placed anywhere in them. Every released flop keeps its place in the order.
ECO1_CHECK_SCAN = $(ECO1_CHECKS)/scan_sim
ECO1_CHECK_SCAN_MODELS = $(ECO1_CHECK_SCAN)/cells.v tests/scan/clock_gate_cell.sv $(ECO1_CHECK_MACRO)
ECO1_CHECK_RELEASED_CHAINS = $(ECO1_CHECKS)/released_chains.txt
ECO1_CHECK_ADDED = $(ECO1_CHECKS)/added_registers.txt
eco1_flops = awk '$$1 ~ /^(DFF|SDF)/ { sub(/^\\/, "", $$2); print $$2 }' $(1) | sort

eco1-scan-sim: eco1-copy
	test -f $(ECO1_CHECK_RELEASED_NETLIST) -a -f $(ECO1_CHECK_SYNTH)
	$(MAKE) --no-print-directory $(ECO1_CHECK_SCAN)/cells.v SCAN_BUILD=$(ECO1_CHECK_SCAN)
	python3 tests/scan/scan_chains.py --netlist $(ECO1_CHECK_RELEASED_NETLIST) --models $(ECO1_CHECK_SCAN_MODELS) \
		--write-report $(ECO1_CHECK_RELEASED_CHAINS).new > $(ECO1_CHECKS)/released_chains.log 2>&1 \
		|| { cat $(ECO1_CHECKS)/released_chains.log; exit 1; }
	comm -13 <($(call eco1_flops,$(ECO1_CHECK_RELEASED_NETLIST))) <($(call eco1_flops,$(ECO1_CHECK_SYNTH))) \
		> $(ECO1_CHECK_ADDED).new
	for file in $(ECO1_CHECK_RELEASED_CHAINS) $(ECO1_CHECK_ADDED); do \
	  cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; \
	done
	@echo "eco1-scan-sim: $$(wc -l < $(ECO1_CHECK_ADDED)) registers added to the released chains"
	$(call eco1_check_folder,$(ECO1_CHECK_SCAN)/flush,$(ECO1_CHECK_NETLIST) $(ECO1_CHECK_RELEASED_CHAINS) $(ECO1_CHECK_ADDED))
	$(MAKE) --no-print-directory scan-sim SCAN_BUILD=$(ECO1_CHECK_SCAN) NETLIST=$(ECO1_CHECK_NETLIST) \
		SCAN_CHAIN_REPORT=$(ECO1_CHECK_RELEASED_CHAINS) SCAN_CHAIN_ADDED=$(ECO1_CHECK_ADDED) \
		SCAN_MODELS="$(ECO1_CHECK_SCAN_MODELS)"

# CONTROLLER SIMULATION
# On the routed netlist and on the patched synthesis, each in a folder named after its netlist.
ECO1_CHECK_TESTMODE = $(ECO1_CHECKS)/testmode_sim

define eco1_testmode
	$(call eco1_check_folder,$(ECO1_CHECK_TESTMODE)/$(basename $(notdir $(1))),$(1) $(ECO1_CHECK_MACRO))
	$(MAKE) --no-print-directory testmode-sim NETLIST=$(1) TESTMODE_BUILD=$(ECO1_CHECK_TESTMODE) \
		TESTMODE_MACRO=$(ECO1_CHECK_MACRO)
endef

eco1-testmode-sim: eco1-copy
	$(call eco1_testmode,$(ECO1_CHECK_NETLIST))

eco1-testmode-sim-synthesized: eco1-copy
	$(call eco1_testmode,$(ECO1_CHECK_SYNTH))

# FOUR-STATE RESET RUN
# An RTL simulation, of the RTL that the ECO synthesizes
eco1-four-state: eco1-copy
	$(MAKE) --no-print-directory four-state SCAN_BUILD=$(ECO1_CHECK_SCAN) SCAN_RTL="$(ECO1_RTL)" \
		SCAN_FOUR_STATE_MODELS="$(ECO1_CHECK_MACRO) $(ECO1_CHECK_SCAN)/cells.v tests/scan/clock_gate_cell.sv"

# MACRO MODEL COLLISIONS
eco1-macro-collision: eco1-copy
	$(call eco1_check_folder,$(ECO1_CHECKS)/macro,$(ECO1_CHECK_MACRO) $(COLLISION_TEST))
	$(MAKE) --no-print-directory macro-collision COLLISION_BUILD=$(ECO1_CHECKS)/macro COLLISION_MODEL=$(ECO1_CHECK_MACRO)

# CLOCK TREE AND IDLE POWER
# The idle power runs the patched bench on the patched workload and port-down cases, whose expected words
# are those of release 1.1.
eco1-clock-tree-report:
	$(MAKE) --no-print-directory clock-tree-report ODB=$(ECO1_CHECK_ODB) SPEF=$(ECO1_CHECK_SPEF) \
		POWER_BUILD=$(ECO1_CHECKS)/power

eco1-idle-power: eco1-copy
	$(MAKE) --no-print-directory idle-power ODB=$(ECO1_CHECK_ODB) SPEF=$(ECO1_CHECK_SPEF) \
		NETLIST=$(ECO1_CHECK_NETLIST) POWER_BUILD=$(ECO1_CHECKS)/power POWER_SOURCES=$(ECO1)

# EVERY CHECK
# Every check runs, and the target fails at the end if any of them failed.
eco1-own-checks: eco1-copy
	@failed=""; \
	for check in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO1 OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "ECO1 OWN CHECKS PASSED: $(ECO1_OWN_CHECKS)"
