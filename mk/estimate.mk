# post-route estimate: the per-net trace of a routed top of the tool, the fit
# of the estimate's figures on the calibration tops, and the check of each
# branch's extracted less estimated arrival against the extraction share
ESTIMATE_FIGURES ?= flow/top/estimate.tsv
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

.PHONY: trace estimate-check estimate-check-a estimate-check-b estimate-check-calibration estimate-fit estimate-check-bad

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
	    ESTIMATE_OUT=build/reduced/estimate/calibration/$$name || failed="$$failed $$name"; \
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
	python3 flow/judge/estimate_fit.py $(ESTIMATE_FIGURES) "make estimate-fit" $$traces \
	  | tee build/reduced/estimate/calibration/fit.txt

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
