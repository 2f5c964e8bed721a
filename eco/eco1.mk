# ECO 1 (RELEASE 1.1)
# Release 1.0 stays as it is. The ECO works on a copy of the committed rtl, model, tb, tests, doc and design.json
# under build/eco1, patched by eco/eco1/series in its order and then overlaid with the regenerated case files
# of eco/eco1/cases. Only committed files go into the copy. Its stamp holds the hash of their blob ids, so the
# copy is remade when the content of an input changes and never on a date alone. The patched design.json names
# the copy's files by their paths from the project's root, where signoff reads them, so ECO1 must stay
# build/eco1.
ECO1 = build/eco1
ECO1_STAMP = build/eco1.sha
ECO1_SOURCES = rtl model tb tests/generate_cases.py tests/cases doc design.json
ECO1_INPUTS = $(ECO1_SOURCES) eco/apply.sh eco/eco1 eco/eco1.mk
ECO1_CONFIG = signoff/shrx_1_1.toml
ECO1_RTL = $(addprefix $(ECO1)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO1_CASES = $(ECO1)/tests/cases
ECO1_CASES_DIFF = diff -r -q -x 'floorplan_*'

.PHONY: eco1-ci eco1-copy eco1-copy-fails eco1-model-check eco1-bench eco1-cases eco1-cases-check eco1-cases-check-fails

$(ECO1_STAMP): FORCE
	@mkdir -p $(@D)
	@git ls-tree -r HEAD -- $(ECO1_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PATCHED COPY
# The old copy goes first, so that a patch that fails leaves none behind. The new one is built beside its place
# and moved there once every patch has applied.
$(ECO1)/design.json: $(ECO1_STAMP)
	rm -rf $(ECO1).new $(ECO1)
	mkdir -p $(ECO1).new
	git archive HEAD $(ECO1_INPUTS) | tar -x -C $(ECO1).new
	$(ECO1).new/eco/apply.sh $(ECO1).new $(ECO1).new/eco/eco1
	if [ -d $(ECO1).new/eco/eco1/cases ]; then cp -r $(ECO1).new/eco/eco1/cases/. $(ECO1).new/tests/cases/; fi
	rm -rf $(ECO1).new/eco
	mv $(ECO1).new $(ECO1)

eco1-copy: $(ECO1)/design.json
	@test -z "$$(git status --porcelain -- $(ECO1_INPUTS))" || \
		echo "eco1-copy: uncommitted changes in $(ECO1_INPUTS) are not in the copy"

# The copy must stop on a patch that does not apply: here the first patch of the series with one line of its
# context changed.
ECO1_BAD = build/eco1_bad
eco1-copy-fails:
	rm -rf $(ECO1_BAD)
	mkdir -p $(ECO1_BAD)
	git archive HEAD $(ECO1_INPUTS) | tar -x -C $(ECO1_BAD)
	first=$$(grep -v '^#' $(ECO1_BAD)/eco/eco1/series | head -1); \
	  sed -i '0,/^ ./s/^ \(.*\)$$/ \1 changed/' $(ECO1_BAD)/eco/eco1/$$first; \
	  ! $(ECO1_BAD)/eco/apply.sh $(ECO1_BAD) $(ECO1_BAD)/eco/eco1 > $(ECO1_BAD).log 2>&1; \
	  grep -q "^eco: FAILED, $$first does not apply cleanly" $(ECO1_BAD).log
	@echo "eco1-copy-fails: the copy stopped on a patch whose context does not match, as it must"

# REFERENCE MODEL AND BENCH OF THE COPY
eco1-model-check: eco1-copy
	python3 $(ECO1)/model/check_model.py

eco1-bench: eco1-copy $(MACRO_VIEW)
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench -j $(SIGNOFF_CORES)

# CASES
# The patched generator writes every case into the copy. eco1-cases then keeps in eco/eco1/cases each file that
# differs from the released one, for a commit with its generator; eco1-cases-check fails when the copy's cases
# differ from a fresh generation, or when a case misses its requirement.
eco1-cases: eco1-copy
	rm -rf $(ECO1)/cases_new
	python3 $(ECO1)/tests/generate_cases.py --output $(ECO1)/cases_new
	rm -rf eco/eco1/cases
	cd $(ECO1)/cases_new && for file in */*; do \
	  cmp -s $$file $(CURDIR)/tests/cases/$$file && continue; \
	  mkdir -p $(CURDIR)/eco/eco1/cases/$$(dirname $$file); \
	  cp $$file $(CURDIR)/eco/eco1/cases/$$file; \
	done
	@echo "eco1-cases: $$(find eco/eco1/cases -type f | wc -l) files in eco/eco1/cases, to be committed"

eco1-cases-check: eco1-copy
	rm -rf $(ECO1)/cases_check
	python3 $(ECO1)/tests/generate_cases.py --output $(ECO1)/cases_check > $(ECO1)/cases_check.log 2>&1 \
		|| { tail -20 $(ECO1)/cases_check.log; exit 1; }
	$(ECO1_CASES_DIFF) $(ECO1_CASES) $(ECO1)/cases_check
	@echo "eco1-cases-check: the cases of $(ECO1_CASES) are those of the patched generator"

# The comparison must fail on a copy of the generated cases with one expected word changed.
eco1-cases-check-fails:
	test -d $(ECO1)/cases_check || { echo "eco1-cases-check-fails: run make eco1-cases-check first"; exit 1; }
	rm -rf $(ECO1)/cases_altered
	cp -r $(ECO1)/cases_check $(ECO1)/cases_altered
	sed -i '100y/0123456789abcdef/123456789abcdef0/' $(ECO1)/cases_altered/workload/expect.hex
	! cmp -s $(ECO1)/cases_check/workload/expect.hex $(ECO1)/cases_altered/workload/expect.hex
	! $(ECO1_CASES_DIFF) $(ECO1)/cases_altered $(ECO1)/cases_check > $(ECO1)/cases_altered.log
	grep -q "workload/expect.hex" $(ECO1)/cases_altered.log
	@echo "eco1-cases-check-fails: the comparison failed on a changed expected word, as it must"

# CI
# The ECO's lock, design and bench on the patched copy, the unit checks of its RTL, and the checks of the copy
# and of its cases, each beside its failing input; and the four-state reset run of the patched RTL (about a
# minute and a half); the same run fails on a copy of release 1.0's RTL without a reset (four-state-fails).
eco1-ci: eco1-copy-fails eco1-bench eco1-unit eco1-unit-fails eco1-cases-check
	$(MAKE) --no-print-directory eco1-cases-check-fails
	$(MAKE) --no-print-directory eco1-four-state
