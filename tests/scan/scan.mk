SCAN_BUILD = build/scan_sim
SCAN_CORES = 2
NETLIST ?= $(SCAN_BUILD)/3_place.v
SCAN_CHAIN_REPORT ?= $(FLOW_WORK)/reports/asap7/shrx/base/scan_chains.txt
# Registers that an ECO added to the chains, which the chain report does not list
SCAN_CHAIN_ADDED ?=
SCAN_CUT_CHAIN = 3
SCAN_CUT_FLOP =
SCAN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: scan-sim scan-sim-fails four-state four-state-fails
.PRECIOUS: $(SCAN_BUILD)/%/physical_cells.v $(SCAN_BUILD)/%/obj/Vscan_flush_tb

# CELL MODELS
# Yosys makes functional models of the cells from the slow Liberty files. It leaves out the clock
# gates, whose model is in tests/scan.
SCAN_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SCAN_MODELS = $(SCAN_BUILD)/cells.v tests/scan/clock_gate_cell.sv model/fakeregfile_128x64.sv

$(SCAN_BUILD)/cells.v:
	mkdir -p $(@D)
	test $(words $(SCAN_LIBERTY)) -eq 15
	yosys -q -l $(SCAN_BUILD)/cells.log \
		-p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# PLACED NETLIST
$(SCAN_BUILD)/3_place.v: $(FLOW_RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_init -threads 1 tests/scan/write_netlist.tcl \
		> $(SCAN_BUILD)/write_netlist.log 2>&1 || (cat $(SCAN_BUILD)/write_netlist.log; exit 1)

# FLUSH BENCH
$(SCAN_BUILD)/flush/netlist.v: $(NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(SCAN_BUILD)/flush_cut/netlist.v: $(SCAN_BUILD)/flush/netlist.v tests/scan/cut_chain.py tests/scan/scan_chains.py \
		$(SCAN_MODELS)
	mkdir -p $(@D)
	python3 tests/scan/cut_chain.py --netlist $< --models $(SCAN_MODELS) --chain $(SCAN_CUT_CHAIN) \
		$(if $(SCAN_CUT_FLOP),--flop '$(SCAN_CUT_FLOP)') --out $@

$(SCAN_BUILD)/%/physical_cells.v: $(SCAN_BUILD)/%/netlist.v tests/scan/physical_cells.py $(SCAN_MODELS)
	python3 tests/scan/physical_cells.py --netlist $< --models $(SCAN_MODELS) --out $@

$(SCAN_BUILD)/%/obj/Vscan_flush_tb: $(SCAN_BUILD)/%/netlist.v $(SCAN_BUILD)/%/physical_cells.v \
		tests/scan/scan_flush_tb.sv $(SCAN_MODELS)
	verilator --binary --timing -j $(SCAN_CORES) --top-module scan_flush_tb --timescale 1ns/1ps \
		-CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) -o $(@F) \
		tests/scan/scan_flush_tb.sv $(SCAN_BUILD)/$*/netlist.v $(SCAN_BUILD)/$*/physical_cells.v $(SCAN_MODELS) \
		> $(SCAN_BUILD)/$*/build.log 2>&1 || (tail -20 $(SCAN_BUILD)/$*/build.log; exit 1)

# The bench reads each chain's length and polarity from the trace, which is written only when every
# chain passes its netlist checks.
$(SCAN_BUILD)/flush/chains.args: $(SCAN_BUILD)/flush/netlist.v tests/scan/scan_chains.py $(SCAN_MODELS) $(SCAN_CHAIN_ADDED)
	rm -f $@
	python3 tests/scan/scan_chains.py --netlist $< --models $(SCAN_MODELS)$(if $(SCAN_CHAIN_ADDED), --added $(SCAN_CHAIN_ADDED)) \
		$(if $(SCAN_CHAIN_REPORT),--report $(SCAN_CHAIN_REPORT)) --args $@ > $(SCAN_BUILD)/flush/chains.log 2>&1; \
		status=$$?; cat $(SCAN_BUILD)/flush/chains.log; exit $$status

scan-sim: $(SCAN_BUILD)/flush/chains.args $(SCAN_BUILD)/flush/obj/Vscan_flush_tb
	$(SCAN_BUILD)/flush/obj/Vscan_flush_tb $$(cat $<) > $(SCAN_BUILD)/flush/flush.log 2>&1; \
		status=$$?; grep -E '^(chain|SCAN)' $(SCAN_BUILD)/flush/flush.log; \
		if [ $$status -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' $(SCAN_BUILD)/flush/flush.log; then \
			echo "scan-sim FAIL: see $(SCAN_BUILD)/flush/flush.log"; exit 1; fi
	@echo "scan-sim PASS: $(NETLIST)"

# Both the netlist trace and the flush must fail on a copy with one chain cut, and name that chain.
# The flush there runs with the lengths traced on the intact netlist.
scan-sim-fails: $(SCAN_BUILD)/flush/chains.args $(SCAN_BUILD)/flush_cut/obj/Vscan_flush_tb
	if python3 tests/scan/scan_chains.py --netlist $(SCAN_BUILD)/flush_cut/netlist.v --models $(SCAN_MODELS) \
			> $(SCAN_BUILD)/flush_cut/chains.log 2>&1; then \
		echo "scan-sim-fails FAIL: the trace passed on the cut netlist"; exit 1; fi
	grep 'SCAN CHAINS FAIL' $(SCAN_BUILD)/flush_cut/chains.log
	grep -q "SCAN CHAINS FAIL: chain $(SCAN_CUT_CHAIN) is broken" $(SCAN_BUILD)/flush_cut/chains.log || \
		(echo "scan-sim-fails FAIL: the trace did not find chain $(SCAN_CUT_CHAIN) broken"; exit 1)
	if $(SCAN_BUILD)/flush_cut/obj/Vscan_flush_tb $$(cat $<) > $(SCAN_BUILD)/flush_cut/flush.log 2>&1; then \
		echo "scan-sim-fails FAIL: the flush passed on the cut netlist"; exit 1; fi
	grep -E '^(chain|SCAN)' $(SCAN_BUILD)/flush_cut/flush.log
	grep -q "^chain $(SCAN_CUT_CHAIN): .*FAIL$$" $(SCAN_BUILD)/flush_cut/flush.log || \
		(echo "scan-sim-fails FAIL: the flush did not fail on chain $(SCAN_CUT_CHAIN)"; exit 1)
	@echo "scan-sim-fails PASS: trace and flush both failed on chain $(SCAN_CUT_CHAIN) of the cut netlist"

# FOUR-STATE RESET SIMULATION
# Every flop and memory starts at X in Icarus, and the bench reports any checked signal that is X or Z
# after the resets have acted.
SCAN_FOUR_STATE_MODELS = model/fakeregfile_128x64.sv $(SCAN_BUILD)/cells.v tests/scan/clock_gate_cell.sv

define four_state_run
	mkdir -p $(1)
	iverilog -g2012 -s four_state_tb -o $(1)/four_state_tb.vvp tests/scan/four_state_tb.sv $(2) \
		$(SCAN_FOUR_STATE_MODELS) > $(1)/compile.log 2>&1 || (cat $(1)/compile.log; exit 1)
	vvp -n $(1)/four_state_tb.vvp > $(1)/run.log 2>&1; echo $$? > $(1)/status
	grep -E '^(X or Z|power-up|checked|fec_valid|FOUR-STATE)' $(1)/run.log || true
endef

four-state: $(SCAN_BUILD)/cells.v
	$(call four_state_run,$(SCAN_BUILD)/four_state,$(SCAN_RTL))
	if [ "$$(cat $(SCAN_BUILD)/four_state/status)" -ne 0 ] || \
			! grep -q '^FOUR-STATE PASS' $(SCAN_BUILD)/four_state/run.log; then \
		echo "four-state FAIL: see $(SCAN_BUILD)/four_state/run.log"; exit 1; fi
	@echo "four-state PASS"

# A copy of the MIMO update without the reset of its phase register must leave that register unknown.
SCAN_BAD_RESET = $(SCAN_BUILD)/four_state_bad/mimo_update.sv

$(SCAN_BAD_RESET): rtl/mimo_update.sv
	mkdir -p $(@D)
	test "$$(grep -c 'phase_next = COMPLEX_X;' $<)" -eq 1
	sed '/phase_next = COMPLEX_X;/d' $< > $@

four-state-fails: $(SCAN_BUILD)/cells.v $(SCAN_BAD_RESET)
	test -n "$(filter rtl/mimo_update.sv,$(SCAN_RTL))"
	$(call four_state_run,$(SCAN_BUILD)/four_state_bad,$(patsubst rtl/mimo_update.sv,$(SCAN_BAD_RESET),$(SCAN_RTL)))
	if [ "$$(cat $(SCAN_BUILD)/four_state_bad/status)" -eq 0 ]; then \
		echo "four-state-fails FAIL: the run passed without the phase reset"; exit 1; fi
	grep -q '^X or Z .*: dut.u_mimo_update.phase$$' $(SCAN_BUILD)/four_state_bad/run.log || \
		(echo "four-state-fails FAIL: the phase register was not reported"; exit 1)
	@echo "four-state-fails PASS: the run failed on the unknown phase register"
