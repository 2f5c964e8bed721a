SHELL = /bin/bash
export TMPDIR = /tmp

include flow/flow.mk

SIGNOFF_CONFIG = signoff/shrx.toml
SIGNOFF_CORES = 8
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

.PHONY: help cases model-check bench function early ci signoff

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

ci: function place check-floorplan early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/shrx -j $(SIGNOFF_CORES)
