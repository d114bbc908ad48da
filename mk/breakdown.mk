# trunk capacitance by part, on the routed top and its slow-corner SPEF
BREAKDOWN_SEED ?= 1
BREAKDOWN_CASE_a := chip_a
BREAKDOWN_CASE_b := chip_b
BREAKDOWN_CASE_d := chip_a_drop
BREAKDOWN_PARTS := partition pins|root cells|wire over partitions|wire in channels|trims|pads|reserve|tree buffers|dummy loads|repeaters|total

.PHONY: breakdown breakdown-a breakdown-b breakdown-d
breakdown-a breakdown-b breakdown-d: breakdown-%:
	$(MAKE) --no-print-directory TOP=$(BREAKDOWN_CASE_$*) breakdown

# every flow of the case, baseline first; the stages are named here, where
# the case's folders are known
BREAKDOWN_FLOWS ?= $(TOP_FLOWS)
breakdown:
	$(MAKE) --no-print-directory $(foreach flow,$(BREAKDOWN_FLOWS),$(TOP_BUILD)/$(flow)/seed$(BREAKDOWN_SEED)/breakdown.tsv)
	@printf 'part'; for flow in $(BREAKDOWN_FLOWS); do printf '\t%s' $$flow; done; echo
	@echo '$(BREAKDOWN_PARTS)' | tr '|' '\n' | while read -r part; do \
	  printf '%s' "$$part"; \
	  for flow in $(BREAKDOWN_FLOWS); do \
	    printf '\t%s' "$$(awk -F'\t' -v part="$$part" '$$1 == part {print $$2}' $(TOP_BUILD)/$$flow/seed$(BREAKDOWN_SEED)/breakdown.tsv)"; \
	  done; echo; \
	done

# Redone on every call, and read from a finished run only, so that it never
# starts a stage of the flow. The parts must add up to the judge's figure,
# or the walk has missed a net, and the wire split must keep the wire.
BREAKDOWN_NETLIST = $(BUILD)/$(or $(PLACED_FROM),$(TOP))/synth/$(DESIGN).v
$(BUILD)/%/breakdown.tsv: FORCE
	case "$*" in $(TOP)/*/seed*) ;; *) echo "breakdown: $@ is not a run of TOP=$(TOP)" >&2; exit 1;; esac
	for file in $(@D)/figures.tsv $(@D)/extract/slow.spef $(@D)/route/$(DESIGN).odb $(BREAKDOWN_NETLIST); do \
	  test -f $$file || { echo "breakdown: $$file not found" >&2; exit 1; }; done
	flow=$$(basename $$(dirname $(@D))); plan=$(TOP_BUILD)/$$flow/cts/trunk/plan.txt; test -f $$plan || plan=; \
	BREAKDOWN_DB=$(@D)/route/$(DESIGN).odb BREAKDOWN_SPEF=$(@D)/extract/slow.spef \
	BREAKDOWN_SDC=$(TOP_SDC_DIR)/func.sdc BREAKDOWN_NETLIST=$(BREAKDOWN_NETLIST) BREAKDOWN_PLAN=$$plan \
	BREAKDOWN_NETS=$(@D)/breakdown_nets.tsv BREAKDOWN_OUT=$@.drivers \
	  openroad -no_init -no_splash -exit flow/judge/breakdown.tcl > $(@D)/breakdown.log 2>&1 || { tail -n 5 $(@D)/breakdown.log; exit 1; }; \
	BREAKDOWN_DB=$(@D)/route/$(DESIGN).odb BREAKDOWN_PLAN=$$plan BREAKDOWN_NETS=$(@D)/breakdown_nets.tsv \
	BREAKDOWN_DRIVERS=$@.drivers BREAKDOWN_WIRE_OUT=$@.wire \
	  openroad -no_init -no_splash -exit flow/judge/breakdown_wire.tcl > $(@D)/breakdown_wire.log 2>&1 \
	  || { tail -n 5 $(@D)/breakdown_wire.log; exit 1; }
	{ grep -v -P '^(port-net|repeater-net|other) wire\t' $@.drivers; cat $@.wire; } > $@.tmp
	judged=$$(awk -F'\t' '$$1 == "trunk_capacitance" && $$2 == "slow" {print $$5; exit}' $(@D)/figures.tsv); \
	total=$$(awk -F'\t' '$$1 == "total" {print $$2}' $@.tmp); \
	test -n "$$judged" && test -n "$$total" || { echo "breakdown: no total for $*" >&2; exit 1; }; \
	awk -v a="$$judged" -v b="$$total" 'BEGIN {exit !(a - b < 0.02 && b - a < 0.02)}' \
	  || { echo "breakdown: $* parts add to $$total fF, the judge has $$judged" >&2; exit 1; }
	rm -f $@.drivers $@.wire
	mv $@.tmp $@

# bad twins: a judge's figure 1 fF off must be refused, and so must a
# wire split that leaves out a net
BREAKDOWN_BAD_FROM ?= gresik
.PHONY: breakdown-bad breakdown-a-bad
breakdown-a-bad:
	$(MAKE) --no-print-directory TOP=chip_a breakdown-bad

breakdown-bad:
	rm -rf $(TOP_BUILD)/breakdown-bad && mkdir -p $(TOP_BUILD)/breakdown-bad/seed1
	for part in route extract; do ln -s $(abspath $(TOP_BUILD)/$(BREAKDOWN_BAD_FROM)/seed1/$$part) $(TOP_BUILD)/breakdown-bad/seed1/$$part; done
	awk -F'\t' -v OFS='\t' '$$1 == "trunk_capacitance" {$$5 += 1} {print}' $(TOP_BUILD)/$(BREAKDOWN_BAD_FROM)/seed1/figures.tsv \
	  > $(TOP_BUILD)/breakdown-bad/seed1/figures.tsv
	if $(MAKE) --no-print-directory $(TOP_BUILD)/breakdown-bad/seed1/breakdown.tsv > $(TOP_BUILD)/breakdown-bad/make.log 2>&1; then \
	  echo "breakdown-bad: a total 1 fF off the judge's was accepted" >&2; exit 1; fi
	grep -q "parts add to" $(TOP_BUILD)/breakdown-bad/make.log
	head -n -1 $(TOP_BUILD)/$(BREAKDOWN_BAD_FROM)/seed1/breakdown_nets.tsv > $(TOP_BUILD)/breakdown-bad/nets.tsv
	printf 'other wire\t%s\n' "$$(awk -F'\t' 'NR > 1 {sum += $$2} END {print sum}' $(TOP_BUILD)/$(BREAKDOWN_BAD_FROM)/seed1/breakdown_nets.tsv)" \
	  > $(TOP_BUILD)/breakdown-bad/drivers.tsv
	if BREAKDOWN_DB=$(TOP_BUILD)/$(BREAKDOWN_BAD_FROM)/seed1/route/$(DESIGN).odb BREAKDOWN_PLAN= \
	    BREAKDOWN_NETS=$(TOP_BUILD)/breakdown-bad/nets.tsv BREAKDOWN_DRIVERS=$(TOP_BUILD)/breakdown-bad/drivers.tsv \
	    BREAKDOWN_WIRE_OUT=$(TOP_BUILD)/breakdown-bad/wire.tsv \
	    openroad -no_init -no_splash -exit flow/judge/breakdown_wire.tcl > $(TOP_BUILD)/breakdown-bad/wire.log 2>&1; then \
	  echo "breakdown-bad: a wire split without the last net was accepted" >&2; exit 1; fi
	grep -q "the nets hold" $(TOP_BUILD)/breakdown-bad/wire.log
	@echo "breakdown-bad: refused"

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
