# trunk capacitance by part, on the routed top and its slow-corner SPEF
BREAKDOWN_FLOWS ?= baseline gresik
BREAKDOWN_SEED ?= 1

.PHONY: breakdown-a
breakdown-a: $(foreach flow,$(BREAKDOWN_FLOWS),$(BUILD)/chip_a/$(flow)/seed$(BREAKDOWN_SEED)/breakdown.tsv)
	@printf 'part'; for flow in $(BREAKDOWN_FLOWS); do printf '\t%s' $$flow; done; echo
	@cut -f1 $< | tail -n +2 | grep -v '^#' | while read -r part; do \
	  printf '%s' "$$part"; \
	  for file in $^; do printf '\t%s' "$$(awk -F'\t' -v part="$$part" '$$1 == part {print $$2}' $$file)"; done; echo; \
	done

# Redone on every call, and read from a finished run only, so that it never
# starts a stage of the flow. The parts must add up to the judge's figure,
# or the walk has missed a net.
$(BUILD)/chip_a/%/breakdown.tsv: FORCE
	for file in $(@D)/figures.tsv $(@D)/extract/slow.spef $(@D)/route/chip_a.odb; do \
	  test -f $$file || { echo "breakdown: $$file not found" >&2; exit 1; }; done
	flow=$$(echo $* | cut -d/ -f1); plan=$(BUILD)/chip_a/$$flow/cts/trunk/plan.txt; test -f $$plan || plan=; \
	BREAKDOWN_DB=$(BUILD)/chip_a/$*/route/chip_a.odb BREAKDOWN_SPEF=$(BUILD)/chip_a/$*/extract/slow.spef \
	BREAKDOWN_SDC=tests/cases/chip_a/sdc/func.sdc BREAKDOWN_NETLIST=$(BUILD)/chip_a/synth/chip_a.v BREAKDOWN_PLAN=$$plan \
	BREAKDOWN_NETS=$(@D)/breakdown_nets.tsv BREAKDOWN_OUT=$@.tmp \
	  openroad -no_init -no_splash -exit flow/judge/breakdown.tcl > $(@D)/breakdown.log 2>&1 || { tail -n 5 $(@D)/breakdown.log; exit 1; }
	judged=$$(awk -F'\t' '$$1 == "trunk_capacitance" && $$2 == "slow" {print $$5; exit}' $(@D)/figures.tsv); \
	total=$$(awk -F'\t' '$$1 == "total" {print $$2}' $@.tmp); \
	test -n "$$judged" && test -n "$$total" || { echo "breakdown: no total for $*" >&2; exit 1; }; \
	awk -v a="$$judged" -v b="$$total" 'BEGIN {exit !(a - b < 0.02 && b - a < 0.02)}' \
	  || { echo "breakdown: $* parts add to $$total fF, the judge has $$judged" >&2; exit 1; }
	mv $@.tmp $@

# bad twin: a judge's figure 1 fF off must be refused
BREAKDOWN_BAD_FROM ?= gresik
.PHONY: breakdown-a-bad
breakdown-a-bad:
	rm -rf $(BUILD)/chip_a/breakdown-bad && mkdir -p $(BUILD)/chip_a/breakdown-bad/seed1
	for part in route extract; do ln -s $(abspath $(BUILD)/chip_a/$(BREAKDOWN_BAD_FROM)/seed1/$$part) $(BUILD)/chip_a/breakdown-bad/seed1/$$part; done
	awk -F'\t' -v OFS='\t' '$$1 == "trunk_capacitance" {$$5 += 1} {print}' $(BUILD)/chip_a/$(BREAKDOWN_BAD_FROM)/seed1/figures.tsv \
	  > $(BUILD)/chip_a/breakdown-bad/seed1/figures.tsv
	if $(MAKE) --no-print-directory $(BUILD)/chip_a/breakdown-bad/seed1/breakdown.tsv > $(BUILD)/chip_a/breakdown-bad/make.log 2>&1; then \
	  echo "breakdown-a-bad: a total 1 fF off the judge's was accepted" >&2; exit 1; fi
	grep -q "parts add to" $(BUILD)/chip_a/breakdown-bad/make.log
	@echo "breakdown-a-bad: refused"

# extracted less global-route arrival, carried net by net, on the tool's run
SPREAD_FROM ?= gresik
SPREAD_PROBLEM ?= $(BUILD)/chip_a/$(SPREAD_FROM)/cts/trunk/problem.txt
.PHONY: spread-a spread-a-bad
spread-a:
	for file in $(BUILD)/chip_a/$(SPREAD_FROM)/cts/chip_a.odb $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/route/chip_a.odb \
	    $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/extract/slow.spef $(BUILD)/chip_a/$(SPREAD_FROM)/cts/trunk/arrivals.tsv; do \
	  test -f $$file || { echo "spread: $$file not found" >&2; exit 1; }; done
	mkdir -p $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread
	SPREAD_CORNER=slow SPREAD_DB=$(BUILD)/chip_a/$(SPREAD_FROM)/cts/chip_a.odb SPREAD_SPEF= SPREAD_PROBLEM=$(SPREAD_PROBLEM) \
	SPREAD_SDC=tests/cases/chip_a/sdc/func.sdc SPREAD_OUT=$(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/route.txt \
	  openroad -no_init -no_splash -exit flow/judge/spread_pins.tcl > $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/route.log 2>&1 \
	  || { tail -n 5 $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/route.log; exit 1; }
	SPREAD_CORNER=slow SPREAD_DB=$(BUILD)/chip_a/$(SPREAD_FROM)/seed1/route/chip_a.odb SPREAD_SPEF=$(BUILD)/chip_a/$(SPREAD_FROM)/seed1/extract/slow.spef \
	SPREAD_SDC=tests/cases/chip_a/sdc/func.sdc SPREAD_OUT=$(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/extracted.txt \
	  openroad -no_init -no_splash -exit flow/judge/spread_pins.tcl > $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/extracted.log 2>&1 \
	  || { tail -n 5 $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/extracted.log; exit 1; }
	python3 flow/judge/spread_nets.py $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/route.txt \
	  $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/extracted.txt $(BUILD)/chip_a/$(SPREAD_FROM)/cts/trunk/arrivals.tsv \
	  > $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/nets.tsv
	grep '^# spread' $(BUILD)/chip_a/$(SPREAD_FROM)/seed1/spread/nets.tsv

# bad twin: clock-layer capacitance 20% off must not pass as the tool's global route
spread-a-bad:
	mkdir -p $(BUILD)/chip_a/spread-bad
	awk '$$1 == "layer_rc" && ($$3 == "M6" || $$3 == "M7") {$$5 *= 1.2} {print}' \
	  $(BUILD)/chip_a/$(SPREAD_FROM)/cts/trunk/problem.txt > $(BUILD)/chip_a/spread-bad/problem.txt
	if $(MAKE) --no-print-directory spread-a SPREAD_PROBLEM=$(BUILD)/chip_a/spread-bad/problem.txt \
	    > $(BUILD)/chip_a/spread-bad/make.log 2>&1; then \
	  echo "spread-a-bad: a global route with other figures passed as the tool's" >&2; exit 1; fi
	grep -q "rebuilt global route gives" $(BUILD)/chip_a/spread-bad/make.log
	@echo "spread-a-bad: refused"
