# bad input: a trunk buffer resized after the tree step must fail the trunk
# comparison that closes the global-route repair stage
TRUNK_BAD := $(BUILD)/chip_a/trunk_bad
TRUNK_ROUTED := $(BUILD)/chip_a/gresik/global_route

.PHONY: check-trunk-bad
check-trunk-bad: $(TRUNK_ROUTED)/chip_a.odb
	rm -rf $(TRUNK_BAD) && mkdir -p $(TRUNK_BAD)
	BAD_IN_DB=$< BAD_OUT_DB=$(TRUNK_BAD)/chip_a.odb \
	  openroad -no_init -no_splash -exit tests/cases/chip_a/bad/resize_trunk.tcl > $(TRUNK_BAD)/resize.log 2>&1 \
	  || { tail -n 5 $(TRUNK_BAD)/resize.log; exit 1; }
	if TRUNK_DB=$(TRUNK_BAD)/chip_a.odb TRUNK_OUT=$(TRUNK_BAD)/trunk_repaired.txt TRUNK_REFERENCE=$(TRUNK_ROUTED)/trunk_cts.txt \
	    openroad -no_init -no_splash -exit flow/top/trunk_state.tcl > $(TRUNK_BAD)/trunk.log 2>&1; then \
	  echo "check-trunk-bad: the resized trunk buffer passed" >&2; exit 1; fi
	grep -q '^trunk_state: new: cell .* BUFx8_ASAP7_75t_R ' $(TRUNK_BAD)/trunk.log
	grep -q '^trunk_state: lost: cell .* BUFx4_ASAP7_75t_R ' $(TRUNK_BAD)/trunk.log
	@echo "check-trunk-bad: the resized trunk buffer was refused"
