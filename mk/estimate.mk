# post-route estimate: the fit of each case's figures on its previous
# route, the per-net trace of a routed top of the tool, the fit on the
# calibration tops, and the check of each branch's extracted less estimated
# arrival against the extraction share

# Each case's figures are fitted on its own baseline route and read by the
# tool's tree step through this variable. The reduced configuration has
# files of its own, and the calibration tops keep the calibration fit.
ESTIMATE_CASE_FIGURES = $(if $(filter calibration/%,$(TOP)),$(ESTIMATE_CALIBRATION_FIGURES),flow/top/estimate_$(TOP)$(if $(filter reduced,$(CONFIG)),_reduced).tsv)
export ESTIMATE_CASE_FIGURES
ESTIMATE_CALIBRATION_FIGURES := flow/top/estimate.tsv
ESTIMATE_FIGURES ?= $(ESTIMATE_CASE_FIGURES)
ESTIMATE_SHARE := 8
ESTIMATE_JOBS ?= 3
ESTIMATE_REACH ?= 0.5

# One routed top of the tool's flow, by default the first arrangement of
# this CONFIG. Any other top (a calibration top, or one built in another
# checkout) is named by its flow folder, views and constraints.
ESTIMATE_RUN ?= $(BUILD)/chip_a/gresik
ESTIMATE_DESIGN ?= chip_a
ESTIMATE_VIEWS ?= $(BUILD)/chip_a/views
ESTIMATE_SDC ?= tests/cases/chip_a/sdc
ESTIMATE_OUT ?= $(BUILD)/estimate/chip_a

# retimed: the applied trunk timed again with ESTIMATE_FIGURES; applied: the
# arrivals that the tool measured in its applied round
ESTIMATE_ARRIVALS ?= retimed

ESTIMATE_ENV = PARTITIONS_DIR=$(ESTIMATE_VIEWS) TOP_MASTERS="$$(find $(ESTIMATE_VIEWS) -mindepth 1 -maxdepth 1 -type d -printf '%f ')" \
  MAIN_PERIOD=$(MAIN_PERIOD) REF_PERIOD=$(REF_PERIOD)

.PHONY: trace estimate-check estimate-check-a estimate-check-b estimate-check-d estimate-check-calibration estimate-fit \
  estimate-check-bad estimate-fit-route estimate-fit-route-bad estimate-terms-check estimate-terms-check-bad

# the previous route of the case: its baseline's seed 1, routed and extracted
ESTIMATE_SOURCE ?= $(BUILD)/$(TOP)/baseline/seed1
ESTIMATE_ROUTE_OUT ?= $(BUILD)/estimate/$(TOP)/route

# The tool's runs are refused here by folder, and by trace_route.tcl by
# content (nets of the trunk rule), so that no judged trunk is fitted.
estimate-fit-route:
	test "$$(basename $$(dirname $(ESTIMATE_SOURCE)))" = baseline || \
	  { echo "estimate-fit-route: $(ESTIMATE_SOURCE) is not a baseline run; the estimate is fitted on the baseline route alone" >&2; exit 1; }
	for file in $(ESTIMATE_SOURCE)/route/$(DESIGN).odb $(ESTIMATE_SOURCE)/extract/slow.spef; do \
	  test -s $$file || { echo "estimate-fit-route: $$file not found" >&2; exit 1; }; done
	mkdir -p $(ESTIMATE_ROUTE_OUT)
	TRACE_DB=$(ESTIMATE_SOURCE)/route/$(DESIGN).odb TRACE_OUT=$(ESTIMATE_ROUTE_OUT)/dump.txt \
	  openroad -no_init -no_splash -exit flow/judge/trace_route.tcl > $(ESTIMATE_ROUTE_OUT)/trace.log 2>&1 \
	  || { tail -n 5 $(ESTIMATE_ROUTE_OUT)/trace.log; exit 1; }
	grep '^trace_route:' $(ESTIMATE_ROUTE_OUT)/trace.log
	python3 flow/judge/trace_route.py $(ESTIMATE_ROUTE_OUT)/dump.txt $(ESTIMATE_REACH) $(ESTIMATE_CALIBRATION_FIGURES) \
	  > $(ESTIMATE_ROUTE_OUT)/geometry.tsv
	python3 flow/judge/trace_spef.py $(ESTIMATE_ROUTE_OUT)/geometry.tsv $(ESTIMATE_SOURCE)/extract/slow.spef \
	  > $(ESTIMATE_ROUTE_OUT)/trace.tsv
	python3 flow/judge/estimate_fit.py --route $(ESTIMATE_SOURCE) $(ESTIMATE_CASE_FIGURES) \
	  "make estimate-fit-route TOP=$(TOP) CONFIG=$(CONFIG)" $(TOP)=$(ESTIMATE_ROUTE_OUT)/trace.tsv \
	  > $(ESTIMATE_ROUTE_OUT)/fit.txt
	cat $(ESTIMATE_ROUTE_OUT)/fit.txt

# trace_route.py against the timing jobs' own measure, on the nets of the
# fit with the most wire on the clock layers and below them
ESTIMATE_TERMS_COUNT ?= 20
estimate-terms-check:
	test -s $(ESTIMATE_ROUTE_OUT)/geometry.tsv || { echo "estimate-terms-check: run estimate-fit-route first" >&2; exit 1; }
	CHECK_DB=$(ESTIMATE_SOURCE)/route/$(DESIGN).odb CHECK_GEOMETRY=$(ESTIMATE_ROUTE_OUT)/geometry.tsv \
	CHECK_REACH=$(ESTIMATE_REACH) CHECK_COUNT=$(ESTIMATE_TERMS_COUNT) \
	  openroad -no_init -no_splash -exit flow/judge/route_terms_check.tcl > $(ESTIMATE_ROUTE_OUT)/terms_check.log 2>&1 \
	  || { tail -n 5 $(ESTIMATE_ROUTE_OUT)/terms_check.log; exit 1; }
	grep '^route_terms_check:' $(ESTIMATE_ROUTE_OUT)/terms_check.log

# bad input: the terms measured with three times the strap reach
estimate-terms-check-bad:
	test -s $(ESTIMATE_ROUTE_OUT)/dump.txt || { echo "estimate-terms-check-bad: run estimate-fit-route first" >&2; exit 1; }
	mkdir -p $(ESTIMATE_ROUTE_OUT)/bad
	python3 flow/judge/trace_route.py $(ESTIMATE_ROUTE_OUT)/dump.txt 1.5 $(ESTIMATE_CALIBRATION_FIGURES) \
	  > $(ESTIMATE_ROUTE_OUT)/bad/geometry.tsv
	if CHECK_DB=$(ESTIMATE_SOURCE)/route/$(DESIGN).odb CHECK_GEOMETRY=$(ESTIMATE_ROUTE_OUT)/bad/geometry.tsv \
	    CHECK_REACH=$(ESTIMATE_REACH) CHECK_COUNT=$(ESTIMATE_TERMS_COUNT) \
	    openroad -no_init -no_splash -exit flow/judge/route_terms_check.tcl > $(ESTIMATE_ROUTE_OUT)/bad/terms_check.log 2>&1; then \
	  echo "estimate-terms-check-bad: terms of another strap reach passed" >&2; exit 1; fi
	grep -q "differ from the timing jobs' measure" $(ESTIMATE_ROUTE_OUT)/bad/terms_check.log
	grep '^route_terms_check:' $(ESTIMATE_ROUTE_OUT)/bad/terms_check.log | tail -n 1
	@echo "estimate-terms-check-bad: refused"

# bad inputs: the tool's run of the same case, by its folder, and the same
# run behind a folder called baseline, by its content
estimate-fit-route-bad:
	rm -rf $(BUILD)/estimate/$(TOP)/route-bad && mkdir -p $(BUILD)/estimate/$(TOP)/route-bad/baseline/seed1
	if $(MAKE) --no-print-directory estimate-fit-route ESTIMATE_SOURCE=$(BUILD)/$(TOP)/gresik/seed1 \
	    ESTIMATE_ROUTE_OUT=$(BUILD)/estimate/$(TOP)/route-bad/folder ESTIMATE_CASE_FIGURES=$(BUILD)/estimate/$(TOP)/route-bad/folder.tsv \
	    > $(BUILD)/estimate/$(TOP)/route-bad/folder.log 2>&1; then \
	  echo "estimate-fit-route-bad: the tool's run was fitted" >&2; exit 1; fi
	grep -q "is not a baseline run" $(BUILD)/estimate/$(TOP)/route-bad/folder.log
	for part in route extract; do \
	  ln -s $(abspath $(BUILD)/$(TOP)/gresik/seed1/$$part) $(BUILD)/estimate/$(TOP)/route-bad/baseline/seed1/$$part; done
	if $(MAKE) --no-print-directory estimate-fit-route ESTIMATE_SOURCE=$(BUILD)/estimate/$(TOP)/route-bad/baseline/seed1 \
	    ESTIMATE_ROUTE_OUT=$(BUILD)/estimate/$(TOP)/route-bad/content ESTIMATE_CASE_FIGURES=$(BUILD)/estimate/$(TOP)/route-bad/content.tsv \
	    > $(BUILD)/estimate/$(TOP)/route-bad/content.log 2>&1; then \
	  echo "estimate-fit-route-bad: the tool's route behind a folder called baseline was fitted" >&2; exit 1; fi
	grep -q "nets of rule gresik_trunk, a route of the tool" $(BUILD)/estimate/$(TOP)/route-bad/content.log
	@echo "estimate-fit-route-bad: refused"

trace:
	for file in $(ESTIMATE_RUN)/cts/$(ESTIMATE_DESIGN).odb $(ESTIMATE_RUN)/cts/trunk/problem.txt \
	    $(ESTIMATE_RUN)/seed1/route/$(ESTIMATE_DESIGN).odb $(ESTIMATE_RUN)/seed1/extract/slow.spef; do \
	  test -s $$file || { echo "trace: $$file not found" >&2; exit 1; }; done
	mkdir -p $(ESTIMATE_OUT)
	$(ESTIMATE_ENV) TRACE_GR_DB=$(ESTIMATE_RUN)/cts/$(ESTIMATE_DESIGN).odb TRACE_PROBLEM=$(ESTIMATE_RUN)/cts/trunk/problem.txt \
	TRACE_ROUTED_DB=$(ESTIMATE_RUN)/seed1/route/$(ESTIMATE_DESIGN).odb TRACE_REACH=$(ESTIMATE_REACH) \
	TRACE_OUT=$(ESTIMATE_OUT)/geometry.tsv \
	  openroad -no_init -no_splash -threads $(ESTIMATE_JOBS) -exit flow/judge/trace_nets.tcl > $(ESTIMATE_OUT)/trace.log 2>&1 \
	  || { tail -n 5 $(ESTIMATE_OUT)/trace.log; exit 1; }
	python3 flow/judge/trace_spef.py $(ESTIMATE_OUT)/geometry.tsv $(ESTIMATE_RUN)/seed1/extract/slow.spef \
	  > $(ESTIMATE_OUT)/trace.tsv
	grep '^trace:' $(ESTIMATE_OUT)/trace.log

# extracted arrivals by the tool's own timer on the routed top, estimated ones
# on the tree step's database, then the spread of their difference per
# corner, mode and side
estimate-check:
	for file in $(ESTIMATE_RUN)/cts/$(ESTIMATE_DESIGN).odb $(ESTIMATE_RUN)/cts/trunk/arrivals.tsv \
	    $(ESTIMATE_RUN)/seed1/route/$(ESTIMATE_DESIGN).odb $(ESTIMATE_RUN)/seed1/extract/slow.spef \
	    $(ESTIMATE_RUN)/seed1/extract/fast.spef $(if $(filter retimed,$(ESTIMATE_ARRIVALS)),$(ESTIMATE_FIGURES)); do \
	  test -s $$file || { echo "estimate-check: $$file not found" >&2; exit 1; }; done
	mkdir -p $(ESTIMATE_OUT)
	$(ESTIMATE_ENV) ARRIVALS_DB=$(ESTIMATE_RUN)/seed1/route/$(ESTIMATE_DESIGN).odb ARRIVALS_SPEF=$(ESTIMATE_RUN)/seed1/extract \
	ARRIVALS_FIGURES= ARRIVALS_LAYER_RC= ARRIVALS_SDC=$(ESTIMATE_SDC) ARRIVALS_JOBS=$(ESTIMATE_JOBS) \
	ARRIVALS_OUT=$(ESTIMATE_OUT)/extracted.tsv \
	  openroad -no_init -no_splash -exit flow/judge/estimate_arrivals.tcl > $(ESTIMATE_OUT)/extracted.log 2>&1 \
	  || { tail -n 5 $(ESTIMATE_OUT)/extracted.log; exit 1; }
ifeq ($(ESTIMATE_ARRIVALS),retimed)
	$(ESTIMATE_ENV) ARRIVALS_DB=$(ESTIMATE_RUN)/cts/$(ESTIMATE_DESIGN).odb ARRIVALS_SPEF= \
	ARRIVALS_FIGURES=$(ESTIMATE_FIGURES) ARRIVALS_LAYER_RC= ARRIVALS_SDC=$(ESTIMATE_SDC) ARRIVALS_JOBS=$(ESTIMATE_JOBS) \
	ARRIVALS_OUT=$(ESTIMATE_OUT)/estimated.tsv \
	  openroad -no_init -no_splash -exit flow/judge/estimate_arrivals.tcl > $(ESTIMATE_OUT)/estimated.log 2>&1 \
	  || { tail -n 5 $(ESTIMATE_OUT)/estimated.log; exit 1; }
else
	cp $(ESTIMATE_RUN)/cts/trunk/arrivals.tsv $(ESTIMATE_OUT)/estimated.tsv
endif
	tclsh flow/judge/branch_diff.tcl $(ESTIMATE_OUT)/estimated.tsv $(ESTIMATE_OUT)/extracted.tsv > $(ESTIMATE_OUT)/branch_diff.tsv
	tclsh flow/judge/estimate_check.tcl $(ESTIMATE_OUT)/branch_diff.tsv $(ESTIMATE_SHARE)

estimate-check-a:
	$(MAKE) --no-print-directory TOP=chip_a estimate-check

estimate-check-b:
	$(MAKE) --no-print-directory TOP=chip_b estimate-check ESTIMATE_RUN=$(BUILD)/chip_b/gresik ESTIMATE_DESIGN=chip_b \
	  ESTIMATE_VIEWS=$(BUILD)/chip_b/views ESTIMATE_SDC=tests/cases/chip_b/sdc ESTIMATE_OUT=$(BUILD)/estimate/chip_b

# the drop's incremental and scratch tops, both checked before the target fails
estimate-check-d:
	@failed=; \
	for flow in incremental gresik; do \
	  echo "chip_a_drop $$flow:"; \
	  $(MAKE) --no-print-directory TOP=chip_a_drop estimate-check ESTIMATE_RUN=$(BUILD)/chip_a_drop/$$flow \
	    ESTIMATE_DESIGN=chip_a ESTIMATE_VIEWS=$(BUILD)/chip_a_drop/views ESTIMATE_SDC=tests/cases/chip_a/sdc \
	    ESTIMATE_OUT=$(BUILD)/estimate/chip_a_drop/$$flow || failed="$$failed $$flow"; \
	done; \
	if [ -n "$$failed" ]; then echo "estimate-check-d: over the share on$$failed" >&2; exit 1; fi

# calibration tops, as listed by calibration-tops; paths are relative to
# CALIBRATION_ROOT, the checkout that built them
CALIBRATION_ROOT ?= .
CALIBRATION_LIST ?= $(CALIBRATION_ROOT)/build/reduced/calibration/tops.tsv

# every top is checked and each spread printed before the target fails
estimate-check-calibration:
	test -s $(CALIBRATION_LIST) || { echo "estimate-check-calibration: $(CALIBRATION_LIST) not found" >&2; exit 1; }
	@failed=; \
	while IFS='	' read -r name array side channel design sdc views global routed rest; do \
	  test "$$name" = case && continue; \
	  run=$$(dirname $$(dirname $$(dirname $$routed))); \
	  echo "$$name:"; \
	  $(MAKE) --no-print-directory CONFIG=reduced TOP=chip_a estimate-check ESTIMATE_RUN=$(CALIBRATION_ROOT)/$$run \
	    ESTIMATE_DESIGN=$$design ESTIMATE_VIEWS=$(CALIBRATION_ROOT)/$$views ESTIMATE_SDC=$(CALIBRATION_ROOT)/$$sdc \
	    ESTIMATE_FIGURES=$(ESTIMATE_CALIBRATION_FIGURES) ESTIMATE_OUT=build/reduced/estimate/calibration/$$name \
	    || failed="$$failed $$name"; \
	done < $(CALIBRATION_LIST); \
	if [ -n "$$failed" ]; then echo "estimate-check-calibration: over the share on$$failed" >&2; exit 1; fi

# the figures, fitted on the trace of every calibration top
estimate-fit:
	test -s $(CALIBRATION_LIST) || { echo "estimate-fit: $(CALIBRATION_LIST) not found" >&2; exit 1; }
	@traces=; \
	while IFS='	' read -r name array side channel design sdc views global routed rest; do \
	  test "$$name" = case && continue; \
	  run=$$(dirname $$(dirname $$(dirname $$routed))); \
	  $(MAKE) --no-print-directory CONFIG=reduced TOP=chip_a trace ESTIMATE_RUN=$(CALIBRATION_ROOT)/$$run \
	    ESTIMATE_DESIGN=$$design ESTIMATE_VIEWS=$(CALIBRATION_ROOT)/$$views \
	    ESTIMATE_OUT=build/reduced/estimate/calibration/$$name || exit 1; \
	  traces="$$traces $$name=build/reduced/estimate/calibration/$$name/trace.tsv"; \
	done < $(CALIBRATION_LIST); \
	python3 flow/judge/estimate_fit.py $(ESTIMATE_CALIBRATION_FIGURES) "make estimate-fit" $$traces \
	  > build/reduced/estimate/calibration/fit.txt; \
	status=$$?; cat build/reduced/estimate/calibration/fit.txt; exit $$status

# bad input: the first arrangement timed with every capacitance figure of the
# estimate doubled must leave the share
estimate-check-bad:
	mkdir -p $(BUILD)/estimate/bad
	awk -F '\t' -v OFS='\t' '$$1 == "cap" {$$3 *= 2} {print}' $(ESTIMATE_FIGURES) > $(BUILD)/estimate/bad/figures.tsv
	if $(MAKE) --no-print-directory estimate-check ESTIMATE_FIGURES=$(BUILD)/estimate/bad/figures.tsv \
	    ESTIMATE_OUT=$(BUILD)/estimate/bad > $(BUILD)/estimate/bad/make.log 2>&1; then \
	  echo "estimate-check-bad: doubled capacitance figures passed the check" >&2; exit 1; fi
	grep -q "exceeds the extraction share" $(BUILD)/estimate/bad/make.log || \
	  { tail -n 5 $(BUILD)/estimate/bad/make.log; exit 1; }
	grep '^estimate_check:' $(BUILD)/estimate/bad/make.log
	@echo "estimate-check-bad: refused"
