# RELEASE 1.1 SIGN-OFF
ECO1_VIEWS = build/views_eco1

.PHONY: signoff-eco1 eco1-frozen-check eco1-frozen-fails

# The whole stage from the patched copy to the final database, then the hand-off views, the sign-off
# command and the project's own checks on that database. Every check runs, and the target fails at the end
# if any of them failed. Each check has a line of its own, so that make -n runs none of them.
ECO1_FAILED = $(ECO1_WORK)/signoff_failed.txt

signoff-eco1: $(MACRO_VIEW)
	$(MAKE) --no-print-directory eco1-copy
	$(MAKE) --no-print-directory eco1-stage eco1-final eco1-frozen
	rm -f $(ECO1_FAILED)
	$(MAKE) --no-print-directory views-write VIEW_RESULTS=$(ECO1_FINAL_RESULTS) VIEWS=$(ECO1_VIEWS) \
		|| echo views-write >> $(ECO1_FAILED)
	signoff run $(ECO1_CONFIG) --out build/signoff/shrx_eco1 -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
		|| echo signoff >> $(ECO1_FAILED)
	$(MAKE) --no-print-directory eco1-own-checks || echo eco1-own-checks >> $(ECO1_FAILED)
	$(MAKE) --no-print-directory views-check VIEWS=$(ECO1_VIEWS) || echo views-check >> $(ECO1_FAILED)
	@if [ -s $(ECO1_FAILED) ]; then echo "SIGNOFF-ECO1 FAILED:" $$(cat $(ECO1_FAILED)); exit 1; fi
	@echo "SIGNOFF-ECO1 PASSED: views-write signoff eco1-own-checks views-check"

# FROZEN CHECK OF A STAGE DATABASE
# The frozen check alone on the database that the exceptions were written for (ECO1_FROZEN_DB), which may be
# an unrouted one of the stage. eco1-frozen-fails moves one released cell that the ECO does not touch, the
# output register fec_valid, by a site in a copy of it, and the check must then fail on that cell.
ECO1_FROZEN_TEST = build/eco1_frozen_test
ECO1_FROZEN_MOVED = fec_valid$$_DFF_P_

eco1-frozen-check: $(ECO1_FROZEN) $(MACRO_VIEW)
	rm -rf $(ECO1_FROZEN_TEST)/good && mkdir -p $(ECO1_FROZEN_TEST)/good
	ln -s $(abspath $(ECO1_FROZEN_DB)) $(ECO1_FROZEN_TEST)/good/6_final.odb
	signoff run $(ECO1_CONFIG) --only frozen -D results=$(ECO1_FROZEN_TEST)/good --out build/signoff/eco1_frozen_check \
		-j $(SIGNOFF_CORES) -v

eco1-frozen-fails: $(ECO1_FROZEN) $(MACRO_VIEW)
	rm -rf $(ECO1_FROZEN_TEST)/moved && mkdir -p $(ECO1_FROZEN_TEST)/moved
	openroad -python -exit tests/eco/eco1_move_cell.py --odb $(ECO1_FROZEN_DB) --out $(ECO1_FROZEN_TEST)/moved/6_final.odb \
		--cell '$(ECO1_FROZEN_MOVED)' > $(ECO1_FROZEN_TEST)/moved/move.log 2>&1
	grep -q "^ECO1 MOVE written" $(ECO1_FROZEN_TEST)/moved/move.log
	! signoff run $(ECO1_CONFIG) --only frozen -D results=$(ECO1_FROZEN_TEST)/moved \
		--out build/signoff/eco1_frozen_fails -j $(SIGNOFF_CORES) > $(ECO1_FROZEN_TEST)/moved/signoff.log 2>&1
	grep -q -F 'fail placement: 1 changes: $(ECO1_FROZEN_MOVED) (was ' $(ECO1_FROZEN_TEST)/moved/signoff.log
	@echo "eco1-frozen-fails: the frozen check failed on a released cell moved by one site, as it must"
