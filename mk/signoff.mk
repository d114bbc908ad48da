# SIGNOFF_CASE picks the case (chip_a, chip_b or chip_a_drop). SIGNOFF_TOP
# may name a top built in another checkout, which is only read.
SIGNOFF_CASE ?= chip_a
SIGNOFF_FLOW ?= gresik
SIGNOFF_SEED ?= 1
SIGNOFF_TOP ?= $(BUILD)/$(SIGNOFF_CASE)
SIGNOFF_CORES ?= 3
SIGNOFF_CHECKS := placement,routing,electrical,equiv

# case settings
# chip_a reads the partition builds. The other cases read the copy of the
# views that their top was built with, because the drop's crypto engine is
# not the partition build of that name, and take the GDS from the partition
# builds, since the copies hold none.
SIGNOFF_LAYOUTS ?= $(BUILD)/partitions
ifeq ($(SIGNOFF_CASE),chip_a)
SIGNOFF_DESIGN := chip_a
SIGNOFF_MASTERS := link_ctrl crypto_engine hub
SIGNOFF_VIEWS ?= $(BUILD)/partitions
SIGNOFF_TOOLS := gresik
else ifeq ($(SIGNOFF_CASE),chip_b)
SIGNOFF_DESIGN := chip_b
SIGNOFF_MASTERS := link_ctrl crypto_engine hub_b
SIGNOFF_VIEWS ?= $(BUILD)/chip_b/views
SIGNOFF_TOOLS := gresik
SIGNOFF_VARS := -D layouts=$(SIGNOFF_LAYOUTS)
else ifeq ($(SIGNOFF_CASE),chip_a_drop)
SIGNOFF_DESIGN := chip_a
SIGNOFF_MASTERS := link_ctrl crypto_engine hub
SIGNOFF_VIEWS ?= $(BUILD)/chip_a_drop/views
SIGNOFF_TOOLS := incremental gresik
SIGNOFF_LAYOUT_crypto_engine := crypto_drop
SIGNOFF_VARS := -D layouts=$(SIGNOFF_LAYOUTS) -D crypto_layout=$(SIGNOFF_LAYOUTS)/$(SIGNOFF_LAYOUT_crypto_engine)
else
$(error SIGNOFF_CASE is $(SIGNOFF_CASE), not chip_a, chip_b or chip_a_drop)
endif
SIGNOFF_GDS = $(foreach name,$(SIGNOFF_MASTERS),$(SIGNOFF_LAYOUTS)/$(or $(SIGNOFF_LAYOUT_$(name)),$(name))/views/$(name).gds)
SIGNOFF_MACRO_LEFS = $(foreach name,$(SIGNOFF_MASTERS),$(SIGNOFF_VIEWS)/$(name)/views/$(name).lef)

SIGNOFF_NAME := $(SIGNOFF_CASE)-$(CONFIG)-$(SIGNOFF_FLOW)-seed$(SIGNOFF_SEED)
SIGNOFF_PLACED := build/signoff/$(SIGNOFF_NAME)-placed
signoff_top = $(or $(SIGNOFF_TOP_$1),$(SIGNOFF_TOP))
signoff_routed = $(call signoff_top,$1)/$1/seed$(SIGNOFF_SEED)/route/$(SIGNOFF_DESIGN).odb
SIGNOFF_ROUTED := $(call signoff_routed,$(SIGNOFF_FLOW))
SIGNOFF_BAD := build/signoff/$(SIGNOFF_CASE)-$(CONFIG)-bad
SIGNOFF_STREAM := build/signoff/$(SIGNOFF_NAME)-gds
SIGNOFF_RUNS := build/signoff/$(SIGNOFF_CASE)-$(CONFIG)
SIGNOFF_KIT := $(FLOW_HOME)/platforms/asap7
# every threshold flavor's cells, the trunk's SRAM-threshold ones included,
# or the stream leaves them out of the GDS with only a warning
SIGNOFF_LEFS := $(foreach vt,R L SL SRAM,$(SIGNOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SIGNOFF = signoff run signoff/$(SIGNOFF_DESIGN).toml -j $(SIGNOFF_CORES) $(strip -D views=$(SIGNOFF_VIEWS) $(SIGNOFF_VARS))

# case targets
# The signoff-top targets act on SIGNOFF_CASE. Each case also has its own
# names (signoff-a, signoff-b-drc, signoff-d-lvs), which run them in a make
# of their own.
SIGNOFF_TARGETS := top top-drc top-lvs top-bad top-wells top-wells-bad top-drc-compare top-drc-compare-bad top-ir
define signoff_case
.PHONY: $(foreach target,$(SIGNOFF_TARGETS),signoff-$(patsubst top%,$(1)%,$(target)))
$(foreach target,$(SIGNOFF_TARGETS),signoff-$(patsubst top%,$(1)%,$(target))): signoff-$(1)%:
	$$(MAKE) --no-print-directory SIGNOFF_CASE=$(2) signoff-top$$*
endef
.PRECIOUS: $(foreach step,gds trunk windows,$(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-$(step)/inputs.hash) \
  $(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-gds/$(SIGNOFF_DESIGN).gds $(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-trunk/boxes.txt
.PHONY: signoff-top signoff-top-drc signoff-top-lvs signoff-top-bad signoff-top-drc-compare signoff-top-drc-compare-bad

# placed netlist, the reference for equivalence
$(SIGNOFF_PLACED)/inputs.hash: FORCE
	@scripts/inputs-hash $@ $(SIGNOFF_TOP)/placed/$(SIGNOFF_DESIGN).odb flow/judge/netlist.tcl

$(SIGNOFF_PLACED)/placed.v: $(SIGNOFF_PLACED)/inputs.hash
	NETLIST_DB=$(SIGNOFF_TOP)/placed/$(SIGNOFF_DESIGN).odb NETLIST_OUT=$@.tmp \
	  openroad -no_init -no_splash -exit flow/judge/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -n 5 $(@D)/netlist.log; exit 1; }
	mv $@.tmp $@

# Each run empties its own --out folder, so every run gets a folder of its own.
signoff-top: $(SIGNOFF_PLACED)/placed.v
	$(SIGNOFF) --only $(SIGNOFF_CHECKS) --out build/signoff/$(SIGNOFF_NAME) \
	  -D routed=$(SIGNOFF_ROUTED) -D placed=$<

# The top flow writes no GDS, so the routed top is streamed here with the
# partitions' own GDS for the kit's deck. The fakeram macros have no layout in
# the kit and stay empty cells.
$(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-gds/inputs.hash: FORCE
	@scripts/inputs-hash $@ $(call signoff_routed,$*) $(SIGNOFF_GDS) $(SIGNOFF_MACRO_LEFS) \
	  $(SIGNOFF_LEFS) flow/judge/write_def.tcl

$(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-gds/$(SIGNOFF_DESIGN).gds: $(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-gds/inputs.hash
	STREAM_DB=$(call signoff_routed,$*) STREAM_DEF=$(@D)/$(SIGNOFF_DESIGN).def \
	  openroad -no_init -no_splash -exit flow/judge/write_def.tcl > $(@D)/def.log 2>&1 || { tail -n 5 $(@D)/def.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SIGNOFF_KIT)/KLayout/asap7.lyt \
	  --output $(@D)/$(SIGNOFF_DESIGN).lyt --reference-dir $(@D) --lef-files $(SIGNOFF_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(SIGNOFF_LEFS) $(SIGNOFF_MACRO_LEFS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(SIGNOFF_DESIGN) -rd in_def=$(@D)/$(SIGNOFF_DESIGN).def \
	  -rd in_files="$(foreach vt,R L SL SRAM,$(SIGNOFF_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(SIGNOFF_GDS)" \
	  -rd seal_file="" -rd out_file=$@.tmp.gds -rd tech_file=$(@D)/$(SIGNOFF_DESIGN).lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/stream.log 2>&1 || { tail -n 5 $(@D)/stream.log; exit 1; }
	mv $@.tmp.gds $@

signoff-top-drc: $(SIGNOFF_STREAM)/$(SIGNOFF_DESIGN).gds
	$(SIGNOFF) --only drc --out build/signoff/$(SIGNOFF_NAME)-drc \
	  -D routed=$(SIGNOFF_ROUTED) -D gds=$<

# Antenna is N/A on asap7. The grid and the layout trace need the streamed GDS.
signoff-top-lvs: $(SIGNOFF_STREAM)/$(SIGNOFF_DESIGN).gds $(SIGNOFF_PLACED)/placed.v
	$(SIGNOFF) --only lvs,antenna,grid --out build/signoff/$(SIGNOFF_NAME)-lvs \
	  -D routed=$(SIGNOFF_ROUTED) -D placed=$(SIGNOFF_PLACED)/placed.v -D gds=$<

# IR drop
# Each partition's own run judges its grid from its M5 pins against the
# partitions' share of the limit, and gives its power. The top's run counts
# every copy of a partition with the power of the run made on the same GDS,
# which signoff finds under build/signoff, so the partitions' runs read
# their GDS (lvs) and go first. The top is fed at its M6 straps.
SIGNOFF_IR_PARTITIONS := $(foreach name,$(SIGNOFF_MASTERS),$(or $(SIGNOFF_LAYOUT_$(name)),$(name)))
signoff_ir_partition = signoff run signoff/$(call partition_master,$1).toml -j $(SIGNOFF_CORES) --only power,ir,lvs \
  --out build/signoff/$1-$(CONFIG)-ir -D results=$(SIGNOFF_LAYOUTS)/$1/results/asap7/$(call partition_master,$1)/base

.PHONY: signoff-ir-partitions signoff-top-ir signoff-ir-bad
ifeq ($(SIGNOFF_CASE),chip_b)
signoff-ir-partitions signoff-top-ir:
	@echo "$@: chip_b has no workload bench, and hub_b no signoff configuration" >&2; exit 1
else
signoff-ir-partitions:
	@failed=; $(foreach name,$(SIGNOFF_IR_PARTITIONS),$(call signoff_ir_partition,$(name)) || failed="$$failed $(name)";) \
	test -z "$$failed" || { echo "signoff-ir-partitions: failed on$$failed" >&2; exit 1; }

signoff-top-ir: $(SIGNOFF_PLACED)/placed.v signoff-ir-partitions
	$(SIGNOFF) --only power,ir --out build/signoff/$(SIGNOFF_NAME)-ir \
	  -D routed=$(SIGNOFF_ROUTED) -D placed=$<
endif

# bad input: the link controller with one via stack on each stretch of rail,
# and its M1 rails joined to M2 only there, must fail on both nets
IR_BAD := $(BUILD)/ir-bad
IR_BAD_RESULTS := $(PARTITION_BUILD)/link_ctrl/results/asap7/link_ctrl/base
signoff-ir-bad:
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)/link_ctrl
	cp $(IR_BAD_RESULTS)/1_2_yosys.v $(IR_BAD_RESULTS)/6_final.gds $(IR_BAD)/link_ctrl/
	IR_BAD_IN=$(IR_BAD_RESULTS)/6_final.odb IR_BAD_OUT=$(IR_BAD)/link_ctrl/6_final.odb \
	  openroad -no_init -no_splash -exit tests/cases/ir-bad/thin_grid.tcl > $(IR_BAD)/thin_grid.log 2>&1 \
	  || { tail -n 5 $(IR_BAD)/thin_grid.log; exit 1; }
	! signoff run signoff/link_ctrl.toml -j $(SIGNOFF_CORES) --only power,ir --out $(IR_BAD)/judge \
	  -D results=$(IR_BAD)/link_ctrl > $(IR_BAD)/judge.log 2>&1
	grep '^ *fail drop/' $(IR_BAD)/judge.log
	python3 flow/judge/expect_items.py $(IR_BAD)/judge/report.json fail ir:drop/VDD ir:drop/VSS

# signoff's well check finds taps only among the masters that the top places,
# so the partitions' own taps go unseen (signoff/pending). This check counts
# every tap master of the kit and stands in for it.

.PHONY: signoff-top-wells signoff-top-wells-bad
signoff-top-wells: $(SIGNOFF_STREAM)/$(SIGNOFF_DESIGN).gds
	$(PYTHON_EXE) signoff/well_taps.py $< --top $(SIGNOFF_DESIGN) --lef $(SIGNOFF_LEFS)

# bad input: the same layout without its filler cells must fail
signoff-top-wells-bad: $(SIGNOFF_STREAM)/$(SIGNOFF_DESIGN).gds
	rm -rf $(SIGNOFF_BAD)-wells && mkdir -p $(SIGNOFF_BAD)-wells
	$(PYTHON_EXE) tests/cases/chip_a/bad/strip_fill.py $< $(SIGNOFF_BAD)-wells/$(SIGNOFF_DESIGN).gds $(SIGNOFF_DESIGN)
	! $(PYTHON_EXE) signoff/well_taps.py $(SIGNOFF_BAD)-wells/$(SIGNOFF_DESIGN).gds --top $(SIGNOFF_DESIGN) --lef $(SIGNOFF_LEFS) \
	  > $(SIGNOFF_BAD)-wells/wells.log
	cat $(SIGNOFF_BAD)-wells/wells.log
	grep -q '^well_taps: [1-9][0-9]* in top,' $(SIGNOFF_BAD)-wells/wells.log

# bad input: a swapped partition clock and an off-grid cell must both fail
signoff-top-bad: $(SIGNOFF_PLACED)/placed.v
	rm -rf $(SIGNOFF_BAD) && mkdir -p $(SIGNOFF_BAD)
	BAD_IN_DB=$(SIGNOFF_ROUTED) BAD_OUT_DB=$(SIGNOFF_BAD)/$(SIGNOFF_DESIGN).odb \
	  openroad -no_init -no_splash -exit flow/judge/bad_top.tcl > $(SIGNOFF_BAD)/bad_top.log 2>&1 || { tail -n 5 $(SIGNOFF_BAD)/bad_top.log; exit 1; }
	! $(SIGNOFF) --only placement,equiv --out $(SIGNOFF_BAD)/judge \
	  -D routed=$(SIGNOFF_BAD)/$(SIGNOFF_DESIGN).odb -D placed=$< > $(SIGNOFF_BAD)/judge.log 2>&1
	python3 flow/judge/expect_items.py $(SIGNOFF_BAD)/judge/report.json fail equiv:macros placement:legal

# DRC of the tool's tops against the baseline's, on one set of windows for
# all of a case's tops: every window that a trunk net of any of them crosses
# or that a shape of its own clock network touches with its halo, and windows
# drawn from the rest up to a fifth of the die. signoff draws its own windows
# from each top's wiring and takes no list, so the deck is run here.
SIGNOFF_DRC_CORES ?= 6
SIGNOFF_DRC_SHARE ?= 0.2
SIGNOFF_DRC_SEED ?= 1
SIGNOFF_DECK := $(SIGNOFF_KIT)/drc/asap7.lydrc
SIGNOFF_TRUNKS := $(foreach flow,$(SIGNOFF_TOOLS) baseline,$(SIGNOFF_RUNS)-$(flow)-seed$(SIGNOFF_SEED)-trunk/boxes.txt)
signoff_part = $(SIGNOFF_RUNS)-$1-seed$(SIGNOFF_SEED)-$2

$(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-trunk/inputs.hash: FORCE
	@scripts/inputs-hash $@ $(call signoff_routed,$*) $(call signoff_top,$*)/placed/$(SIGNOFF_DESIGN).odb \
	  signoff/trunk_boxes.tcl flow/judge/trunk_nets.tcl

$(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-trunk/boxes.txt: $(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-trunk/inputs.hash
	TRUNK_DB=$(call signoff_routed,$*) TRUNK_PLACED=$(call signoff_top,$*)/placed/$(SIGNOFF_DESIGN).odb \
	  TRUNK_OUT=$@.tmp TRUNK_SHAPES=$(@D)/shapes.txt.tmp \
	  openroad -no_init -no_splash -exit signoff/trunk_boxes.tcl > $(@D)/trunk.log 2>&1 || { tail -n 5 $(@D)/trunk.log; exit 1; }
	mv $(@D)/shapes.txt.tmp $(@D)/shapes.txt
	mv $@.tmp $@

$(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-windows/inputs.hash: $(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-gds/$(SIGNOFF_DESIGN).gds $(SIGNOFF_TRUNKS) FORCE
	@HASH_EXTRA="$(SIGNOFF_DRC_SHARE) $(SIGNOFF_DRC_SEED)" scripts/inputs-hash $@ \
	  $(filter-out FORCE,$^) $(SIGNOFF_DECK) signoff/drc_windows.py

$(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-windows/violations.txt: $(SIGNOFF_RUNS)-%-seed$(SIGNOFF_SEED)-windows/inputs.hash
	$(PYTHON_EXE) signoff/drc_windows.py $(SIGNOFF_RUNS)-$*-seed$(SIGNOFF_SEED)-gds/$(SIGNOFF_DESIGN).gds --top $(SIGNOFF_DESIGN) \
	  --deck $(SIGNOFF_DECK) --out $(@D) --near $(SIGNOFF_TRUNKS) --share $(SIGNOFF_DRC_SHARE) \
	  --seed $(SIGNOFF_DRC_SEED) --jobs $(SIGNOFF_DRC_CORES) > $(@D).log 2>&1 || { tail -n 5 $(@D).log; exit 1; }

# Each tool top is compared with the baseline's, and every comparison runs
# even when an earlier one fails. Run with -j2 or more to check the tops at
# once.
signoff-top-drc-compare: $(foreach flow,$(SIGNOFF_TOOLS) baseline,$(call signoff_part,$(flow),windows)/violations.txt)
	@failed=; for tool in $(SIGNOFF_TOOLS); do \
	  report=$(SIGNOFF_RUNS)-$$tool-seed$(SIGNOFF_SEED)-drc-compare.txt; \
	  $(PYTHON_EXE) signoff/drc_compare.py $(call signoff_part,$$tool,windows) $(call signoff_part,$$tool,trunk)/shapes.txt \
	    $(call signoff_part,baseline,windows) $(call signoff_part,baseline,trunk)/shapes.txt > $$report 2>&1 || failed="$$failed $$tool"; \
	  echo "== $(SIGNOFF_CASE) $$tool against baseline"; cat $$report; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-drc-compare: $(SIGNOFF_CASE) failed on$$failed" >&2; exit 1; fi

# bad input: the baseline's own markers pass against themselves, and fail
# once a marker of a rule that the baseline never breaks is added
signoff-top-drc-compare-bad: $(call signoff_part,baseline,windows)/violations.txt
	rm -rf $(SIGNOFF_BAD)-drc && mkdir -p $(SIGNOFF_BAD)-drc
	$(PYTHON_EXE) signoff/drc_compare.py $(<D) $(call signoff_part,baseline,trunk)/shapes.txt \
	  $(<D) $(call signoff_part,baseline,trunk)/shapes.txt > $(SIGNOFF_BAD)-drc/clean.txt
	cp $(<D)/windows.txt $(<D)/violations.txt $(<D)/summary.txt $(SIGNOFF_BAD)-drc/
	head -n 1 $(<D)/windows.txt | awk '{ print "M3.W.1", $$3, $$4, $$3 + 0.01, $$4 + 0.01 }' >> $(SIGNOFF_BAD)-drc/violations.txt
	! $(PYTHON_EXE) signoff/drc_compare.py $(SIGNOFF_BAD)-drc $(call signoff_part,baseline,trunk)/shapes.txt \
	  $(<D) $(call signoff_part,baseline,trunk)/shapes.txt > $(SIGNOFF_BAD)-drc/compare.txt
	grep -q '^M3.W.1 .* judged .* 1 more' $(SIGNOFF_BAD)-drc/compare.txt
	grep -q '^FAIL: 1 judged rules' $(SIGNOFF_BAD)-drc/compare.txt

# The comparison itself on small written inputs: the pair in
# tests/cases/drc_compare passes with a stock rule listed, and fails with one
# more marker of a judged rule, with the same count of a judged rule moved
# onto the tool's shapes, and with a shapes file missing.
DRC_CASES := tests/cases/drc_compare
DRC_CASES_OUT := build/drc-compare-bad
.PHONY: drc-compare-bad
drc-compare-bad:
	rm -rf $(DRC_CASES_OUT) && mkdir -p $(DRC_CASES_OUT)
	$(PYTHON_EXE) signoff/drc_compare.py $(DRC_CASES)/tool $(DRC_CASES)/tool/shapes.txt \
	  $(DRC_CASES)/baseline $(DRC_CASES)/baseline/shapes.txt > $(DRC_CASES_OUT)/clean.txt
	grep -q '^excess: M4.S.5 stock' $(DRC_CASES_OUT)/clean.txt
	@for bad in count density; do \
	  mkdir -p $(DRC_CASES_OUT)/$$bad && cp $(DRC_CASES)/tool/windows.txt $(DRC_CASES)/tool/summary.txt $(DRC_CASES_OUT)/$$bad/; \
	  cp $(DRC_CASES)/bad/$$bad.txt $(DRC_CASES_OUT)/$$bad/violations.txt; \
	  ! $(PYTHON_EXE) signoff/drc_compare.py $(DRC_CASES_OUT)/$$bad $(DRC_CASES)/tool/shapes.txt \
	    $(DRC_CASES)/baseline $(DRC_CASES)/baseline/shapes.txt > $(DRC_CASES_OUT)/$$bad.txt || exit 1; \
	  grep '^FAIL' $(DRC_CASES_OUT)/$$bad.txt; \
	done
	grep -q '^M3.W.1 .* judged .* 1 more$$' $(DRC_CASES_OUT)/count.txt
	grep -q '^M3.S.1 .* judged .* per via, per mm$$' $(DRC_CASES_OUT)/density.txt
	! $(PYTHON_EXE) signoff/drc_compare.py $(DRC_CASES)/tool $(DRC_CASES_OUT)/none.txt \
	  $(DRC_CASES)/baseline $(DRC_CASES)/baseline/shapes.txt 2> $(DRC_CASES_OUT)/missing.txt
	grep 'is missing' $(DRC_CASES_OUT)/missing.txt
	@echo "drc-compare-bad: the clean pair passed and each bad input failed"

$(eval $(call signoff_case,a,chip_a))
$(eval $(call signoff_case,b,chip_b))
$(eval $(call signoff_case,d,chip_a_drop))
