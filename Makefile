SHELL = /bin/bash
export TMPDIR = /tmp

include flow/flow.mk

SIGNOFF_CONFIG = signoff/shrx.toml
SIGNOFF_CORES = 8
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: help cases model-check bench function early check-floorplan-fails picture ci signoff

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     full rebuild and sign-off (hours)"
	@echo "make cases       regenerate tests/cases from the reference model"

# REFERENCE MODEL
cases:
	python3 tests/generate_cases.py

model-check:
	python3 model/check_model.py

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_CORES)

# The floorplan check must reject a configuration that routes signals on M9.
check-floorplan-fails: place
	! openroad -python -exit scripts/check_floorplan.py --odb $(PLACED_ODB) \
		--config tests/cases/floorplan_signals_on_m9.mk > build/check_floorplan_bad.log 2>&1
	grep -q "M9" build/check_floorplan_bad.log

picture: place
	openroad -python -exit scripts/layout_picture.py --odb $(PLACED_ODB) --out build/place.png

ci: function place check-floorplan check-floorplan-fails early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/shrx -j $(SIGNOFF_CORES)
