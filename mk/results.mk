# every result of the release from committed files: the model check, the
# partitions at full size, and for each case its baseline and the tool's
# runs, each on three seeds and judged, then the case's figures and
# sign-off. The figures and checks after the judge all run even when one of
# them fails, and the target fails at the end if any did.
.PHONY: results results-a results-b results-d results-partitions

# The partitions of every case are built first in one make, so that the
# three cases can then run side by side without building a partition twice.
results:
	$(MAKE) --no-print-directory engine
	$(MAKE) --no-print-directory model
	$(MAKE) --no-print-directory CONFIG=full results-partitions
	@failed=; \
	$(MAKE) --no-print-directory CONFIG=full -j 2 -k results-b results-ad || failed=yes; \
	if [ -n "$$failed" ]; then echo "results: a case failed, see above" >&2; exit 1; fi

# The drop's placed database and its incremental flow start from the first
# arrangement's placed database and tool tree. Both are built here once,
# before the two cases run side by side, so that no two makes build them at
# the same time.
.PHONY: results-ad
results-ad:
	$(MAKE) --no-print-directory CONFIG=full placed-a
	$(MAKE) --no-print-directory CONFIG=full TOP=chip_a build/full/chip_a/gresik/cts/chip_a.odb
	@failed=; \
	$(MAKE) --no-print-directory CONFIG=full -j 2 -k results-a results-d || failed=yes; \
	if [ -n "$$failed" ]; then echo "results-ad: a case failed, see above" >&2; exit 1; fi

results-partitions:
	$(MAKE) --no-print-directory CONFIG=full -j 5 partitions partitions-second
	$(MAKE) --no-print-directory CONFIG=full -k check-reset check-crossing check-crossing-second

# Every tool flow is routed and judged on the baselines' three seeds, and
# each case's comparison judges all three. Each case's flows are made in one
# make of that top, so that its judges and pictures never build a stage in
# two makes at once.
RELEASE_SEEDS := 1 2 3
release_runs = $(foreach seed,$(RELEASE_SEEDS),$(1)/seed$(seed))

# first arrangement
results-a:
	$(MAKE) --no-print-directory CONFIG=full placed-a
	$(MAKE) --no-print-directory CONFIG=full TOP=chip_a TOOL_SEEDS="$(RELEASE_SEEDS)" -j 4 judge-baseline-a judge-tool-a picture-a
	tclsh flow/judge/compare.tcl build/full/chip_a $(call release_runs,gresik) > build/full/chip_a/compare.txt
	cat build/full/chip_a/compare.txt
	@failed=; \
	for target in branch-diff-a hold-groups-a breakdown-a estimate-check-a spread-a \
	    "SIGNOFF_FLOW=gresik signoff-a" "SIGNOFF_FLOW=baseline signoff-a" "-j 2 signoff-a-drc-compare" \
	    "SIGNOFF_FLOW=gresik signoff-a-lvs signoff-a-wells" "SIGNOFF_FLOW=baseline signoff-a-lvs signoff-a-wells"; do \
	  $(MAKE) --no-print-directory CONFIG=full $$target || failed="$$failed, $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "results-a: failed$${failed#,}" >&2; exit 1; fi

# second arrangement
results-b:
	$(MAKE) --no-print-directory CONFIG=full placed-b
	$(MAKE) --no-print-directory CONFIG=full TOP=chip_b TOOL_SEEDS="$(RELEASE_SEEDS)" -j 4 judge-baseline-b judge-tool-b picture-b
	tclsh flow/judge/compare.tcl build/full/chip_b $(call release_runs,gresik) > build/full/chip_b/compare.txt
	cat build/full/chip_b/compare.txt
	@failed=; \
	for target in hold-groups-b estimate-check-b "SIGNOFF_FLOW=gresik signoff-b" "SIGNOFF_FLOW=baseline signoff-b" "-j 2 signoff-b-drc-compare" \
	    "SIGNOFF_FLOW=gresik signoff-b-lvs signoff-b-wells" "SIGNOFF_FLOW=baseline signoff-b-lvs signoff-b-wells"; do \
	  $(MAKE) --no-print-directory CONFIG=full $$target || failed="$$failed, $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "results-b: failed$${failed#,}" >&2; exit 1; fi

# netlist drop: the incremental run and the run from scratch, each against
# the drop's own baseline
results-d:
	$(MAKE) --no-print-directory CONFIG=full placed-d
	$(MAKE) --no-print-directory CONFIG=full TOP=chip_a_drop TOOL_SEEDS="$(RELEASE_SEEDS)" -j 4 judge-baseline-d judge-tool-d picture-d
	tclsh flow/judge/compare.tcl build/full/chip_a_drop $(call release_runs,incremental) > build/full/chip_a_drop/compare.txt
	tclsh flow/judge/compare.tcl build/full/chip_a_drop $(call release_runs,gresik) > build/full/chip_a_drop/compare_scratch.txt
	cat build/full/chip_a_drop/compare.txt build/full/chip_a_drop/compare_scratch.txt
	@failed=; \
	for target in hold-groups-d "SIGNOFF_FLOW=incremental signoff-d" "SIGNOFF_FLOW=gresik signoff-d" \
	    "SIGNOFF_FLOW=baseline signoff-d" "-j 3 signoff-d-drc-compare" "SIGNOFF_FLOW=incremental signoff-d-lvs signoff-d-wells" \
	    "SIGNOFF_FLOW=gresik signoff-d-lvs signoff-d-wells" "SIGNOFF_FLOW=baseline signoff-d-lvs signoff-d-wells"; do \
	  $(MAKE) --no-print-directory CONFIG=full $$target || failed="$$failed, $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "results-d: failed$${failed#,}" >&2; exit 1; fi

# global-route against extracted arrivals of the tool's trunk, per branch
.PHONY: branch-diff-a
branch-diff-a: $(BUILD)/chip_a/gresik/seed1/figures.tsv
	tclsh flow/judge/branch_diff.tcl $(BUILD)/chip_a/gresik/cts/trunk/arrivals.tsv \
	  $(BUILD)/chip_a/gresik/seed1/instances.tsv > $(BUILD)/chip_a/gresik/seed1/branch_diff.tsv
	grep '^# spread' $(BUILD)/chip_a/gresik/seed1/branch_diff.tsv
