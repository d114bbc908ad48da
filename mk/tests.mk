TOOL_TESTS_OUT := build/tool-tests
TOOL_TESTS := test_r1_root_segment test_r1_foreign_buffer test_gcts1_rotated test_w2_trunk_width test_r8_fail_after \
  test_change_list_replay test_arrival_report test_arrival_causes test_trunk_flavors test_incremental_keep test_u5_delta_replay \
  test_u3_partial_list test_u5_fail_after test_w5_swap_replay test_w5_swap_fail_after test_gcts9_shortfall test_estimate_figures
# listed misses: tests written from the specification that fail on the
# present tool, each with the failure it must still give
# (tests/tool/misses.tsv); one that passes or fails otherwise stops the target
TOOL_TESTS_MISS := $(shell cut -f1 tests/tool/misses.tsv)
TOOL_RUN := GRESIK_EXT=$(abspath build/engine/ext/libgresik_tcl.so) PLACED_DEF=$(TOOL_TESTS_OUT)/placed.def \
  TRUNK_DIR=$(TOOL_TESTS_OUT)/test_r1_root_segment/trunk INCR_DIR=$(TOOL_TESTS_OUT)/test_incremental_keep/drop \
  openroad -no_init -no_splash -exit

.PHONY: tool-tests tool-tests-bad

# each test is its own openroad process; replay, report and the incremental tests read the
# first test's trunk, and the delta replay reads the incremental run of test_incremental_keep
tool-tests: engine mini-top
	rm -rf $(TOOL_TESTS_OUT) && mkdir -p $(TOOL_TESTS_OUT)
	cp build/tcl/mini_top/placed.def $(TOOL_TESTS_OUT)/placed.def
	@failed=""; \
	for test in $(TOOL_TESTS); do \
	  log=$(TOOL_TESTS_OUT)/$$test.log; start=$$(date +%s); \
	  if TEST_OUT=$(TOOL_TESTS_OUT)/$$test $(TOOL_RUN) tests/tool/$$test.tcl > $$log 2>&1 \
	      && grep -qx "pass $$test" $$log; then \
	    echo "pass $$test ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    echo "FAIL $$test ($$(( $$(date +%s) - start )) s)"; tail -5 $$log; failed="$$failed $$test"; \
	  fi; \
	done; \
	for test in $(TOOL_TESTS_MISS); do \
	  log=$(TOOL_TESTS_OUT)/$$test.log; start=$$(date +%s); \
	  if TEST_OUT=$(TOOL_TESTS_OUT)/$$test $(TOOL_RUN) tests/tool/$$test.tcl > $$log 2>&1 \
	      && grep -qx "pass $$test" $$log; then \
	    echo "PASS OF A LISTED MISS $$test ($$(( $$(date +%s) - start )) s)"; failed="$$failed $$test(listed miss passed)"; \
	  elif grep -m1 '^Error' $$log | grep -qF "$$(awk -F'\t' -v name=$$test '$$1 == name {print $$2}' tests/tool/misses.tsv)"; then \
	    echo "listed miss $$test ($$(( $$(date +%s) - start )) s): $$(grep -m1 '^Error' $$log)"; \
	  else \
	    echo "FAIL $$test, not as listed ($$(( $$(date +%s) - start )) s)"; tail -5 $$log; failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "tool-tests: failed:$$failed" >&2; exit 1; }

# every test fed its bad input must fail
tool-tests-bad: tool-tests
	rm -rf $(TOOL_TESTS_OUT)/bad && mkdir -p $(TOOL_TESTS_OUT)/bad
	@passed=""; \
	for test in $(TOOL_TESTS) $(TOOL_TESTS_MISS); do \
	  log=$(TOOL_TESTS_OUT)/bad/$$test.log; start=$$(date +%s); \
	  if BAD=1 TEST_OUT=$(TOOL_TESTS_OUT)/bad/$$test $(TOOL_RUN) tests/tool/$$test.tcl > $$log 2>&1; then \
	    echo "PASSED ON BAD INPUT $$test"; passed="$$passed $$test"; \
	  else \
	    echo "fails on bad input $$test ($$(( $$(date +%s) - start )) s): $$(grep -m1 -E '^Error|error' $$log)"; \
	  fi; \
	done; \
	test -z "$$passed" || { echo "tool-tests-bad: passed on bad input:$$passed" >&2; exit 1; }
