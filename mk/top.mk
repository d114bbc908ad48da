TOP_CASE := tests/cases/chip_a
TOP_BUILD := $(BUILD)/chip_a
TOP_THREADS ?= 4
BASELINE_SEEDS := 1 2 3

include $(TOP_CASE)/params.mk
TOP_DATA_W := $(DATA_W_$(CONFIG))
export MAIN_PERIOD := $(MAIN_PERIOD_$(CONFIG))
export REF_PERIOD := $(REF_PERIOD_$(CONFIG))
export FLOW_SDC := $(TOP_CASE)/sdc/flow.sdc

# The top is built against its own copy of the partition views, taken when
# their content changes, so that a partition run in progress cannot remove
# them under a top run.
TOP_MASTERS := link_ctrl crypto_engine hub
SOURCE_VIEWS ?= $(BUILD)/partitions
export PARTITIONS_DIR := $(TOP_BUILD)/views
TOP_VIEW_FILES = $(foreach name,$(TOP_MASTERS),$(foreach file,$(name).lef $(name)_slow.lib $(name)_fast.lib summary.txt,$(1)/$(name)/views/$(file)))
TOP_VIEWS := $(call TOP_VIEW_FILES,$(PARTITIONS_DIR))
TOP_SLOW_LIBS := $(foreach name,$(TOP_MASTERS),$(PARTITIONS_DIR)/$(name)/views/$(name)_slow.lib)
TOP_SDC := $(wildcard $(TOP_CASE)/sdc/*.sdc)
TOP_SETUP := flow/top/corners.tcl flow/top/cells.tcl
# every stage appends its wall time to times.txt beside its result
OPENROAD = /usr/bin/time -a -o $(@D)/times.txt -f "$(notdir $(@D)) %e s" openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
ENGINE := build/engine/gresik-engine

.PHONY: placed-a baseline-a judge-baseline-a tool-a judge-tool-a hold-groups-a

placed-a: $(TOP_BUILD)/placed/chip_a.odb
baseline-a: $(foreach seed,$(BASELINE_SEEDS),$(TOP_BUILD)/baseline/seed$(seed)/extract/slow.spef)
judge-baseline-a: $(foreach seed,$(BASELINE_SEEDS),$(TOP_BUILD)/baseline/seed$(seed)/figures.tsv)
	tclsh flow/judge/noise.tcl $^ > $(TOP_BUILD)/baseline/noise.tsv
	cat $(TOP_BUILD)/baseline/noise.tsv
tool-a: $(TOP_BUILD)/gresik/seed1/extract/slow.spef
hold-groups-a: $(foreach flow,baseline gresik,$(TOP_BUILD)/$(flow)/hold_groups/groups.tsv)
	for flow in baseline gresik; do echo "$$flow"; column -t $(TOP_BUILD)/$$flow/hold_groups/groups.tsv; done
judge-tool-a: $(TOP_BUILD)/gresik/seed1/figures.tsv

# partition views
$(TOP_BUILD)/views/inputs.hash: FORCE
	@scripts/inputs-hash $@ $(call TOP_VIEW_FILES,$(SOURCE_VIEWS))

$(TOP_BUILD)/views/done: $(TOP_BUILD)/views/inputs.hash
	for name in $(TOP_MASTERS); do \
	  mkdir -p $(@D)/$$name/views && \
	  cp $(foreach file,.lef _slow.lib _fast.lib,$(SOURCE_VIEWS)/$$name/views/$${name}$(file)) \
	    $(SOURCE_VIEWS)/$$name/views/summary.txt $(@D)/$$name/views/ || exit 1; \
	done
	cp $< $@

# synthesis
$(TOP_BUILD)/synth/inputs.hash: $(TOP_BUILD)/views/done FORCE
	@HASH_EXTRA="$(TOP_DATA_W)" scripts/inputs-hash $@ $(TOP_CASE)/rtl flow/top/synth.tcl $(TOP_SLOW_LIBS)

$(TOP_BUILD)/synth/chip_a.v: $(TOP_BUILD)/synth/inputs.hash
	TOP_RTL=$(TOP_CASE)/rtl/chip_a.sv DATA_W=$(TOP_DATA_W) NETLIST=$@.tmp \
	PARTITION_LIBS="$(TOP_SLOW_LIBS)" \
	  yosys -q -l $(@D)/synth.log -c flow/top/synth.tcl
	mv $@.tmp $@

# floorplan
$(TOP_BUILD)/floorplan/inputs.hash: $(TOP_BUILD)/synth/chip_a.v $(TOP_BUILD)/views/done FORCE
	@main=0; \
	for name in link_ctrl hub; do \
	  period=$$(awk '$$1 == "period_ps" {print $$2}' $(PARTITIONS_DIR)/$$name/views/summary.txt); \
	  test -n "$$period" || { echo "top: no period in the summary of $$name" >&2; exit 1; }; \
	  test $$period -gt $$main && main=$$period; \
	done; \
	half=$$(awk '$$1 == "period_ps" {print $$2}' $(PARTITIONS_DIR)/crypto_engine/views/summary.txt); \
	test "$$main" = "$(MAIN_PERIOD)" || { echo "top: links and hub close at $$main ps, params.mk has $(MAIN_PERIOD)" >&2; exit 1; }; \
	test -n "$$half" && test $$half -le $$(( 2 * $(MAIN_PERIOD) )) || { echo "top: crypto engine closes at '$$half' ps, over twice $(MAIN_PERIOD)" >&2; exit 1; }
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $@ $< $(TOP_CASE)/floorplan.tcl \
	  flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/floorplan/chip_a.odb: $(TOP_BUILD)/floorplan/inputs.hash
	NETLIST=$(TOP_BUILD)/synth/chip_a.v FLOORPLAN=$(TOP_CASE)/floorplan.tcl OUT_DB=$@.tmp \
	  $(OPENROAD) flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -n 5 $(@D)/floorplan.log; exit 1; }
	mv $@.tmp $@

# placement, shared by the baseline and the tool
$(TOP_BUILD)/placed/inputs.hash: $(TOP_BUILD)/floorplan/chip_a.odb FORCE
	@scripts/inputs-hash $@ $< flow/top/place.tcl

$(TOP_BUILD)/placed/chip_a.odb: $(TOP_BUILD)/placed/inputs.hash
	IN_DB=$(TOP_BUILD)/floorplan/chip_a.odb OUT_DB=$@.tmp \
	  $(OPENROAD) flow/top/place.tcl > $(@D)/place.log 2>&1 || { tail -n 5 $(@D)/place.log; exit 1; }
	mv $@.tmp $@

# tree, repair, route and extraction for one flow (baseline or gresik)
define top_flow
$(TOP_BUILD)/$(1)/cts/inputs.hash: $(TOP_BUILD)/placed/chip_a.odb FORCE
	@HASH_EXTRA="$$(BASELINE_CTS) $$(GRESIK_ROUNDS) $(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $$< flow/top/cts.tcl $(2) \
	  $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS) $(3)

$(TOP_BUILD)/$(1)/cts/chip_a.odb: $(TOP_BUILD)/$(1)/cts/inputs.hash
	PLACED_DB=$(TOP_BUILD)/placed/chip_a.odb CTS_SCRIPT=$(2) CTS_OUT=$$(@D) \
	FUNC_SDC=$(TOP_CASE)/sdc/func.sdc REF_SDC=$(TOP_CASE)/sdc/ref.sdc TOP_SETUP=flow/top/corners.tcl \
	  $$(OPENROAD) flow/top/cts.tcl > $$(@D)/cts.log 2>&1 || { tail -n 5 $$(@D)/cts.log; exit 1; }

$(TOP_BUILD)/$(1)/repair_setup/inputs.hash: $(TOP_BUILD)/$(1)/cts/chip_a.odb FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $$< flow/top/repair.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/$(1)/repair_setup/chip_a.odb: $(TOP_BUILD)/$(1)/repair_setup/inputs.hash
	REPAIR=setup TOP_CORNERS=slow IN_DB=$(TOP_BUILD)/$(1)/cts/chip_a.odb OUT_DB=$$@.tmp ADDED_LIST=$$(@D)/added.txt \
	  $$(OPENROAD) flow/top/repair.tcl > $$(@D)/repair.log 2>&1 || { tail -n 5 $$(@D)/repair.log; exit 1; }
	mv $$@.tmp $$@

$(TOP_BUILD)/$(1)/repair_hold/inputs.hash: $(TOP_BUILD)/$(1)/repair_setup/chip_a.odb FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $$< flow/top/repair.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

# Hold is repaired at the fast corner and then at the slow one, each in a
# session of its own.
$(TOP_BUILD)/$(1)/repair_hold/chip_a.odb: $(TOP_BUILD)/$(1)/repair_hold/inputs.hash
	REPAIR=hold TOP_CORNERS=fast IN_DB=$(TOP_BUILD)/$(1)/repair_setup/chip_a.odb OUT_DB=$$@.fast ADDED_LIST=$$(@D)/added_fast.txt \
	  $$(OPENROAD) flow/top/repair.tcl > $$(@D)/repair.log 2>&1 || { tail -n 5 $$(@D)/repair.log; exit 1; }
	REPAIR=hold TOP_CORNERS=slow IN_DB=$$@.fast OUT_DB=$$@.tmp ADDED_LIST=$$(@D)/added_slow.txt \
	  $$(OPENROAD) flow/top/repair.tcl > $$(@D)/repair_slow.log 2>&1 || { tail -n 5 $$(@D)/repair_slow.log; exit 1; }
	cat $$(@D)/added_fast.txt $$(@D)/added_slow.txt | sed "/^$$$$/d" > $$(@D)/added.txt
	rm -f $$@.fast
	mv $$@.tmp $$@

# hold endpoints and buffers per path group, before and after hold repair
$(TOP_BUILD)/$(1)/hold_groups/inputs.hash: $(TOP_BUILD)/$(1)/repair_hold/chip_a.odb FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $(TOP_BUILD)/$(1)/repair_setup/chip_a.odb $$< \
	  $(TOP_BUILD)/$(1)/repair_hold/added.txt flow/top/hold_groups.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/$(1)/hold_groups/groups.tsv: $(TOP_BUILD)/$(1)/hold_groups/inputs.hash
	for run in "before fast repair_setup" "after fast repair_hold" "after slow repair_hold"; do \
	  set -- $$$$run; added=; \
	  if [ $$$$1 = after ]; then added=$(TOP_BUILD)/$(1)/repair_hold/added.txt; fi; \
	  HOLD_CORNER=$$$$2 HOLD_MARGIN=5 HOLD_DB=$(TOP_BUILD)/$(1)/$$$$3/chip_a.odb HOLD_ADDED=$$$$added \
	  HOLD_OUT=$$(@D)/$$$$1_$$$$2.tsv \
	    $$(OPENROAD) flow/top/hold_groups.tcl > $$(@D)/$$$$1_$$$$2.log 2>&1 || { tail -n 5 $$(@D)/$$$$1_$$$$2.log; exit 1; }; \
	done
	for table in before_fast after_fast after_slow; do \
	  sed "1d; s/^/$$$$table\t/" $$(@D)/$$$$table.tsv; \
	done | sed '1i state\tgroup\tendpoints_below_margin\tviolations\tworst_ps\tworst_endpoint\ttns_ps\thold_buffers' > $$@.tmp
	mv $$@.tmp $$@

$(TOP_BUILD)/$(1)/seed%/route/inputs.hash: $(TOP_BUILD)/$(1)/repair_hold/chip_a.odb FORCE
	@HASH_EXTRA="$$*" scripts/inputs-hash $$@ $$< flow/top/route.tcl

$(TOP_BUILD)/$(1)/seed%/route/chip_a.odb: $(TOP_BUILD)/$(1)/seed%/route/inputs.hash
	IN_DB=$(TOP_BUILD)/$(1)/repair_hold/chip_a.odb ROUTE_OUT=$$(@D) ROUTE_SEED=$$* ROUTE_THREADS=$$(TOP_THREADS) \
	  $$(OPENROAD) flow/top/route.tcl > $$(@D)/route.log 2>&1 || { tail -n 5 $$(@D)/route.log; exit 1; }

$(TOP_BUILD)/$(1)/seed%/extract/slow.spef: $(TOP_BUILD)/$(1)/seed%/route/chip_a.odb
	mkdir -p $$(@D)
	IN_DB=$$< EXTRACT_OUT=$$(@D) \
	  $$(OPENROAD) flow/top/extract.tcl > $$(@D)/extract.log 2>&1 || { tail -n 5 $$(@D)/extract.log; exit 1; }

$(TOP_BUILD)/$(1)/seed%/judge/inputs.hash: $(TOP_BUILD)/$(1)/seed%/extract/slow.spef FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $$< flow/judge/measure.tcl flow/judge/trunk_nets.tcl flow/judge/summarize.tcl \
	  $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS) $(ENGINE)

$(TOP_BUILD)/$(1)/seed%/figures.tsv: \
    $(foreach corner,slow fast,$(foreach mode,func ref,$(TOP_BUILD)/$(1)/seed%/judge/$(corner)_$(mode).tsv))
	tclsh flow/judge/summarize.tcl $$(@D) $(TOP_BUILD)/$(1) $(PARTITIONS_DIR) $(MAIN_PERIOD)

.PRECIOUS: $(TOP_BUILD)/$(1)/seed%/route/inputs.hash $(TOP_BUILD)/$(1)/seed%/route/chip_a.odb \
  $(TOP_BUILD)/$(1)/seed%/extract/slow.spef $(TOP_BUILD)/$(1)/seed%/judge/inputs.hash
endef
$(eval $(call top_flow,baseline,flow/top/cts_baseline.tcl))
$(eval $(call top_flow,gresik,flow/top/cts_gresik.tcl,tcl/gresik build/engine/ext/libgresik_tcl.so flow/top/layer_rc_trunk.tcl))

# judge, one fresh process per corner and mode
define top_judge
$(TOP_BUILD)/%/judge/$(1)_$(2).tsv: $(TOP_BUILD)/%/judge/inputs.hash
	JUDGE_CORNER=$(1) JUDGE_MODE=$(2) JUDGE_DB=$(TOP_BUILD)/$$*/route/chip_a.odb \
	JUDGE_SDC=$(TOP_CASE)/sdc/$(2).sdc JUDGE_SPEF=$(TOP_BUILD)/$$*/extract/$(1).spef \
	JUDGE_ENGINE=$(ENGINE) JUDGE_OUT=$$@.tmp \
	  $$(OPENROAD) flow/judge/measure.tcl > $$(@D)/$(1)_$(2).log 2>&1 || { tail -n 5 $$(@D)/$(1)_$(2).log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach corner,slow fast,$(foreach mode,func ref,$(eval $(call top_judge,$(corner),$(mode)))))

.PRECIOUS: $(foreach corner,slow fast,$(foreach mode,func ref,$(TOP_BUILD)/%/judge/$(corner)_$(mode).tsv))

# screening of the baseline tree settings, on global routes
EXPLORE_stock := wire_layers {} delay_cells 0 ndr none delay_derate 1.0 unpad_divider 0
EXPLORE_wire := wire_layers {M6 M7} delay_cells 0 ndr none delay_derate 1.0 unpad_divider 0
EXPLORE_delay := wire_layers {M6 M7} delay_cells 1 ndr none delay_derate 1.0 unpad_divider 0
EXPLORE_ndr := wire_layers {M6 M7} delay_cells 1 ndr full delay_derate 1.0 unpad_divider 0
EXPLORE_derate := wire_layers {M6 M7} delay_cells 1 ndr none delay_derate 0.01 unpad_divider 0
EXPLORE_derate_half := wire_layers {M6 M7} delay_cells 1 ndr none delay_derate 0.5 unpad_divider 0
EXPLORE_balance := wire_layers {M6 M7} delay_cells 1 ndr none delay_derate 1.0 balance_levels 1 unpad_divider 0
EXPLORE_distance := wire_layers {M6 M7} delay_cells 1 ndr none delay_derate 1.0 distance 50 unpad_divider 0
EXPLORE_unpad := wire_layers {M6 M7} delay_cells 1 ndr full delay_derate 1.0 unpad_divider 1
EXPLORE_VARIANTS ?= stock wire delay ndr derate derate_half balance distance unpad

.PHONY: explore-a
explore-a: $(foreach variant,$(EXPLORE_VARIANTS),$(foreach corner,slow fast,$(TOP_BUILD)/explore/$(variant)/$(corner).tsv))
	tclsh flow/judge/screen.tcl $(TOP_BUILD)/explore $(EXPLORE_VARIANTS) | tee $(TOP_BUILD)/explore/screen.tsv

$(TOP_BUILD)/explore/%/cts/inputs.hash: $(TOP_BUILD)/placed/chip_a.odb FORCE
	@HASH_EXTRA="$(EXPLORE_$*)" scripts/inputs-hash $@ $< flow/top/cts.tcl flow/top/cts_baseline.tcl $(TOP_SETUP)

$(TOP_BUILD)/explore/%/cts/chip_a.odb: $(TOP_BUILD)/explore/%/cts/inputs.hash
	BASELINE_CTS="$(EXPLORE_$*)" PLACED_DB=$(TOP_BUILD)/placed/chip_a.odb CTS_SCRIPT=flow/top/cts_baseline.tcl CTS_OUT=$(@D) \
	  $(OPENROAD) flow/top/cts.tcl > $(@D)/cts.log 2>&1 || { tail -n 5 $(@D)/cts.log; exit 1; }

.PRECIOUS: $(TOP_BUILD)/explore/%/cts/inputs.hash $(TOP_BUILD)/explore/%/cts/chip_a.odb

$(TOP_BUILD)/explore/%/slow.tsv $(TOP_BUILD)/explore/%/fast.tsv: $(TOP_BUILD)/explore/%/cts/chip_a.odb flow/judge/measure.tcl
	for corner in slow fast; do \
	  JUDGE_CORNER=$$corner JUDGE_MODE=func JUDGE_DB=$< JUDGE_SDC=$(TOP_CASE)/sdc/func.sdc JUDGE_SPEF=global_route \
	  JUDGE_ENGINE=$(ENGINE) JUDGE_OUT=$(@D)/$$corner.tsv.tmp \
	    $(OPENROAD) flow/judge/measure.tcl > $(@D)/$$corner.log 2>&1 || { tail -n 5 $(@D)/$$corner.log; exit 1; }; \
	  mv $(@D)/$$corner.tsv.tmp $(@D)/$$corner.tsv; \
	done

# pictures
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed/chip_a.odb flow/top/picture.tcl flow/top/picture.py
	PICTURE_DB=$< PICTURE_GEOMETRY=$(@:.png=.txt) $(OPENROAD) flow/top/picture.tcl > $(@:.png=.log) 2>&1
	$(PYTHON_EXE) flow/top/picture.py $(@:.png=.txt) $@ "chip_a $(CONFIG), placed"

$(TOP_BUILD)/%/trunk.png: $(TOP_BUILD)/%/route/chip_a.odb flow/top/picture.tcl flow/top/picture.py
	PICTURE_DB=$< PICTURE_GEOMETRY=$(@:.png=.txt) $(OPENROAD) flow/top/picture.tcl > $(@:.png=.log) 2>&1
	$(PYTHON_EXE) flow/top/picture.py $(@:.png=.txt) $@ "chip_a $(CONFIG), $(subst /, ,$*) trunk"

# Stamps and stage results reached only through pattern rules would count as
# intermediate, and make would then skip rebuilding them.
.NOTINTERMEDIATE: $(TOP_BUILD)/%

# bad inputs: each check must refuse its own
.PHONY: check-top-bad
check-top-bad: $(TOP_BUILD)/synth/chip_a.v
	rm -rf $(TOP_BUILD)/bad && mkdir -p $(TOP_BUILD)/bad && cp -r $(TOP_CASE)/bad/run $(TOP_BUILD)/bad/run
	if NETLIST=$< FLOORPLAN=$(TOP_CASE)/bad/floorplan_wide.tcl OUT_DB=$(TOP_BUILD)/bad/floorplan.odb \
	    openroad -no_init -no_splash -exit flow/top/floorplan.tcl > $(TOP_BUILD)/bad/floorplan.log 2>&1; then \
	  echo "check-top-bad: the floorplan check passed 25 um channels" >&2; exit 1; fi
	grep -q "outside 10.0 to 20.0 um" $(TOP_BUILD)/bad/floorplan.log
	if tclsh flow/judge/summarize.tcl $(TOP_BUILD)/bad/run $(TOP_BUILD)/bad/run $(TOP_CASE)/bad/partitions 675 \
	    > $(TOP_BUILD)/bad/judge.log 2>&1; then \
	  echo "check-top-bad: the judge passed an engine disagreement" >&2; exit 1; fi
	grep -q "engine insertion disagrees with the timer at fast ref" $(TOP_BUILD)/bad/judge.log
	@echo "check-top-bad: both checks refused their bad input"

# The judge on the reduced baseline's seed 1 under a 100 ps slew limit, which
# the divider output exceeds. It must count that pin on the trunk and agree
# with the judged run on every other figure. The run is tested for rather than
# made, so that a changed judge is compared with the figures judged before.
JUDGE_BAD := $(TOP_BUILD)/judge_bad
JUDGE_BAD_SKIP := ^violation\t|^figure\t(trunk|electrical)_violations\t

.PHONY: check-judge-bad
check-judge-bad: engine
	@test -f $(TOP_BUILD)/baseline/seed1/judge/slow_func.tsv || \
	  { echo "check-judge-bad: $(TOP_BUILD)/baseline/seed1 is not judged" >&2; exit 1; }
	rm -rf $(JUDGE_BAD) && mkdir -p $(JUDGE_BAD)
	JUDGE_CORNER=slow JUDGE_MODE=func JUDGE_DB=$(TOP_BUILD)/baseline/seed1/route/chip_a.odb \
	JUDGE_SDC=$(TOP_CASE)/bad/func_slew_limit.sdc JUDGE_SPEF=$(TOP_BUILD)/baseline/seed1/extract/slow.spef \
	JUDGE_ENGINE=$(ENGINE) JUDGE_OUT=$(JUDGE_BAD)/slow_func.tsv \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/judge/measure.tcl \
	  > $(JUDGE_BAD)/slow_func.log 2>&1 || { tail -n 5 $(JUDGE_BAD)/slow_func.log; exit 1; }
	grep -P '^violation\t.*\ttrunk$$' $(JUDGE_BAD)/slow_func.tsv
	grep -q -P '^violation\tslow\tfunc\tslew\tu_clk_half/A\t.*\ttrunk$$' $(JUDGE_BAD)/slow_func.tsv || \
	  { echo "check-judge-bad: the slew at u_clk_half/A was not counted on the trunk" >&2; exit 1; }
	test "$$(grep -c -P '^violation\t.*\ttrunk$$' $(JUDGE_BAD)/slow_func.tsv)" = \
	  "$$(awk -F '\t' '$$2 == "trunk_violations" {print $$6}' $(JUDGE_BAD)/slow_func.tsv)" || \
	  { echo "check-judge-bad: trunk_violations does not match the listed pins" >&2; exit 1; }
	grep -v -P '$(JUDGE_BAD_SKIP)' $(TOP_BUILD)/baseline/seed1/judge/slow_func.tsv > $(JUDGE_BAD)/judged.tsv
	grep -v -P '$(JUDGE_BAD_SKIP)' $(JUDGE_BAD)/slow_func.tsv > $(JUDGE_BAD)/limited.tsv
	diff $(JUDGE_BAD)/judged.tsv $(JUDGE_BAD)/limited.tsv || \
	  { echo "check-judge-bad: figures other than the violations differ from the judged run" >&2; exit 1; }
	@echo "check-judge-bad: the judge counted the divider output against the tightened limit"
