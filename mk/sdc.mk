.PHONY: check-sdc

# the constraints of both modes against the synthesized top, one process a mode
check-sdc: $(BUILD)/chip_a/synth/chip_a.v
	@for mode in func ref; do \
	  CHECK_MODE=$$mode CHECK_SDC=tests/cases/chip_a/sdc/$$mode.sdc CHECK_WRITTEN=$(BUILD)/chip_a/check_sdc_$$mode.sdc NETLIST=$< \
	    openroad -no_init -no_splash -exit flow/top/check_sdc.tcl > $(BUILD)/chip_a/check_sdc_$$mode.log 2>&1; \
	  status=$$?; grep '^check_sdc:' $(BUILD)/chip_a/check_sdc_$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^check_sdc: $$mode passed" $(BUILD)/chip_a/check_sdc_$$mode.log; then \
	    echo "check-sdc: $$mode failed, see $(BUILD)/chip_a/check_sdc_$$mode.log" >&2; exit 1; fi; \
	done

# bad inputs: lane delays from a zero period, and a link summary whose clock
# tree paths are 30 ps longer than its Liberty files say
# Each case writes its constraints to a file of its own, since CI runs this
# beside check-sdc.
.PHONY: check-sdc-bad
check-sdc-bad: $(BUILD)/chip_a/synth/chip_a.v
	rm -rf $(BUILD)/chip_a/bad_sdc && mkdir -p $(BUILD)/chip_a/bad_sdc
	cp -r $(PARTITIONS_DIR)/. $(BUILD)/chip_a/bad_sdc/views
	awk '$$1 ~ /^tree_path_/ {$$2 += 30; $$3 += 30} {print}' $(PARTITIONS_DIR)/link_ctrl/views/summary.txt \
	  > $(BUILD)/chip_a/bad_sdc/views/link_ctrl/views/summary.txt
	@for case in period summary; do \
	  sdc=tests/cases/chip_a/sdc/func.sdc; views=$(PARTITIONS_DIR); \
	  if [ $$case = period ]; then sdc=tests/cases/chip_a/bad/func_generated_period.sdc; fi; \
	  if [ $$case = summary ]; then views=$(BUILD)/chip_a/bad_sdc/views; fi; \
	  if CHECK_MODE=func CHECK_SDC=$$sdc CHECK_WRITTEN=$(BUILD)/chip_a/bad_sdc/$$case.sdc NETLIST=$< PARTITIONS_DIR=$$views \
	      openroad -no_init -no_splash -exit flow/top/check_sdc.tcl > $(BUILD)/chip_a/bad_sdc/$$case.log 2>&1; then \
	    echo "check-sdc-bad: the $$case case passed" >&2; exit 1; fi; \
	  grep -q "^check_sdc: FAIL func lane delays outside their bounds" $(BUILD)/chip_a/bad_sdc/$$case.log || \
	    { echo "check-sdc-bad: the $$case case failed for another reason, see $(BUILD)/chip_a/bad_sdc/$$case.log" >&2; exit 1; }; \
	  grep "^check_sdc: FAIL" $(BUILD)/chip_a/bad_sdc/$$case.log | head -n 2; \
	done
	@echo "check-sdc-bad: both bad cases refused"
