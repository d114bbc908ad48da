# every result of the release from committed files: the model check, the
# partitions at full size, the first arrangement's baseline with its three
# seeds and the tool's run, each judged, then sign-off of both tops. The
# figures and checks after the judge all run even when one of them fails,
# and the target fails at the end if any did.
.PHONY: results

results:
	$(MAKE) --no-print-directory engine
	$(MAKE) --no-print-directory model
	$(MAKE) --no-print-directory CONFIG=full -j 3 partitions
	$(MAKE) --no-print-directory CONFIG=full placed-a
	$(MAKE) --no-print-directory CONFIG=full -j 4 judge-baseline-a judge-tool-a
	tclsh flow/judge/compare.tcl build/full/chip_a > build/full/chip_a/compare.txt
	cat build/full/chip_a/compare.txt
	@failed=; \
	for target in branch-diff-a hold-groups-a breakdown-a layer-rc-check-a spread-a \
	    "SIGNOFF_FLOW=gresik signoff-a" "SIGNOFF_FLOW=baseline signoff-a" "-j 2 signoff-a-drc-compare" \
	    "SIGNOFF_FLOW=gresik signoff-a-lvs signoff-a-wells" "SIGNOFF_FLOW=baseline signoff-a-lvs signoff-a-wells"; do \
	  $(MAKE) --no-print-directory CONFIG=full $$target || failed="$$failed, $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "results: failed$${failed#,}" >&2; exit 1; fi

# global-route against extracted arrivals of the tool's trunk, per branch
.PHONY: branch-diff-a
branch-diff-a: $(BUILD)/chip_a/gresik/seed1/figures.tsv
	tclsh flow/judge/branch_diff.tcl $(BUILD)/chip_a/gresik/cts/trunk/arrivals.tsv \
	  $(BUILD)/chip_a/gresik/seed1/instances.tsv > $(BUILD)/chip_a/gresik/seed1/branch_diff.tsv
	grep '^# spread' $(BUILD)/chip_a/gresik/seed1/branch_diff.tsv
