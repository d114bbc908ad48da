# the test command: unit and tool tests, benches, view checks, then the
# reduced first arrangement end to end, then the planted faults
CI_JOBS ?= 4

.PHONY: ci ci-checks ci-flow ci-mutants

ci:
	$(MAKE) --no-print-directory engine
	$(MAKE) --no-print-directory -j $(CI_JOBS) -k ci-checks ci-flow
	$(MAKE) --no-print-directory ci-mutants
	@echo "ci: every check passed"

ci-checks: unit tool-tests-bad tcl-bad check-views-bad \
	sim-hub sim-hub-bad-caught sim-crypto_engine sim-crypto_engine-bad-caught \
	sim-link_ctrl sim-link_ctrl-bad-caught sim-chip_a sim-chip_a-bad-caught \
	sim-chip_b sim-chip_b-bad-caught

ci-flow:
	$(MAKE) --no-print-directory CONFIG=reduced PARTITION_CORES=4 -j 3 partitions
	$(MAKE) --no-print-directory CONFIG=reduced check-reset check-reset-bad
	$(MAKE) --no-print-directory CONFIG=reduced check-sdc check-sdc-bad check-top-bad
	$(MAKE) --no-print-directory CONFIG=reduced GRESIK_ROUNDS=1 -j 2 judge-tool-a \
	  build/reduced/chip_a/baseline/seed1/figures.tsv
	$(MAKE) --no-print-directory CONFIG=reduced check-judge-bad check-trunk-bad
	$(MAKE) --no-print-directory CONFIG=reduced branch-diff-a

ci-mutants:
	python3 scripts/mutants.py run
