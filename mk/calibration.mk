# calibration floorplans, routed and extracted for the post-route estimate's
# fit and never judged
CALIBRATION_CASES := $(sort $(patsubst tests/cases/calibration/%/params.mk,%,$(wildcard tests/cases/calibration/*/params.mk)))
CALIBRATION_BUILD := build/reduced/calibration
CALIBRATION_TOPS ?= 3
CALIBRATION_THREADS ?= 3
CALIBRATION_FLOW := CONFIG=reduced GRESIK_ROUNDS=1 TOP_THREADS=$(CALIBRATION_THREADS) CTS_JOBS=$(CALIBRATION_THREADS)

.PHONY: calibration calibration-tops $(addprefix calibration-,$(CALIBRATION_CASES))

calibration: engine
	$(MAKE) --no-print-directory CONFIG=reduced partitions
	$(MAKE) --no-print-directory -j $(CALIBRATION_TOPS) -k $(addprefix calibration-,$(CALIBRATION_CASES))
	$(MAKE) --no-print-directory calibration-tops

# one top through the tool's flow to extraction, its wall time beside it
$(addprefix calibration-,$(CALIBRATION_CASES)): calibration-%:
	mkdir -p $(CALIBRATION_BUILD)/$*
	/usr/bin/time -o $(CALIBRATION_BUILD)/$*/wall.txt -f "$* %e s" \
	  $(MAKE) --no-print-directory $(CALIBRATION_FLOW) TOP=calibration/$* tool
	cat $(CALIBRATION_BUILD)/$*/wall.txt

# where each top's databases, SPEF and arrivals of the applied round lie,
# relative to the checkout; a file missing on any top fails the target
calibration_param = $(shell awk -F' *= *' '$$1 == "$(2)" {print $$2}' tests/cases/calibration/$(1)/params.mk)
CALIBRATION_COLUMNS := case array root_side channel_um design sdc_dir views_dir \
  global_route_db routed_db spef_slow spef_fast arrivals

define calibration_row
$(1) $(call calibration_param,$(1),CALIBRATION_ARRAY) $(call calibration_param,$(1),CALIBRATION_ROOT) \
$(call calibration_param,$(1),CHANNEL_WIDTH) $(2) $(call calibration_param,$(1),TOP_SDC_DIR) \
$(CALIBRATION_BUILD)/$(1)/views \
$(CALIBRATION_BUILD)/$(1)/gresik/global_route/$(2).odb \
$(CALIBRATION_BUILD)/$(1)/gresik/seed1/route/$(2).odb \
$(CALIBRATION_BUILD)/$(1)/gresik/seed1/extract/slow.spef \
$(CALIBRATION_BUILD)/$(1)/gresik/seed1/extract/fast.spef \
$(CALIBRATION_BUILD)/$(1)/gresik/cts/trunk/arrivals.tsv
endef

calibration-tops:
	@test -n "$(CALIBRATION_CASES)" || { echo "calibration-tops: no case under tests/cases/calibration" >&2; exit 1; }
	@mkdir -p $(CALIBRATION_BUILD)
	@echo "$(CALIBRATION_COLUMNS)" | tr ' ' '\t' > $(CALIBRATION_BUILD)/tops.tsv.tmp
	@$(foreach case,$(CALIBRATION_CASES),echo "$(strip $(call calibration_row,$(case),$(call calibration_param,$(case),DESIGN)))" \
	  | tr -s ' ' '\t' >> $(CALIBRATION_BUILD)/tops.tsv.tmp && ) true
	@awk -F '\t' 'NR == 1 {next} NF != $(words $(CALIBRATION_COLUMNS)) {print "calibration-tops: row of " $$1 " has " NF " fields" > "/dev/stderr"; bad = 1} \
	  {for (field = 6; field <= NF; field++) if (system("test -s " $$field)) {print "calibration-tops: " $$1 " has no " $$field > "/dev/stderr"; bad = 1}} \
	  END {exit bad}' $(CALIBRATION_BUILD)/tops.tsv.tmp
	@mv $(CALIBRATION_BUILD)/tops.tsv.tmp $(CALIBRATION_BUILD)/tops.tsv
	column -t $(CALIBRATION_BUILD)/tops.tsv

# bad arrangements: each must stop the floorplan stage with its own message
CALIBRATION_BAD_facing_empty := u_link3 in N turns its clock pin to the die edge or an empty slot
CALIBRATION_BAD_empty_middle := the middle slot 1,2 is empty
CALIBRATION_BAD_root_outside := the root slot 6,1 is outside the array
CALIBRATION_BAD := $(patsubst tests/cases/calibration_bad/%.tsv,%,$(wildcard tests/cases/calibration_bad/*.tsv))

.PHONY: calibration-bad calibration-bad-floorplan
calibration-bad:
	$(MAKE) --no-print-directory CONFIG=reduced TOP=calibration/$(firstword $(CALIBRATION_CASES)) calibration-bad-floorplan

# This file is read before mk/top.mk, so the top's stages are named in the
# recipe, where TOP_BUILD is known.
calibration-bad-floorplan:
	@test -n "$(CALIBRATION_BAD)" || { echo "calibration-bad: no table under tests/cases/calibration_bad" >&2; exit 1; }
	$(MAKE) --no-print-directory $(TOP_BUILD)/synth/$(DESIGN).v $(TOP_BUILD)/views/done
	rm -rf $(TOP_BUILD)/bad && mkdir -p $(TOP_BUILD)/bad
	@$(foreach table,$(CALIBRATION_BAD),\
	  test -n "$(CALIBRATION_BAD_$(table))" || { echo "calibration-bad: no message for $(table)" >&2; exit 1; }; \
	  if NETLIST=$(TOP_BUILD)/synth/$(DESIGN).v ARRANGEMENT=tests/cases/calibration_bad/$(table).tsv OUT_DB=$(TOP_BUILD)/bad/$(table).odb \
	      openroad -no_init -no_splash -exit flow/top/floorplan.tcl > $(TOP_BUILD)/bad/$(table).log 2>&1; then \
	    echo "calibration-bad: the floorplan passed $(table)" >&2; exit 1; fi; \
	  grep -q "floorplan: $(CALIBRATION_BAD_$(table))" $(TOP_BUILD)/bad/$(table).log || \
	    { echo "calibration-bad: $(table) failed for another reason, see $(TOP_BUILD)/bad/$(table).log" >&2; exit 1; }; \
	  echo "calibration-bad: $(table) refused";)
	@echo "calibration-bad: every bad arrangement refused"
