# RELEASE 1.1 UNIT CHECK
# The MIMO update and tone conditioning of the patched RTL, each in its own testbench against the
# specification's formulas. The update runs at UPDATE_SAMPLES 1 and 4, the widest sums.
ECO1_BUILD = build/eco1_unit
ECO1_CORES = 4
ECO1_MIMO_FILES = rtl/booth_rows.sv rtl/paired_product_rows.sv rtl/carry_save_tree.sv rtl/mimo_update.sv
ECO1_TONE_FILES = rtl/booth_rows.sv rtl/carry_save_tree.sv rtl/tone_condition.sv

.PHONY: eco1-unit eco1-unit-fails

ECO1_PATCHED = $(ECO1_BUILD)/patched/stamp

# The RTL of the patched copy, taken again whenever the copy is remade.
$(ECO1_PATCHED): $(ECO1)/design.json
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(ECO1)/rtl $(@D)/
	touch $@

# $(1) copy of the sources, $(2) testbench, $(3) its top, $(4) files, $(5) parameters
define eco1_compile
	rm -rf $(@D) && mkdir -p $(@D)
	nice -n 10 verilator --binary --timing -j $(ECO1_CORES) --top-module $(3) --timescale 1ns/1ps \
		-CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) -o $(@F) $(5) \
		$(addprefix $(1)/,$(4)) $(2) > $(@D)/compile.log 2>&1 || { tail -20 $(@D)/compile.log; exit 1; }
endef

$(ECO1_BUILD)/mimo_%/mimo_update_tb: eco/eco1/mimo_update_tb.sv $(ECO1_PATCHED)
	$(call eco1_compile,$(ECO1_BUILD)/patched,$<,mimo_update_tb,$(ECO1_MIMO_FILES),-GUPDATE_SAMPLES=$*)

$(ECO1_BUILD)/tone/tone_condition_tb: eco/eco1/tone_condition_tb.sv $(ECO1_PATCHED)
	$(call eco1_compile,$(ECO1_BUILD)/patched,$<,tone_condition_tb,$(ECO1_TONE_FILES))

ECO1_RUNS = $(ECO1_BUILD)/mimo_1/mimo_update_tb $(ECO1_BUILD)/mimo_4/mimo_update_tb $(ECO1_BUILD)/tone/tone_condition_tb

eco1-unit: $(ECO1_RUNS)
	@failed=""; \
	for run in $(ECO1_RUNS); do \
	  $$run > $$run.log 2>&1; \
	  grep -q "^PASS eco1" $$run.log || failed="$$failed $$run"; \
	  grep -v -e '^- ' -e '^band ends' $$run.log | tail -7; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-unit FAILED:$$failed"; exit 1; fi

# WRONG COPIES
# Each copy of the patched RTL breaks one part of the change, and its testbench must fail:
# no_round drops the round bit from the accumulate, free_round takes it from the sums of the free form,
# wrapped_round takes it at every shift, derived_round leaves it out of the negated sum of the derived rows,
# low_closed and high_closed make one end of the dead band part of it.
ECO1_WRONG_MIMO = no_round free_round wrapped_round derived_round
ECO1_WRONG_TONE = low_closed high_closed

sed_no_round = s/{25'(step\[i\]\[j\]), round_carry\[i\]\[j\]}/{25'(step[i][j]), 1'b0}/
sed_free_round = s/rounding(sum\[i\]\[j\], shift)/rounding((SUM_WIDTH+1)'(correlation[i][j]), shift)/
sed_wrapped_round = s/return shift >= 5'd9 \&\& /return /
sed_derived_round = s/negated\[i\]\[j\] = saturate(-unsaturated\[i\]\[j\]);/negated[i][j] = saturate(-(25'(accumulator[i][j]) + 25'(step[i][j])));/
sed_low_closed = s/assign low_rows\[2\] = {4'b0, agc_target, 6'd3};/assign low_rows[2] = {4'b0, agc_target, 6'd2};/
sed_high_closed = s/assign high_rows\[3\] = {7'b0, agc_target, 3'd1};/assign high_rows[3] = {7'b0, agc_target, 3'd2};/

$(ECO1_BUILD)/wrong_%/rtl/stamp: $(ECO1_PATCHED)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(ECO1_BUILD)/patched/rtl/*.sv $(@D)/
	sed -i -e "$(sed_$*)" $(@D)/mimo_update.sv $(@D)/tone_condition.sv
	! diff -q -r $(ECO1_BUILD)/patched/rtl $(@D) > /dev/null
	touch $@

$(ECO1_BUILD)/wrong_%/mimo/mimo_update_tb: eco/eco1/mimo_update_tb.sv $(ECO1_BUILD)/wrong_%/rtl/stamp
	$(call eco1_compile,$(ECO1_BUILD)/wrong_$*,$<,mimo_update_tb,$(ECO1_MIMO_FILES),-GUPDATE_SAMPLES=1)

$(ECO1_BUILD)/wrong_%/tone/tone_condition_tb: eco/eco1/tone_condition_tb.sv $(ECO1_BUILD)/wrong_%/rtl/stamp
	$(call eco1_compile,$(ECO1_BUILD)/wrong_$*,$<,tone_condition_tb,$(ECO1_TONE_FILES))

.SECONDARY: $(ECO1_WRONG_MIMO:%=$(ECO1_BUILD)/wrong_%/rtl/stamp) $(ECO1_WRONG_TONE:%=$(ECO1_BUILD)/wrong_%/rtl/stamp)

ECO1_WRONG_RUNS = $(ECO1_WRONG_MIMO:%=$(ECO1_BUILD)/wrong_%/mimo/mimo_update_tb) \
	$(ECO1_WRONG_TONE:%=$(ECO1_BUILD)/wrong_%/tone/tone_condition_tb)

eco1-unit-fails: $(ECO1_WRONG_RUNS)
	@passed=""; \
	for run in $(ECO1_WRONG_RUNS); do \
	  $$run > $$run.log 2>&1; \
	  if grep -q "^FAIL eco1" $$run.log && ! grep -q "^PASS eco1" $$run.log; then \
	    echo "$$run: $$(grep -m1 '^FAIL eco1' $$run.log)"; \
	  else \
	    passed="$$passed $$run"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "eco1-unit-fails: passed on a wrong copy:$$passed"; exit 1; fi; \
	echo "eco1-unit-fails: every wrong copy failed, as it must"

# SIZE OF THE CHANGE
# Both modules alone, released and patched, through the flow's generic synthesis and mapping. A module
# alone groups the words of its arrays otherwise than the flat block, so the register names are
# compared on the whole block, through the flow's generic synthesis up to the naming of its flops.
ECO1_SYNTH = build/eco1/synth
ECO1_MODULES = mimo_update tone_condition
ECO1_SYNTH_FILES_mimo_update = $(ECO1_MIMO_FILES)
ECO1_SYNTH_FILES_tone_condition = $(ECO1_TONE_FILES)
ECO1_SYNTH_ENV = LIB_FILES="$(call flow_setting,LIB_FILES)" DONT_USE_CELLS="$(FLOW_DONT_USE)" SYNTH_ARGS=-noabc \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow MACRO_NAME=fakeregfile_128x64 \
	LATCH_MAP_FILE=$(call flow_setting,LATCH_MAP_FILE) ABC_DRIVER_CELL=$(call flow_setting,ABC_DRIVER_CELL) \
	ABC_LOAD_IN_FF=$(call flow_setting,ABC_LOAD_IN_FF) SCRIPTS_DIR=$(call flow_setting,SCRIPTS_DIR) \
	ABC_CLOCK_PERIOD_IN_PS=$(call flow_setting,ABC_CLOCK_PERIOD_IN_PS) \
	TIEHI_CELL_AND_PORT="$(call flow_setting,TIEHI_CELL_AND_PORT)" \
	TIELO_CELL_AND_PORT="$(call flow_setting,TIELO_CELL_AND_PORT)" \
	MIN_BUF_CELL_AND_PORTS="$(call flow_setting,MIN_BUF_CELL_AND_PORTS)"

.PHONY: eco1-sizes

# $(1) module, $(2) released or patched, $(3) source root
define eco1_synth_rule
$(ECO1_SYNTH)/$(2)/$(1)/stat.txt: eco/eco1/synth_modules.tcl flow/synth_map.tcl $(ECO1_PATCHED)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(ECO1_SYNTH_ENV) UNIT_TOP=$(1) UNIT_FILES="$$(addprefix $(3)/,$$(ECO1_SYNTH_FILES_$(1)))" OBJECTS_DIR=$$(@D) \
		nice -n 10 yosys -q -l $$(@D)/yosys.log -c eco/eco1/synth_modules.tcl > /dev/null
endef

# $(1) released or patched, $(2) source root
define eco1_names_rule
$(ECO1_SYNTH)/$(1)/shrx/flops.txt: eco/eco1/flop_names.tcl $(ECO1_PATCHED)
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(ECO1_SYNTH_ENV) VERILOG_FILES="$$(addprefix $(2)/,$$(FLOW_RTL))" OBJECTS_DIR=$$(@D) \
		nice -n 10 yosys -q -l $$(@D)/yosys.log -c eco/eco1/flop_names.tcl > /dev/null
endef

$(foreach module,$(ECO1_MODULES),$(eval $(call eco1_synth_rule,$(module),released,.)))
$(foreach module,$(ECO1_MODULES),$(eval $(call eco1_synth_rule,$(module),patched,$(ECO1_BUILD)/patched)))
$(eval $(call eco1_names_rule,released,.))
$(eval $(call eco1_names_rule,patched,$(ECO1_BUILD)/patched))

ECO1_STATS = $(foreach module,$(ECO1_MODULES),$(ECO1_SYNTH)/released/$(module)/stat.txt \
	$(ECO1_SYNTH)/patched/$(module)/stat.txt)

eco1-sizes: $(ECO1_STATS) $(ECO1_SYNTH)/released/shrx/flops.txt $(ECO1_SYNTH)/patched/shrx/flops.txt
	@for module in $(ECO1_MODULES); do \
	  for version in released patched; do \
	    dir=$(ECO1_SYNTH)/$$version/$$module; \
	    cells=$$(sed -n 's/^ *\([0-9]*\) *[0-9.E+-]* *cells$$/\1/p' $$dir/stat.txt | tail -1); \
	    area=$$(sed -n 's/^ *Chip area for .*: *//p' $$dir/stat.txt | tail -1); \
	    flops=$$(grep -c "" $$dir/flops.txt); \
	    echo "$$module $$version: $$cells cells, $$area um2, $$flops flops"; \
	  done; \
	done
	@for version in released patched; do \
	  sed 's/^[^/]*\///' $(ECO1_SYNTH)/$$version/shrx/flops.txt | sort > $(ECO1_SYNTH)/$$version/shrx/names.txt; \
	done; \
	removed=$$(comm -23 $(ECO1_SYNTH)/released/shrx/names.txt $(ECO1_SYNTH)/patched/shrx/names.txt | wc -l); \
	comm -13 $(ECO1_SYNTH)/released/shrx/names.txt $(ECO1_SYNTH)/patched/shrx/names.txt > $(ECO1_SYNTH)/added.txt; \
	echo "shrx flops: $$(wc -l < $(ECO1_SYNTH)/released/shrx/names.txt) released, \
	$$(wc -l < $(ECO1_SYNTH)/patched/shrx/names.txt) patched, $$removed released names gone, \
	$$(wc -l < $(ECO1_SYNTH)/added.txt) new names:"; \
	sed 's/\[[0-9]*\]\$$.*//' $(ECO1_SYNTH)/added.txt | sort | uniq -c; \
	test $$removed = 0
