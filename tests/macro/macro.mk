# MACRO MODEL COLLISIONS
COLLISION_BUILD = build/review/macro
COLLISION_MODEL = model/fakeregfile_128x64.sv
COLLISION_TEST = tests/macro/collision_tb.sv

.PHONY: macro-collision macro-collision-fails

define collision_compile
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s collision_tb $(COLLISION_TEST) $(1)
endef

$(COLLISION_BUILD)/model/collision_tb.vvp: $(COLLISION_TEST) $(COLLISION_MODEL)
	$(call collision_compile,$(COLLISION_MODEL))

macro-collision: $(COLLISION_BUILD)/model/collision_tb.vvp
	vvp -n $< > $(COLLISION_BUILD)/model/collision.log; \
		status=$$?; grep -v '\$$finish' $(COLLISION_BUILD)/model/collision.log; exit $$status
	grep -q "^PASS macro collision" $(COLLISION_BUILD)/model/collision.log

# FAULTY MODEL
# The copy drops the write side's collision branch and returns the plain word on the read side,
# which leaves an ordinary two-clock memory. The test must fail on it.
$(COLLISION_BUILD)/plain/fakeregfile_128x64.sv: $(COLLISION_MODEL)
	mkdir -p $(@D)
	sed -e '/read_address == waddr_in/,/^ *end$$/d' -e 's/~memory/memory/' $< > $@
	! grep -q -e '~memory' -e 'read_address == waddr_in' $@

$(COLLISION_BUILD)/plain/collision_tb.vvp: $(COLLISION_TEST) $(COLLISION_BUILD)/plain/fakeregfile_128x64.sv
	$(call collision_compile,$(COLLISION_BUILD)/plain/fakeregfile_128x64.sv)

macro-collision-fails: $(COLLISION_BUILD)/plain/collision_tb.vvp
	! vvp -n $< > $(COLLISION_BUILD)/plain/collision.log
	grep -q "^FAIL macro collision" $(COLLISION_BUILD)/plain/collision.log
	grep "^FAIL" $(COLLISION_BUILD)/plain/collision.log | tail -4
