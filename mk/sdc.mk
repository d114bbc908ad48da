# chip_b is built at full size only, so the reduced configuration checks
# chip_a alone
SDC_CASES_full := chip_a chip_b
SDC_CASES_reduced := chip_a
SDC_CASES := $(SDC_CASES_$(CONFIG))
SDC_BAD_chip_a := func_generated_period.sdc summary
SDC_BAD_chip_b := func_generated_period.sdc func_four_links.sdc summary

sdc_param = $(shell awk -F' *= *' '$$1 == "$(2)" {print $$2}' tests/cases/$(1)/params.mk)
# the environment of one check_sdc run of case $*, on the netlist and views
# of that case's own top flow
SDC_ENV = DESIGN=$* NETLIST=$(BUILD)/$*/synth/$*.v TOP_MASTERS="$(call sdc_param,$*,MASTERS)" \
	MAIN_PERIOD=$(call sdc_param,$*,MAIN_PERIOD_$(CONFIG)) REF_PERIOD=$(call sdc_param,$*,REF_PERIOD_$(CONFIG))

.PHONY: check-sdc check-sdc-bad \
	$(foreach case,chip_a chip_b,sdc-netlist-$(case) check-sdc-$(case) check-sdc-bad-$(case))

check-sdc: $(addprefix check-sdc-,$(SDC_CASES))
check-sdc-bad: $(addprefix check-sdc-bad-,$(SDC_CASES))

sdc-netlist-chip_a sdc-netlist-chip_b: sdc-netlist-%:
	@test -n "$(call sdc_param,$*,MAIN_PERIOD_$(CONFIG))" || \
	  { echo "check-sdc: no MAIN_PERIOD_$(CONFIG) in tests/cases/$*/params.mk" >&2; exit 1; }
	@$(if $(filter $*,$(TOP)),:,$(MAKE) --no-print-directory TOP=$* $(BUILD)/$*/synth/$*.v)

check-sdc-chip_a check-sdc-bad-chip_a: sdc-netlist-chip_a
check-sdc-chip_b check-sdc-bad-chip_b: sdc-netlist-chip_b

# the constraints of both modes against the synthesized top, one process a mode
check-sdc-chip_a check-sdc-chip_b: check-sdc-%:
	@for mode in func ref; do \
	  $(SDC_ENV) CHECK_MODE=$$mode CHECK_SDC=tests/cases/$*/sdc/$$mode.sdc PARTITIONS_DIR=$(BUILD)/$*/views \
	  CHECK_WRITTEN=$(BUILD)/$*/check_sdc_$$mode.sdc \
	    openroad -no_init -no_splash -exit flow/top/check_sdc.tcl > $(BUILD)/$*/check_sdc_$$mode.log 2>&1; \
	  status=$$?; grep '^check_sdc:' $(BUILD)/$*/check_sdc_$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^check_sdc: $$mode passed" $(BUILD)/$*/check_sdc_$$mode.log; then \
	    echo "check-sdc: $* $$mode failed, see $(BUILD)/$*/check_sdc_$$mode.log" >&2; exit 1; fi; \
	done

# bad inputs: lane delays from a zero period, a link summary whose clock
# tree paths are 30 ps longer than its Liberty files say, and on chip_b the
# first arrangement's four-link lane budgets
check-sdc-bad-chip_a check-sdc-bad-chip_b: check-sdc-bad-%:
	rm -rf $(BUILD)/$*/bad_sdc && mkdir -p $(BUILD)/$*/bad_sdc
	cp -r $(BUILD)/$*/views/. $(BUILD)/$*/bad_sdc/views
	awk '$$1 ~ /^tree_path_/ {$$2 += 30; $$3 += 30} {print}' $(BUILD)/$*/views/link_ctrl/views/summary.txt \
	  > $(BUILD)/$*/bad_sdc/views/link_ctrl/views/summary.txt
	@for case in $(SDC_BAD_$*); do \
	  sdc=tests/cases/$*/sdc/func.sdc; views=$(BUILD)/$*/views; \
	  if [ $$case = summary ]; then views=$(BUILD)/$*/bad_sdc/views; else sdc=tests/cases/$*/bad/$$case; fi; \
	  log=$(BUILD)/$*/bad_sdc/$${case%.sdc}.log; \
	  if $(SDC_ENV) CHECK_MODE=func CHECK_SDC=$$sdc PARTITIONS_DIR=$$views CHECK_WRITTEN=$${log%.log}.sdc \
	      openroad -no_init -no_splash -exit flow/top/check_sdc.tcl > $$log 2>&1; then \
	    echo "check-sdc-bad: the $* $$case case passed" >&2; exit 1; fi; \
	  grep -q "^check_sdc: FAIL func lane delays outside their bounds" $$log || \
	    { echo "check-sdc-bad: the $* $$case case failed for another reason, see $$log" >&2; exit 1; }; \
	  grep "^check_sdc: FAIL" $$log | head -n 2; \
	done
	@echo "check-sdc-bad: every bad case of $* refused"
