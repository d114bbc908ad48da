# layer figures of the trunk rule fitted on the extraction of a routed top,
# written to the build for reference; the tool's timing jobs take the
# post-route estimate's figures instead (mk/estimate.mk)
LAYER_RC_SOURCE ?= $(BUILD)/chip_a/gresik/seed1/route/chip_a.odb

.PHONY: layer-rc-a layer-rc-a-bad

# LAYER_RC_WIDTH refits the same routes at another width factor
layer-rc-a:
	test -f $(LAYER_RC_SOURCE) || { echo "layer_rc: $(LAYER_RC_SOURCE) not found" >&2; exit 1; }
	mkdir -p $(BUILD)/chip_a/layer_rc
	LAYER_RC_DB=$(LAYER_RC_SOURCE) LAYER_RC_WIDTH=$(LAYER_RC_WIDTH) LAYER_RC_OUT=$(BUILD)/chip_a/layer_rc/trunk.tcl \
	LAYER_RC_NETS=$(BUILD)/chip_a/layer_rc/nets.tsv \
	  openroad -no_init -no_splash -exit flow/top/layer_rc.tcl > $(BUILD)/chip_a/layer_rc/fit.log 2>&1 \
	  || { tail -n 5 $(BUILD)/chip_a/layer_rc/fit.log; exit 1; }
	grep '^layer_rc:' $(BUILD)/chip_a/layer_rc/fit.log

# bad input: a database without the trunk rule
layer-rc-a-bad:
	mkdir -p $(BUILD)/chip_a/layer_rc
	if LAYER_RC_DB=$(BUILD)/chip_a/placed/chip_a.odb LAYER_RC_OUT=$(BUILD)/chip_a/layer_rc/bad.tcl \
	    LAYER_RC_NETS=$(BUILD)/chip_a/layer_rc/bad_nets.tsv \
	    openroad -no_init -no_splash -exit flow/top/layer_rc.tcl > $(BUILD)/chip_a/layer_rc/bad.log 2>&1; then \
	  echo "layer-rc-a-bad: a database without the trunk rule was fitted" >&2; exit 1; fi
	grep -q "has no rule gresik_trunk" $(BUILD)/chip_a/layer_rc/bad.log
	@echo "layer-rc-a-bad: refused"
