PARTITIONS := link_ctrl crypto_engine hub
# the second arrangement's hub and the crypto engine's netlist drop
PARTITIONS_SECOND := hub_b crypto_drop
PARTITION_CORES ?= 4
PARTITION_BUILD := $(BUILD)/partitions
PARTITION_FLOW := flow/partition
SUMMARY_KEYS := period_ps cells std_cell_area_um2 macro_area_um2 utilization_pct \
	setup_slack_slow_ps hold_slack_slow_ps setup_slack_fast_ps hold_slack_fast_ps \
	tree_path_slow_ps tree_path_fast_ps flow_minutes
PARTITION_VIEWS := $(foreach name,$(PARTITIONS),$(PARTITION_BUILD)/$(name)/views/summary.txt)

# A partition built from another one's sources names them and its master
# here. The drop keeps the die, pins and macro sites of the first hardening.
PARTITION_MASTER_crypto_drop := crypto_engine
PARTITION_INPUTS_crypto_drop := tests/cases/crypto_engine/rtl/crypto_engine_fifo.sv tests/cases/crypto_engine/flow/constraints.sdc \
	$(PARTITION_BUILD)/crypto_drop/kept/floorplan.def
PARTITION_SDC_crypto_drop := tests/cases/crypto_engine/flow/constraints.sdc
PARTITION_SAME_ABSTRACT_crypto_drop := crypto_engine
PARTITION_INPUTS_hub_b := tests/cases/hub/rtl tests/cases/hub/flow/constraints.sdc
PARTITION_SDC_hub_b := tests/cases/hub/flow/constraints.sdc
partition_master = $(or $(PARTITION_MASTER_$(1)),$(1))

.PHONY: partitions partitions-second check-views-bad check-reset check-reset-bad \
	check-crossing check-crossing-second check-crossing-bad \
	$(addprefix partition-,$(PARTITIONS) $(PARTITIONS_SECOND))

partitions: $(PARTITION_VIEWS)
	@cat $^

partitions-second: $(foreach name,$(PARTITIONS_SECOND),$(PARTITION_BUILD)/$(name)/views/summary.txt)
	@cat $^

$(addprefix partition-,$(PARTITIONS) $(PARTITIONS_SECOND)): partition-%: $(PARTITION_BUILD)/%/views/summary.txt

# stamps
$(PARTITION_BUILD)/%/flow.stamp: FORCE
	@HASH_EXTRA="$(CONFIG)" scripts/inputs-hash $@ $(wildcard tests/cases/$*/rtl) tests/cases/$*/params.mk \
	  tests/cases/$*/flow $(PARTITION_FLOW)/partition.mk $(PARTITION_FLOW)/pdn.tcl \
	  $(PARTITION_FLOW)/io_keepout.tcl $(PARTITION_INPUTS_$*)

$(PARTITION_BUILD)/crypto_drop/flow.stamp: $(PARTITION_BUILD)/crypto_drop/kept/floorplan.def

$(PARTITION_BUILD)/crypto_drop/kept/floorplan.def: $(PARTITION_BUILD)/crypto_engine/views/summary.txt \
    $(PARTITION_FLOW)/keep_floorplan.tcl
	mkdir -p $(@D)
	KEEP_DB=$(<D)/crypto_engine.odb KEEP_DIR=$(@D) openroad -no_init -no_splash -exit \
	  $(PARTITION_FLOW)/keep_floorplan.tcl > $(@D).log 2>&1 || { tail -n 5 $(@D).log; exit 1; }

$(PARTITION_BUILD)/%/views.stamp: FORCE | $(PARTITION_BUILD)/%/flow.done
	@scripts/inputs-hash $@ $(PARTITION_FLOW)/views.tcl $(PARTITION_FLOW)/views.sdc \
	  $(PARTITION_FLOW)/check_liberty.tcl $(PARTITION_FLOW)/check_abstract.tcl \
	  $(if $(PARTITION_SAME_ABSTRACT_$*),$(PARTITION_FLOW)/check_same_abstract.tcl)

# ORFS run
# The flow's own make runs without this make's flags, so that it takes no
# job slots and sees none of the command-line variables.
ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/tests/cases/$*/flow/config.mk WORK_HOME=. \
	PARTITION_CONFIG=$(CONFIG) NUM_CORES=$(PARTITION_CORES)

$(PARTITION_BUILD)/%/flow.done: $(PARTITION_BUILD)/%/flow.stamp
	rm -rf $(@D)/results $(@D)/logs $(@D)/objects $(@D)/reports $@
	@echo "partition $*: ORFS $(CONFIG), log in $(@D)/flow.log"
	@start=$$(date +%s); \
	if ! (cd $(@D) && $(ORFS) finish > flow.log 2>&1); then \
	  grep -E 'ERROR|Error' $(@D)/flow.log | tail -n 5; \
	  echo "partition $*: ORFS failed, see $(@D)/flow.log" >&2; exit 1; fi; \
	echo "flow_minutes $$(( ($$(date +%s) - start + 30) / 60 ))" > $@

# views, one corner per session, the two sessions side by side
# They are written into views.new and moved into place at the end, so that
# a top reading the previous views never finds a half-written set.
$(PARTITION_BUILD)/%/views/summary.txt: $(PARTITION_BUILD)/%/flow.done $(PARTITION_BUILD)/%/views.stamp
	rm -rf $(@D).new && mkdir -p $(@D).new
	for corner in slow fast; do \
	  (cd $(PARTITION_BUILD)/$* && $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(PARTITION_FLOW)/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEWS_CORNER=$$corner VIEWS_DIR=views.new \
	    PARTITION_FLOW=$(CURDIR)/$(PARTITION_FLOW) \
	    PARTITION_SDC=$(CURDIR)/$(or $(PARTITION_SDC_$*),tests/cases/$*/flow/constraints.sdc) \
	    > views.new/views_$$corner.log 2>&1 || touch views.new/$$corner.failed) & \
	done; wait
	for corner in slow fast; do \
	  test ! -e $(@D).new/$$corner.failed || { echo "partition $*: views at $$corner failed" >&2; exit 1; }; \
	  test -s $(@D).new/$(call partition_master,$*)_$$corner.lib || { echo "partition $*: no $$corner Liberty" >&2; exit 1; }; \
	done
	tclsh $(PARTITION_FLOW)/check_liberty.tcl $(@D).new/$(call partition_master,$*)_slow.lib $(call partition_master,$*) clk > $(@D).new/checks.log
	tclsh $(PARTITION_FLOW)/check_liberty.tcl $(@D).new/$(call partition_master,$*)_fast.lib $(call partition_master,$*) clk >> $(@D).new/checks.log
	tclsh $(PARTITION_FLOW)/check_abstract.tcl $(@D).new/$(call partition_master,$*).lef $(call partition_master,$*) >> $(@D).new/checks.log
	$(if $(PARTITION_SAME_ABSTRACT_$*),tclsh $(PARTITION_FLOW)/check_same_abstract.tcl \
	  $(PARTITION_BUILD)/$(PARTITION_SAME_ABSTRACT_$*)/views/$(call partition_master,$*).lef \
	  $(@D).new/$(call partition_master,$*).lef $(call partition_master,$*) >> $(@D).new/checks.log)
	for type in odb gds v; do \
	  cp $(PARTITION_BUILD)/$*/results/asap7/$(call partition_master,$*)/base/6_final.$$type \
	    $(@D).new/$(call partition_master,$*).$$type || exit 1; \
	done
	{ echo "partition $*"; echo "config $(CONFIG)"; cat $(@D).new/figures_slow.txt $(@D).new/figures_fast.txt; \
	  sed -n 's/^check_liberty: ok: .*_\(slow\|fast\)\.lib .* min \(\S*\) max \(\S*\)$$/tree_path_\1_ps \2 \3/p' $(@D).new/checks.log; \
	  cat $<; } > $(@D).new/summary.txt
	@for key in $(SUMMARY_KEYS); do \
	  grep -q "^$$key " $(@D).new/summary.txt || { echo "partition $*: summary lacks $$key" >&2; exit 1; }; \
	done
	rm -rf $(@D) && mv $(@D).new $(@D)

# reset structure of the hardened partitions
# The top's hold exception into rst_n rests on this check. It reads the final
# database where the flow left it, so it never starts a partition build.
RESET_CHECK = openroad -no_init -no_splash -exit $(PARTITION_FLOW)/check_reset.tcl

check-reset:
	@status=0; for name in $(PARTITIONS); do \
	  out=$(PARTITION_BUILD)/$$name/reset_check; mkdir -p $$out; \
	  RESET_TOP=$$name RESET_DESIGN=$(PARTITION_BUILD)/$$name/results/asap7/$$name/base/6_final.odb \
	    $(RESET_CHECK) > $$out/check.log 2>&1; \
	  code=$$?; grep '^check_reset:' $$out/check.log; \
	  if [ $$code -ne 0 ] || ! grep -q "^check_reset: $$name passed" $$out/check.log; then \
	    echo "check-reset: $$name failed, see $$out/check.log" >&2; status=1; fi; \
	done; exit $$status

# reset crossings of the hardened partitions
# An output towards the other clock domain may change only at an edge of the
# partition's own clock, so no timed path may run from rst_n to it once the
# preset and clear arcs are timed. The outputs are listed in CROSSING_LIST.
CROSSING_CHECK = openroad -no_init -no_splash -exit $(PARTITION_FLOW)/check_crossing.tcl
CROSSING_LIST := $(PARTITION_FLOW)/crossing_outputs.txt
CROSSING_PARTITIONS = $(PARTITIONS)

check-crossing-second: CROSSING_PARTITIONS = $(PARTITIONS_SECOND)

check-crossing check-crossing-second:
	@status=0; for pair in $(foreach name,$(CROSSING_PARTITIONS),$(name):$(call partition_master,$(name))); do \
	  name=$${pair%%:*}; master=$${pair#*:}; out=$(PARTITION_BUILD)/$$name/crossing_check; mkdir -p $$out; \
	  CROSSING_NAME=$$name CROSSING_LIST=$(CROSSING_LIST) \
	    CROSSING_DESIGN=$(PARTITION_BUILD)/$$name/results/asap7/$$master/base/6_final.odb \
	    $(CROSSING_CHECK) > $$out/check.log 2>&1; \
	  code=$$?; grep '^check_crossing:' $$out/check.log; \
	  if [ $$code -ne 0 ] || ! grep -q "^check_crossing: $$name passed" $$out/check.log; then \
	    echo "$@: $$name failed, see $$out/check.log" >&2; status=1; fi; \
	done; exit $$status

# bad inputs
# Each check must fail on its bad input with its own message. A crash or a
# parse error does not count.
VIEWS_BAD := tests/cases/views-bad

check-views-bad:
	@mkdir -p $(BUILD)
	@if tclsh $(PARTITION_FLOW)/check_liberty.tcl $(VIEWS_BAD)/no_tree_arcs.lib hub clk 2> $(BUILD)/views-bad-liberty.log; then \
	  echo "check-views-bad: the Liberty without tree arcs passed" >&2; exit 1; fi
	@grep -q 'has no min_clock_tree_path arc' $(BUILD)/views-bad-liberty.log || \
	  { cat $(BUILD)/views-bad-liberty.log; echo "check-views-bad: the Liberty check failed for another reason" >&2; exit 1; }
	@if tclsh $(PARTITION_FLOW)/check_abstract.tcl $(VIEWS_BAD)/m6_obstruction.lef hub 2> $(BUILD)/views-bad-lef.log; then \
	  echo "check-views-bad: the LEF with an M6 obstruction passed" >&2; exit 1; fi
	@grep -q 'FAIL: hub blocks M6' $(BUILD)/views-bad-lef.log || \
	  { cat $(BUILD)/views-bad-lef.log; echo "check-views-bad: the LEF check failed for another reason" >&2; exit 1; }
	@if tclsh $(PARTITION_FLOW)/check_same_abstract.tcl $(VIEWS_BAD)/drop_first.lef $(VIEWS_BAD)/drop_moved_clock.lef \
	    crypto_engine 2> $(BUILD)/views-bad-same.log; then \
	  echo "check-views-bad: the drop with a moved clock pin passed" >&2; exit 1; fi
	@grep -q 'pin clk moved' $(BUILD)/views-bad-same.log || \
	  { cat $(BUILD)/views-bad-same.log; echo "check-views-bad: the abstract comparison failed for another reason" >&2; exit 1; }
	@cat $(BUILD)/views-bad-liberty.log $(BUILD)/views-bad-lef.log $(BUILD)/views-bad-same.log
	@echo "check-views-bad: every check fails on its bad input"

RESET_BAD := tests/cases/reset-bad

check-reset-bad:
	@mkdir -p $(BUILD)/reset-bad
	@for case in data_pin:'reaches the data pin data_reg/D' one_stage:'reset pins of 1 registers'; do \
	  name=$${case%%:*}; message=$${case#*:}; log=$(BUILD)/reset-bad/$$name.log; \
	  if RESET_TOP=$$name RESET_DESIGN=$(RESET_BAD)/$$name.v $(RESET_CHECK) > $$log 2>&1; then \
	    echo "check-reset-bad: $$name passed" >&2; exit 1; fi; \
	  grep -q "^check_reset: FAIL $$name .*$$message" $$log || \
	    { echo "check-reset-bad: $$name failed for another reason, see $$log" >&2; exit 1; }; \
	  grep '^check_reset: FAIL' $$log; \
	done
	@echo "check-reset-bad: both bad netlists refused"

# The valid register is cleared by the synchronizer and the data register has
# no reset, so exactly the path to cry_valid must be found. The ready input
# is taken in two registers, one of them outside the listed pattern.
CROSSING_BAD := tests/cases/crossing-bad

check-crossing-bad:
	@mkdir -p $(BUILD)/crossing-bad
	@log=$(BUILD)/crossing-bad/clear_output.log; \
	if CROSSING_NAME=clear_output CROSSING_DESIGN=$(CROSSING_BAD)/clear_output.v \
	    CROSSING_LIST=$(CROSSING_BAD)/crossing_outputs.txt $(CROSSING_CHECK) > $$log 2>&1; then \
	  echo "check-crossing-bad: clear_output passed" >&2; exit 1; fi; \
	grep -qx 'check_crossing: FAIL clear_output path rst_n -> sync1_reg/RESETN -> valid_reg/RESETN -> cry_valid' $$log && \
	  grep -q '^check_crossing: FAIL clear_output input cry_ready reaches 2 registers' $$log && \
	  [ "$$(grep -c '^check_crossing: FAIL' $$log)" -eq 3 ] || \
	  { echo "check-crossing-bad: clear_output failed for another reason, see $$log" >&2; exit 1; }; \
	grep '^check_crossing: FAIL' $$log
	@echo "check-crossing-bad: the output cleared from the synchronizer and the ready taken twice refused"

.PRECIOUS: $(PARTITION_BUILD)/%/flow.stamp $(PARTITION_BUILD)/%/views.stamp $(PARTITION_BUILD)/%/flow.done
