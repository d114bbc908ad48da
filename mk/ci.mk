# the test command: the checks on sources and their planted faults beside
# the reduced first arrangement end to end, then the faults planted in what
# the flow reads
CI_STAGE := scripts/ci-stage

# job counts for a machine of 15 cores, most of it taken by the partitions'
# 12 router threads while the checks run
CI_JOBS ?= 4
CI_UNIT_JOBS ?= 6
CI_MUTANT_JOBS ?= 3

.PHONY: ci ci-engine ci-checks ci-partitions ci-flow ci-mutants-sources ci-mutants-flow-tree ci-mutants-flow \
	unit-select

# The partitions need no engine, so their hardening starts with its build,
# and each copy for the planted faults builds its own engine beside them.
ci:
	@rm -f build/ci-times.txt
	$(MAKE) --no-print-directory -j 6 -k ci-checks ci-mutants-sources ci-mutants-flow
	@echo "ci: every check passed"

ci-engine:
	$(CI_STAGE) engine $(MAKE) --no-print-directory ENGINE_JOBS=$(CI_UNIT_JOBS) engine

CI_CHECKS := unit tool-tests-bad tcl-bad check-views-bad \
	sim-hub sim-hub-bad-caught sim-crypto_engine sim-crypto_engine-bad-caught \
	sim-link_ctrl sim-link_ctrl-bad-caught sim-chip_a sim-chip_a-bad-caught \
	sim-chip_b sim-chip_b-bad-caught drc-compare-bad

ci-checks: ci-engine
	$(CI_STAGE) checks $(MAKE) --no-print-directory -j $(CI_JOBS) -k ENGINE_JOBS=$(CI_UNIT_JOBS) $(CI_CHECKS)

# Every step on the reduced flow, planted faults included, runs with one
# refinement round. The rounds are hashed into the tree step, so a step
# without them would build the tool's flow again with four.
CI_REDUCED := CONFIG=reduced GRESIK_ROUNDS=1

ci-partitions:
	$(CI_STAGE) partitions $(MAKE) --no-print-directory $(CI_REDUCED) PARTITION_CORES=4 -j 3 partitions

# The reset and constraint checks and the bad inputs of the judge, the trunk
# check and the estimate run beside the two top flows, which share the
# synthesized top with them. branch-diff-a and the bad inputs are made in
# the same call as the judge, because a later call runs three of the four
# judges again: make remakes every dependent of a pattern-rule stamp but the
# first when the dependents come from pattern rules too.
ci-flow: ci-partitions ci-engine
	$(CI_STAGE) top $(MAKE) --no-print-directory $(CI_REDUCED) CI_TOP=1 -j 6 -k \
	  check-reset check-reset-bad check-crossing check-crossing-bad check-sdc check-sdc-bad check-top-bad \
	  calibration-bad judge-tool-a branch-diff-a \
	  build/reduced/chip_a/baseline/seed1/figures.tsv check-judge-bad check-trunk-bad estimate-check-bad

# Detailed routing gave byte-identical reduced tops on 4 and 6 threads, so
# CI routes them on more threads than their other stages use. The bad
# inputs of the judge and the estimate read judged runs without making
# them, so in CI they wait for the judges.
ifdef CI_TOP
$(BUILD)/chip_a/%/route/chip_a.odb: TOP_THREADS = 6
check-judge-bad: $(BUILD)/chip_a/baseline/seed1/figures.tsv
estimate-check-bad: $(BUILD)/chip_a/gresik/seed1/figures.tsv
endif

# planted faults
# Each stage keeps one copy of the tree under build/mutants, whose engine is
# built at the start, so that a fault rebuilds only the object it changes.
ci-mutants-sources ci-mutants-flow-tree: export ENGINE_JOBS = $(CI_MUTANT_JOBS)

ci-mutants-sources:
	$(CI_STAGE) mutants-sources sh -c 'python3 scripts/mutants.py prepare --stage sources && \
	  python3 scripts/mutants.py run --stage sources'

ci-mutants-flow-tree:
	$(CI_STAGE) mutants-flow-tree python3 scripts/mutants.py prepare --stage flow

ci-mutants-flow: ci-flow ci-mutants-flow-tree
	GRESIK_ROUNDS=1 $(CI_STAGE) mutants-flow python3 scripts/mutants.py run --stage flow

# the unit tests named in UNIT_SELECT alone, for the planted faults
UNIT_SELECT ?=
unit-select: engine
	@test -n "$(strip $(UNIT_SELECT))" || { echo "unit-select: UNIT_SELECT names no test" >&2; exit 1; }
	cd $(ENGINE_BUILD) && ctest --output-on-failure --no-tests=error -j $(ENGINE_JOBS) \
	  -R '^($(subst $(eval) ,|,$(strip $(UNIT_SELECT))))$$'
