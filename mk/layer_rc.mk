# trunk rule figures for the tool's timing jobs, fitted on the extraction of
# a routed top; the written file is committed and read by the tool's step
LAYER_RC_SOURCE ?= $(BUILD)/chip_a/gresik/seed1/route/chip_a.odb
LAYER_RC_FILE := flow/top/layer_rc_trunk.tcl

.PHONY: layer-rc-a layer-rc-check-a layer-rc-a-bad

# LAYER_RC_WIDTH refits the same routes at another width factor
layer-rc-a:
	test -f $(LAYER_RC_SOURCE) || { echo "layer_rc: $(LAYER_RC_SOURCE) not found" >&2; exit 1; }
	mkdir -p $(BUILD)/chip_a/layer_rc
	LAYER_RC_DB=$(LAYER_RC_SOURCE) LAYER_RC_WIDTH=$(LAYER_RC_WIDTH) LAYER_RC_OUT=$(BUILD)/chip_a/layer_rc/trunk.tcl \
	LAYER_RC_NETS=$(BUILD)/chip_a/layer_rc/nets.tsv \
	  openroad -no_init -no_splash -exit flow/top/layer_rc.tcl > $(BUILD)/chip_a/layer_rc/fit.log 2>&1 \
	  || { tail -n 5 $(BUILD)/chip_a/layer_rc/fit.log; exit 1; }
	grep '^layer_rc:' $(BUILD)/chip_a/layer_rc/fit.log
	cp $(BUILD)/chip_a/layer_rc/trunk.tcl $(LAYER_RC_FILE)

# the committed figures against a fit on the routes as they stand
layer-rc-check-a:
	test -f $(LAYER_RC_SOURCE) || { echo "layer_rc: $(LAYER_RC_SOURCE) not found" >&2; exit 1; }
	mkdir -p $(BUILD)/chip_a/layer_rc
	LAYER_RC_DB=$(LAYER_RC_SOURCE) LAYER_RC_OUT=$(BUILD)/chip_a/layer_rc/check.tcl \
	LAYER_RC_NETS=$(BUILD)/chip_a/layer_rc/check_nets.tsv \
	  openroad -no_init -no_splash -exit flow/top/layer_rc.tcl > $(BUILD)/chip_a/layer_rc/check.log 2>&1 \
	  || { tail -n 5 $(BUILD)/chip_a/layer_rc/check.log; exit 1; }
	tclsh flow/top/layer_rc_compare.tcl $(LAYER_RC_FILE) $(BUILD)/chip_a/layer_rc/check.tcl

# bad inputs: a database without the trunk rule, and figures 20% off
layer-rc-a-bad:
	mkdir -p $(BUILD)/chip_a/layer_rc
	if LAYER_RC_DB=$(BUILD)/chip_a/placed/chip_a.odb LAYER_RC_OUT=$(BUILD)/chip_a/layer_rc/bad.tcl \
	    LAYER_RC_NETS=$(BUILD)/chip_a/layer_rc/bad_nets.tsv \
	    openroad -no_init -no_splash -exit flow/top/layer_rc.tcl > $(BUILD)/chip_a/layer_rc/bad.log 2>&1; then \
	  echo "layer-rc-a-bad: a database without the trunk rule was fitted" >&2; exit 1; fi
	grep -q "has no rule gresik_trunk" $(BUILD)/chip_a/layer_rc/bad.log
	sed 's/^set trunk_layer_rc .*/set trunk_layer_rc {M6 {0.0132 0.126} M7 {0.0133 0.138}}/' $(LAYER_RC_FILE) \
	  > $(BUILD)/chip_a/layer_rc/bad_used.tcl
	if tclsh flow/top/layer_rc_compare.tcl $(BUILD)/chip_a/layer_rc/bad_used.tcl $(LAYER_RC_FILE) \
	    > $(BUILD)/chip_a/layer_rc/bad_compare.log 2>&1; then \
	  echo "layer-rc-a-bad: figures 20% off passed the comparison" >&2; exit 1; fi
	@echo "layer-rc-a-bad: both refused"
