# TOP names the case under tests/cases (chip_a, chip_b, chip_a_drop or
# calibration/<name>).
# Each case's params.mk gives its design name, masters and periods.
TOP ?= chip_a
TOP_CASE := tests/cases/$(TOP)
TOP_BUILD := $(BUILD)/$(TOP)
TOP_THREADS ?= 4
BASELINE_SEEDS := 1 2 3
# the tool's flows are routed on seed 1 unless more are asked for, as the
# release does
TOOL_SEEDS ?= 1

# A case's params.mk may override these. They are set here first, so that a
# make of one case started from another's never keeps the other's values.
DESIGN := $(TOP)
TOP_SDC_DIR := $(TOP_CASE)/sdc
TOP_RTL_DIR := $(TOP_CASE)/rtl
TOP_FLOWS := baseline gresik
PLACED_FROM :=
CHANNEL_WIDTH :=
include $(TOP_CASE)/params.mk
# A case with one table for both configurations has no arrangement_reduced.tsv.
TOP_ARRANGEMENT := $(firstword $(wildcard $(TOP_CASE)/arrangement$(if $(filter reduced,$(CONFIG)),_reduced).tsv) \
  $(TOP_CASE)/arrangement.tsv)
TOP_DATA_W := $(DATA_W_$(CONFIG))
export DESIGN
export TOP_MASTERS := $(MASTERS)
export TOP_INSTANCES := $(INSTANCES)
export MAIN_PERIOD := $(MAIN_PERIOD_$(CONFIG))
export REF_PERIOD := $(REF_PERIOD_$(CONFIG))
export FLOW_SDC := $(TOP_SDC_DIR)/flow.sdc
# the frozen baseline record's trunk capacitance, for the plan's bar 4 margin
export BASELINE_TRUNK_FF := $(BASELINE_TRUNK_FF_$(CONFIG))

# The top is built against its own copy of the partition views, taken when
# their content changes, so that a partition run in progress cannot remove
# them under a top run. A case may take a master's views from another
# partition build (VIEWS_master).
SOURCE_VIEWS ?= $(BUILD)/partitions
export PARTITIONS_DIR := $(TOP_BUILD)/views
view_source = $(SOURCE_VIEWS)/$(or $(VIEWS_$(1)),$(1))/views
TOP_VIEW_FILES = $(foreach name,$(MASTERS),$(foreach file,$(name).lef $(name)_slow.lib $(name)_fast.lib,$(call $(1),$(name))/$(file)) $(call $(1),$(name))/summary.txt)
top_views_dir = $(PARTITIONS_DIR)/$(1)/views
TOP_VIEWS := $(call TOP_VIEW_FILES,top_views_dir)
TOP_SLOW_LIBS := $(foreach name,$(MASTERS),$(PARTITIONS_DIR)/$(name)/views/$(name)_slow.lib)
TOP_SDC := $(wildcard $(TOP_SDC_DIR)/*.sdc)
TOP_SETUP := flow/top/corners.tcl flow/top/cells.tcl
# every stage appends its wall time to times.txt beside its result
OPENROAD = /usr/bin/time -a -o $(@D)/times.txt -f "$(notdir $(@D)) %e s" openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
ENGINE := build/engine/gresik-engine

# The tool's routed round routes the whole top twice in its tree step, so it
# runs at full size only, each route in one of the route slots. It is set
# here and not taken from the environment, because a make of the full
# configuration exports it to the reduced makes that CI starts.
GRESIK_ROUTE_ROUND := $(if $(filter full,$(CONFIG)),1,0)
export GRESIK_ROUTE_ROUND

# case targets
# The generic targets act on TOP. Each case also has its own names, which
# run them in a make of their own.
.PHONY: placed baseline judge-baseline tool judge-tool hold-groups picture
placed: $(TOP_BUILD)/placed/$(DESIGN).odb
baseline: $(foreach seed,$(BASELINE_SEEDS),$(TOP_BUILD)/baseline/seed$(seed)/extract/slow.spef)
judge-baseline: $(foreach seed,$(BASELINE_SEEDS),$(TOP_BUILD)/baseline/seed$(seed)/figures.tsv)
	tclsh flow/judge/noise.tcl $^ > $(TOP_BUILD)/baseline/noise.tsv
	cat $(TOP_BUILD)/baseline/noise.tsv
tool: $(foreach flow,$(filter-out baseline,$(TOP_FLOWS)),$(foreach seed,$(TOOL_SEEDS),$(TOP_BUILD)/$(flow)/seed$(seed)/extract/slow.spef))
judge-tool: $(foreach flow,$(filter-out baseline,$(TOP_FLOWS)),$(foreach seed,$(TOOL_SEEDS),$(TOP_BUILD)/$(flow)/seed$(seed)/figures.tsv))
hold-groups: $(foreach flow,$(TOP_FLOWS),$(TOP_BUILD)/$(flow)/hold_groups/groups.tsv)
	for flow in $(TOP_FLOWS); do echo "$$flow"; column -t $(TOP_BUILD)/$$flow/hold_groups/groups.tsv; done
picture: $(TOP_BUILD)/placed.png $(foreach flow,$(TOP_FLOWS),$(TOP_BUILD)/$(flow)/seed1/trunk.png)

# check-sdc's netlist of the top this make acts on is synthesized by this
# make, never by a second one
sdc-netlist-$(TOP): $(TOP_BUILD)/synth/$(DESIGN).v

CASE_TARGETS := placed baseline judge-baseline tool judge-tool hold-groups picture
CASE_SUFFIX_chip_a := a
CASE_SUFFIX_chip_b := b
CASE_SUFFIX_chip_a_drop := d
# The case that this make acts on takes its names as plain prerequisites, so
# that a make building them beside other targets of the same top never runs
# a second make on the same stages.
define case_targets
.PHONY: $(foreach target,$(CASE_TARGETS),$(target)-$(CASE_SUFFIX_$(1)))
ifeq ($(1),$(TOP))
$(foreach target,$(CASE_TARGETS),$(target)-$(CASE_SUFFIX_$(1))): %-$(CASE_SUFFIX_$(1)): %
else
$(foreach target,$(CASE_TARGETS),$(target)-$(CASE_SUFFIX_$(1))): %-$(CASE_SUFFIX_$(1)):
	$$(MAKE) --no-print-directory TOP=$(1) $$*
endif
endef
$(foreach case,chip_a chip_b chip_a_drop,$(eval $(call case_targets,$(case))))

# partition views
$(TOP_BUILD)/views/inputs.hash: FORCE
	@scripts/inputs-hash $@ $(call TOP_VIEW_FILES,view_source)

$(TOP_BUILD)/views/done: $(TOP_BUILD)/views/inputs.hash
	$(foreach name,$(MASTERS),mkdir -p $(@D)/$(name)/views && \
	  cp $(foreach file,$(name).lef $(name)_slow.lib $(name)_fast.lib summary.txt,$(call view_source,$(name))/$(file)) \
	    $(@D)/$(name)/views/ && ) true
	cp $< $@

ifeq ($(PLACED_FROM),)
# synthesis
$(TOP_BUILD)/synth/inputs.hash: $(TOP_BUILD)/views/done FORCE
	@HASH_EXTRA="$(TOP_DATA_W)" scripts/inputs-hash $@ $(TOP_RTL_DIR) flow/top/synth.tcl $(TOP_SLOW_LIBS)

$(TOP_BUILD)/synth/$(DESIGN).v: $(TOP_BUILD)/synth/inputs.hash
	TOP_RTL=$(TOP_RTL_DIR)/$(DESIGN).sv DATA_W=$(TOP_DATA_W) NETLIST=$@.tmp \
	PARTITION_LIBS="$(TOP_SLOW_LIBS)" \
	  yosys -q -l $(@D)/synth.log -c flow/top/synth.tcl
	mv $@.tmp $@

# floorplan
# The main period is the slower closing period of the main masters, and the
# half-rate masters must close within twice it.
$(TOP_BUILD)/floorplan/inputs.hash: $(TOP_BUILD)/synth/$(DESIGN).v $(TOP_BUILD)/views/done FORCE
	@main=0; \
	for name in $(MAIN_MASTERS); do \
	  period=$$(awk '$$1 == "period_ps" {print $$2}' $(PARTITIONS_DIR)/$$name/views/summary.txt); \
	  test -n "$$period" || { echo "top: no period in the summary of $$name" >&2; exit 1; }; \
	  test $$period -gt $$main && main=$$period; \
	done; \
	test "$$main" = "$(MAIN_PERIOD)" || { echo "top: $(MAIN_MASTERS) close at $$main ps, params.mk has $(MAIN_PERIOD)" >&2; exit 1; }; \
	for name in $(HALF_MASTERS); do \
	  half=$$(awk '$$1 == "period_ps" {print $$2}' $(PARTITIONS_DIR)/$$name/views/summary.txt); \
	  test -n "$$half" && test $$half -le $$(( 2 * $(MAIN_PERIOD) )) || { echo "top: $$name closes at '$$half' ps, over twice $(MAIN_PERIOD)" >&2; exit 1; }; \
	done
	@HASH_EXTRA="$(strip $(MAIN_PERIOD) $(REF_PERIOD) $(CHANNEL_WIDTH))" scripts/inputs-hash $@ $< $(TOP_ARRANGEMENT) \
	  flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/floorplan/$(DESIGN).odb: $(TOP_BUILD)/floorplan/inputs.hash
	NETLIST=$(TOP_BUILD)/synth/$(DESIGN).v ARRANGEMENT=$(TOP_ARRANGEMENT) OUT_DB=$@.tmp \
	$(if $(CHANNEL_WIDTH),CHANNEL_WIDTH=$(CHANNEL_WIDTH)) \
	  $(OPENROAD) flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -n 5 $(@D)/floorplan.log; exit 1; }
	mv $@.tmp $@

# placement, shared by the baseline and the tool
$(TOP_BUILD)/placed/inputs.hash: $(TOP_BUILD)/floorplan/$(DESIGN).odb FORCE
	@scripts/inputs-hash $@ $< flow/top/place.tcl

$(TOP_BUILD)/placed/$(DESIGN).odb: $(TOP_BUILD)/placed/inputs.hash
	IN_DB=$(TOP_BUILD)/floorplan/$(DESIGN).odb OUT_DB=$@.tmp \
	  $(OPENROAD) flow/top/place.tcl > $(@D)/place.log 2>&1 || { tail -n 5 $(@D)/place.log; exit 1; }
	mv $@.tmp $@
else
# placement taken from another case, with this case's views in place of its
# own; the two must have the same outlines and pins
PLACED_SOURCE := $(BUILD)/$(PLACED_FROM)/placed/$(DESIGN).odb

$(TOP_BUILD)/placed/inputs.hash: $(TOP_BUILD)/views/done FORCE
	$(MAKE) --no-print-directory TOP=$(PLACED_FROM) placed
	@scripts/inputs-hash $@ $(PLACED_SOURCE) $(TOP_VIEWS) flow/top/replace_views.tcl $(TOP_SETUP)

$(TOP_BUILD)/placed/$(DESIGN).odb: $(TOP_BUILD)/placed/inputs.hash
	mkdir -p $(@D)
	REPLACE_STEP=write IN_DB=$(PLACED_SOURCE) DEF=$(@D)/source.def \
	  $(OPENROAD) flow/top/replace_views.tcl > $(@D)/write.log 2>&1 || { tail -n 5 $(@D)/write.log; exit 1; }
	REPLACE_STEP=read DEF=$(@D)/source.def OUT_DB=$@.tmp \
	  $(OPENROAD) flow/top/replace_views.tcl > $(@D)/place.log 2>&1 || { tail -n 5 $(@D)/place.log; exit 1; }
	rm -f $(@D)/source.def
	mv $@.tmp $@
endif

# tree, repair, route and extraction for one flow (baseline or gresik)
define top_flow
$(TOP_BUILD)/$(1)/cts/inputs.hash: $(TOP_BUILD)/placed/$(DESIGN).odb FORCE
	@HASH_EXTRA="$$(BASELINE_CTS) $$(GRESIK_ROUNDS) $(MAIN_PERIOD) $(REF_PERIOD)$(if $(filter baseline,$(1)),, $(BASELINE_TRUNK_FF) $(GRESIK_ROUTE_ROUND))" scripts/inputs-hash $$@ $$< flow/top/cts.tcl $(2) \
	  $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS) $(3)

$(TOP_BUILD)/$(1)/cts/$(DESIGN).odb: $(TOP_BUILD)/$(1)/cts/inputs.hash
	PLACED_DB=$(TOP_BUILD)/placed/$(DESIGN).odb CTS_SCRIPT=$(2) CTS_OUT=$$(@D) \
	FUNC_SDC=$(TOP_SDC_DIR)/func.sdc REF_SDC=$(TOP_SDC_DIR)/ref.sdc TOP_SETUP=flow/top/corners.tcl \
	GRESIK_ROUTE_PREFIX=$(CURDIR)/scripts/route-slot TRUNK_ROUTE_THREADS=$(TOP_THREADS) \
	  $$(OPENROAD) flow/top/cts.tcl > $$(@D)/cts.log 2>&1 || { tail -n 5 $$(@D)/cts.log; exit 1; }

$(TOP_BUILD)/$(1)/repair_setup/inputs.hash: $(TOP_BUILD)/$(1)/cts/$(DESIGN).odb FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $$< flow/top/repair.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/$(1)/repair_setup/$(DESIGN).odb: $(TOP_BUILD)/$(1)/repair_setup/inputs.hash
	REPAIR=setup TOP_CORNERS=slow IN_DB=$(TOP_BUILD)/$(1)/cts/$(DESIGN).odb OUT_DB=$$@.tmp ADDED_LIST=$$(@D)/added.txt \
	  $$(OPENROAD) flow/top/repair.tcl > $$(@D)/repair.log 2>&1 || { tail -n 5 $$(@D)/repair.log; exit 1; }
	mv $$@.tmp $$@

$(TOP_BUILD)/$(1)/repair_hold/inputs.hash: $(TOP_BUILD)/$(1)/repair_setup/$(DESIGN).odb FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $$< flow/top/repair.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

# Hold is repaired at the fast corner and then at the slow one, each in a
# session of its own.
$(TOP_BUILD)/$(1)/repair_hold/$(DESIGN).odb: $(TOP_BUILD)/$(1)/repair_hold/inputs.hash
	REPAIR=hold TOP_CORNERS=fast IN_DB=$(TOP_BUILD)/$(1)/repair_setup/$(DESIGN).odb OUT_DB=$$@.fast ADDED_LIST=$$(@D)/added_fast.txt \
	  $$(OPENROAD) flow/top/repair.tcl > $$(@D)/repair.log 2>&1 || { tail -n 5 $$(@D)/repair.log; exit 1; }
	REPAIR=hold TOP_CORNERS=slow IN_DB=$$@.fast OUT_DB=$$@.tmp ADDED_LIST=$$(@D)/added_slow.txt \
	  $$(OPENROAD) flow/top/repair.tcl > $$(@D)/repair_slow.log 2>&1 || { tail -n 5 $$(@D)/repair_slow.log; exit 1; }
	cat $$(@D)/added_fast.txt $$(@D)/added_slow.txt | sed "/^$$$$/d" > $$(@D)/added.txt
	rm -f $$@.fast
	mv $$@.tmp $$@

# hold endpoints and buffers per path group, before and after hold repair
$(TOP_BUILD)/$(1)/hold_groups/inputs.hash: $(TOP_BUILD)/$(1)/repair_hold/$(DESIGN).odb FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $(TOP_BUILD)/$(1)/repair_setup/$(DESIGN).odb $$< \
	  $(TOP_BUILD)/$(1)/repair_hold/added.txt flow/top/hold_groups.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/$(1)/hold_groups/groups.tsv: $(TOP_BUILD)/$(1)/hold_groups/inputs.hash
	for run in "before fast repair_setup" "after fast repair_hold" "after slow repair_hold"; do \
	  set -- $$$$run; added=; \
	  if [ $$$$1 = after ]; then added=$(TOP_BUILD)/$(1)/repair_hold/added.txt; fi; \
	  HOLD_CORNER=$$$$2 HOLD_MARGIN=5 HOLD_DB=$(TOP_BUILD)/$(1)/$$$$3/$(DESIGN).odb HOLD_ADDED=$$$$added \
	  HOLD_OUT=$$(@D)/$$$$1_$$$$2.tsv \
	    $$(OPENROAD) flow/top/hold_groups.tcl > $$(@D)/$$$$1_$$$$2.log 2>&1 || { tail -n 5 $$(@D)/$$$$1_$$$$2.log; exit 1; }; \
	done
	for table in before_fast after_fast after_slow; do \
	  sed "1d; s/^/$$$$table\t/" $$(@D)/$$$$table.tsv; \
	done | sed '1i state\tgroup\tendpoints_below_margin\tviolations\tworst_ps\tworst_endpoint\ttns_ps\thold_buffers' > $$@.tmp
	mv $$@.tmp $$@

# global route, then setup, fast hold and slow hold repair at its parasitics,
# each corner in a session of its own; the trunk must come out as the tree
# step left it
$(TOP_BUILD)/$(1)/global_route/inputs.hash: $(TOP_BUILD)/$(1)/repair_hold/$(DESIGN).odb FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $$< $(TOP_BUILD)/$(1)/cts/$(DESIGN).odb \
	  flow/top/global_route.tcl flow/top/repair_routed.tcl flow/top/trunk_state.tcl $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS)

$(TOP_BUILD)/$(1)/global_route/$(DESIGN).odb: $(TOP_BUILD)/$(1)/global_route/inputs.hash
	IN_DB=$(TOP_BUILD)/$(1)/repair_hold/$(DESIGN).odb OUT_DB=$$(@D)/unrepaired.odb ROUTE_OUT=$$(@D) TOP_CORNERS=slow \
	  $$(OPENROAD) flow/top/global_route.tcl > $$(@D)/global_route.log 2>&1 || { tail -n 5 $$(@D)/global_route.log; exit 1; }
	REPAIR=setup TOP_CORNERS=slow IN_DB=$$(@D)/unrepaired.odb OUT_DB=$$@.setup ROUTE_OUT=$$(@D) \
	ADDED_LIST=$$(@D)/added_setup.txt LEFT_LIST=$$(@D)/left_setup.txt \
	  $$(OPENROAD) flow/top/repair_routed.tcl > $$(@D)/repair_setup.log 2>&1 || { tail -n 5 $$(@D)/repair_setup.log; exit 1; }
	REPAIR=hold TOP_CORNERS=fast IN_DB=$$@.setup OUT_DB=$$@.fast ROUTE_OUT=$$(@D) \
	ADDED_LIST=$$(@D)/added_fast.txt LEFT_LIST=$$(@D)/left_fast.txt \
	  $$(OPENROAD) flow/top/repair_routed.tcl > $$(@D)/repair_fast.log 2>&1 || { tail -n 5 $$(@D)/repair_fast.log; exit 1; }
	REPAIR=hold TOP_CORNERS=slow IN_DB=$$@.fast OUT_DB=$$@.tmp ROUTE_OUT=$$(@D) \
	ADDED_LIST=$$(@D)/added_slow.txt LEFT_LIST=$$(@D)/left_slow.txt \
	  $$(OPENROAD) flow/top/repair_routed.tcl > $$(@D)/repair_slow.log 2>&1 || { tail -n 5 $$(@D)/repair_slow.log; exit 1; }
	TRUNK_DB=$(TOP_BUILD)/$(1)/cts/$(DESIGN).odb TRUNK_OUT=$$(@D)/trunk_cts.txt \
	  $$(OPENROAD) flow/top/trunk_state.tcl > $$(@D)/trunk_cts.log 2>&1 || { tail -n 5 $$(@D)/trunk_cts.log; exit 1; }
	TRUNK_DB=$$@.tmp TRUNK_OUT=$$(@D)/trunk_repaired.txt TRUNK_REFERENCE=$$(@D)/trunk_cts.txt \
	  $$(OPENROAD) flow/top/trunk_state.tcl > $$(@D)/trunk_repaired.log 2>&1 || { tail -n 5 $$(@D)/trunk_repaired.log; exit 1; }
	cat $$(@D)/added_fast.txt $$(@D)/added_slow.txt | sed "/^$$$$/d" > $$(@D)/added_hold.txt
	rm -f $$@.setup $$@.fast
	mv $$@.tmp $$@

$(TOP_BUILD)/$(1)/seed%/route/inputs.hash: $(TOP_BUILD)/$(1)/global_route/$(DESIGN).odb FORCE
	@HASH_EXTRA="$$*" scripts/inputs-hash $$@ $$< flow/top/route.tcl

$(TOP_BUILD)/$(1)/seed%/route/$(DESIGN).odb: $(TOP_BUILD)/$(1)/seed%/route/inputs.hash
	IN_DB=$(TOP_BUILD)/$(1)/global_route/$(DESIGN).odb ROUTE_OUT=$$(@D) ROUTE_SEED=$$* ROUTE_THREADS=$$(TOP_THREADS) \
	  scripts/route-slot $$(OPENROAD) flow/top/route.tcl > $$(@D)/route.log 2>&1 || { tail -n 5 $$(@D)/route.log; exit 1; }

$(TOP_BUILD)/$(1)/seed%/extract/slow.spef: $(TOP_BUILD)/$(1)/seed%/route/$(DESIGN).odb
	mkdir -p $$(@D)
	IN_DB=$$< EXTRACT_OUT=$$(@D) \
	  $$(OPENROAD) flow/top/extract.tcl > $$(@D)/extract.log 2>&1 || { tail -n 5 $$(@D)/extract.log; exit 1; }

$(TOP_BUILD)/$(1)/seed%/judge/inputs.hash: $(TOP_BUILD)/$(1)/seed%/extract/slow.spef FORCE
	@HASH_EXTRA="$(MAIN_PERIOD) $(REF_PERIOD)" scripts/inputs-hash $$@ $$< flow/judge/measure.tcl flow/judge/trunk_nets.tcl flow/judge/summarize.tcl \
	  $(TOP_SETUP) $(TOP_SDC) $(TOP_VIEWS) $(ENGINE)

$(TOP_BUILD)/$(1)/seed%/figures.tsv: \
    $(foreach corner,slow fast,$(foreach mode,func ref,$(TOP_BUILD)/$(1)/seed%/judge/$(corner)_$(mode).tsv))
	tclsh flow/judge/summarize.tcl $$(@D) $(TOP_BUILD)/$(1) $(PARTITIONS_DIR) $(MAIN_PERIOD)

.PRECIOUS: $(TOP_BUILD)/$(1)/seed%/route/inputs.hash $(TOP_BUILD)/$(1)/seed%/route/$(DESIGN).odb \
  $(TOP_BUILD)/$(1)/seed%/extract/slow.spef $(TOP_BUILD)/$(1)/seed%/judge/inputs.hash
endef
$(eval $(call top_flow,baseline,flow/top/cts_baseline.tcl))
$(eval $(call top_flow,gresik,flow/top/cts_gresik.tcl,tcl/gresik build/engine/ext/libgresik_tcl.so flow/top/gresik_settings.tcl flow/top/layer_rc_trunk.tcl flow/top/trunk_route.tcl $(ESTIMATE_CASE_FIGURES)))

# The incremental flow starts from the previous case's trunk, which its
# change list rebuilds on this case's placed database.
ifneq ($(filter incremental,$(TOP_FLOWS)),)
PREVIOUS_TRUNK := $(BUILD)/$(PLACED_FROM)/gresik/cts/trunk
export PREVIOUS_CHANGES := $(PREVIOUS_TRUNK)/changes.tcl
export CHANGED_INSTANCES
$(PREVIOUS_CHANGES): FORCE
	$(MAKE) --no-print-directory TOP=$(PLACED_FROM) $(BUILD)/$(PLACED_FROM)/gresik/cts/$(DESIGN).odb

$(TOP_BUILD)/incremental/cts/inputs.hash: $(PREVIOUS_CHANGES)
$(eval $(call top_flow,incremental,flow/top/cts_incremental.tcl,tcl/gresik build/engine/ext/libgresik_tcl.so flow/top/gresik_settings.tcl flow/top/layer_rc_trunk.tcl flow/top/trunk_route.tcl $(ESTIMATE_CASE_FIGURES) $(PREVIOUS_CHANGES) $(PREVIOUS_TRUNK)/plan.txt))
endif

# judge, one fresh process per corner and mode
define top_judge
$(TOP_BUILD)/%/judge/$(1)_$(2).tsv: $(TOP_BUILD)/%/judge/inputs.hash
	JUDGE_CORNER=$(1) JUDGE_MODE=$(2) JUDGE_DB=$(TOP_BUILD)/$$*/route/$(DESIGN).odb \
	JUDGE_SDC=$(TOP_SDC_DIR)/$(2).sdc JUDGE_SPEF=$(TOP_BUILD)/$$*/extract/$(1).spef \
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

$(TOP_BUILD)/explore/%/cts/inputs.hash: $(TOP_BUILD)/placed/$(DESIGN).odb FORCE
	@HASH_EXTRA="$(EXPLORE_$*)" scripts/inputs-hash $@ $< flow/top/cts.tcl flow/top/cts_baseline.tcl $(TOP_SETUP)

$(TOP_BUILD)/explore/%/cts/$(DESIGN).odb: $(TOP_BUILD)/explore/%/cts/inputs.hash
	BASELINE_CTS="$(EXPLORE_$*)" PLACED_DB=$(TOP_BUILD)/placed/$(DESIGN).odb CTS_SCRIPT=flow/top/cts_baseline.tcl CTS_OUT=$(@D) \
	  $(OPENROAD) flow/top/cts.tcl > $(@D)/cts.log 2>&1 || { tail -n 5 $(@D)/cts.log; exit 1; }

.PRECIOUS: $(TOP_BUILD)/explore/%/cts/inputs.hash $(TOP_BUILD)/explore/%/cts/$(DESIGN).odb

$(TOP_BUILD)/explore/%/slow.tsv $(TOP_BUILD)/explore/%/fast.tsv: $(TOP_BUILD)/explore/%/cts/$(DESIGN).odb flow/judge/measure.tcl
	for corner in slow fast; do \
	  JUDGE_CORNER=$$corner JUDGE_MODE=func JUDGE_DB=$< JUDGE_SDC=$(TOP_SDC_DIR)/func.sdc JUDGE_SPEF=global_route \
	  JUDGE_ENGINE=$(ENGINE) JUDGE_OUT=$(@D)/$$corner.tsv.tmp \
	    $(OPENROAD) flow/judge/measure.tcl > $(@D)/$$corner.log 2>&1 || { tail -n 5 $(@D)/$$corner.log; exit 1; }; \
	  mv $(@D)/$$corner.tsv.tmp $(@D)/$$corner.tsv; \
	done

# pictures
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed/$(DESIGN).odb flow/top/picture.tcl flow/top/picture.py
	PICTURE_DB=$< PICTURE_GEOMETRY=$(@:.png=.txt) $(OPENROAD) flow/top/picture.tcl > $(@:.png=.log) 2>&1
	$(PYTHON_EXE) flow/top/picture.py $(@:.png=.txt) $@ "$(TOP) $(CONFIG), placed"

$(TOP_BUILD)/%/trunk.png: $(TOP_BUILD)/%/route/$(DESIGN).odb flow/top/picture.tcl flow/top/picture.py
	PICTURE_DB=$< PICTURE_GEOMETRY=$(@:.png=.txt) $(OPENROAD) flow/top/picture.tcl > $(@:.png=.log) 2>&1
	$(PYTHON_EXE) flow/top/picture.py $(@:.png=.txt) $@ "$(TOP) $(CONFIG), $(subst /, ,$*) trunk"

# Stamps and stage results reached only through pattern rules would count as
# intermediate, and make would then skip rebuilding them.
.NOTINTERMEDIATE: $(TOP_BUILD)/%

# bad inputs: each check must refuse its own
.PHONY: check-top-bad
check-top-bad: $(TOP_BUILD)/synth/$(DESIGN).v
	rm -rf $(TOP_BUILD)/bad && mkdir -p $(TOP_BUILD)/bad && cp -r $(TOP_CASE)/bad/run $(TOP_BUILD)/bad/run
	if NETLIST=$< ARRANGEMENT=$(TOP_ARRANGEMENT) CHANNEL_WIDTH=25 OUT_DB=$(TOP_BUILD)/bad/floorplan.odb \
	    openroad -no_init -no_splash -exit flow/top/floorplan.tcl > $(TOP_BUILD)/bad/floorplan.log 2>&1; then \
	  echo "check-top-bad: the floorplan check passed 25 um channels" >&2; exit 1; fi
	grep -q "outside 10.0 to 20.0 um" $(TOP_BUILD)/bad/floorplan.log
	if NETLIST=$< ARRANGEMENT=$(TOP_CASE)/bad/arrangement_edge.tsv OUT_DB=$(TOP_BUILD)/bad/floorplan_edge.odb \
	    openroad -no_init -no_splash -exit flow/top/floorplan.tcl > $(TOP_BUILD)/bad/floorplan_edge.log 2>&1; then \
	  echo "check-top-bad: the floorplan check passed a clock pin at the die edge" >&2; exit 1; fi
	grep -q "u_crypto0 in FS turns its clock pin to the die edge" $(TOP_BUILD)/bad/floorplan_edge.log
	if tclsh flow/judge/summarize.tcl $(TOP_BUILD)/bad/run $(TOP_BUILD)/bad/run $(TOP_CASE)/bad/partitions 675 \
	    > $(TOP_BUILD)/bad/judge.log 2>&1; then \
	  echo "check-top-bad: the judge passed an engine disagreement" >&2; exit 1; fi
	grep -q "engine insertion disagrees with the timer at fast ref" $(TOP_BUILD)/bad/judge.log
	@echo "check-top-bad: every check refused its bad input"

# The judge on seed 1 of the baseline (or JUDGE_BAD_FLOW) under a slew limit
# that the divider's output net exceeds on every top of either
# configuration. It must count a pin of that net on the trunk and agree with
# the judged run on every other figure. The run is tested for rather than
# made, so that a changed judge is compared with the figures judged before.
JUDGE_BAD_FLOW ?= baseline
JUDGE_BAD_RUN := $(TOP_BUILD)/$(JUDGE_BAD_FLOW)/seed1
JUDGE_BAD := $(TOP_BUILD)/judge_bad
JUDGE_BAD_SKIP := ^violation\t|^figure\t(trunk|electrical)_violations\t

.PHONY: check-judge-bad
check-judge-bad: engine
	@test -f $(JUDGE_BAD_RUN)/judge/slow_func.tsv || \
	  { echo "check-judge-bad: $(JUDGE_BAD_RUN) is not judged" >&2; exit 1; }
	rm -rf $(JUDGE_BAD) && mkdir -p $(JUDGE_BAD)
	JUDGE_CORNER=slow JUDGE_MODE=func JUDGE_DB=$(JUDGE_BAD_RUN)/route/$(DESIGN).odb \
	JUDGE_SDC=$(TOP_SDC_DIR)/../bad/func_slew_limit.sdc JUDGE_SPEF=$(JUDGE_BAD_RUN)/extract/slow.spef \
	JUDGE_ENGINE=$(ENGINE) JUDGE_OUT=$(JUDGE_BAD)/slow_func.tsv \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/judge/measure.tcl \
	  > $(JUDGE_BAD)/slow_func.log 2>&1 || { tail -n 5 $(JUDGE_BAD)/slow_func.log; exit 1; }
	grep -P '^violation\t.*\ttrunk$$' $(JUDGE_BAD)/slow_func.tsv
	grep -q -P '^violation\tslow\tfunc\tslew\t[^\t]+\tclk_div_qn\t.*\ttrunk$$' $(JUDGE_BAD)/slow_func.tsv || \
	  { echo "check-judge-bad: no pin of the divider's output net clk_div_qn was counted on the trunk" >&2; exit 1; }
	test "$$(grep -c -P '^violation\t.*\ttrunk$$' $(JUDGE_BAD)/slow_func.tsv)" = \
	  "$$(awk -F '\t' '$$2 == "trunk_violations" {print $$6}' $(JUDGE_BAD)/slow_func.tsv)" || \
	  { echo "check-judge-bad: trunk_violations does not match the listed pins" >&2; exit 1; }
	grep -v -P '$(JUDGE_BAD_SKIP)' $(JUDGE_BAD_RUN)/judge/slow_func.tsv > $(JUDGE_BAD)/judged.tsv
	grep -v -P '$(JUDGE_BAD_SKIP)' $(JUDGE_BAD)/slow_func.tsv > $(JUDGE_BAD)/limited.tsv
	diff $(JUDGE_BAD)/judged.tsv $(JUDGE_BAD)/limited.tsv || \
	  { echo "check-judge-bad: figures other than the violations differ from the judged run" >&2; exit 1; }
	@echo "check-judge-bad: the judge counted the divider's output net against the tightened limit"

# the worst cross-partition setup paths of a routed top, split into clock
# latency and data delay, at the slow corner in the func mode
SETUP_PATHS_FLOW ?= gresik
SETUP_PATHS_RUN := $(TOP_BUILD)/$(SETUP_PATHS_FLOW)/seed1
.PHONY: setup-paths
setup-paths:
	@test -s $(SETUP_PATHS_RUN)/extract/slow.spef || { echo "setup-paths: $(SETUP_PATHS_RUN) is not extracted" >&2; exit 1; }
	JUDGE_CORNER=slow JUDGE_MODE=func JUDGE_DB=$(SETUP_PATHS_RUN)/route/$(DESIGN).odb \
	JUDGE_SDC=$(TOP_SDC_DIR)/func.sdc JUDGE_SPEF=$(SETUP_PATHS_RUN)/extract/slow.spef \
	PATHS_OUT=$(SETUP_PATHS_RUN)/setup_paths.tsv \
	  openroad -no_init -no_splash -exit flow/judge/setup_paths.tcl > $(SETUP_PATHS_RUN)/setup_paths.log 2>&1 \
	  || { tail -n 5 $(SETUP_PATHS_RUN)/setup_paths.log; exit 1; }
	column -t $(SETUP_PATHS_RUN)/setup_paths.tsv
