CHIP_B_SIM := build/sim/chip_b
CHIP_B_SOURCES := tests/cases/chip_a/tb/speck_model.sv tests/cases/chip_b/tb/chip_b_tb.sv \
	tests/cases/chip_a/tb/line_peer.sv tests/cases/chip_b/rtl/chip_b.sv tests/cases/hub_b/rtl/hub_b.sv \
	$(sort $(wildcard tests/cases/link_ctrl/rtl/*.sv tests/cases/crypto_engine/rtl/*.sv \
	  tests/cases/hub/rtl/*.sv tests/cases/sram/*.sv))
CHIP_B_PERIODS := $(shell awk -F' *= *' '$$1 == "MAIN_PERIOD_full" { printf "-Pchip_b_tb.CLK_PERIOD=%s ", $$2 } \
	$$1 == "REF_PERIOD_full" { printf "-Pchip_b_tb.REF_PERIOD=%s ", $$2 }' tests/cases/chip_b/params.mk)
CHIP_B_IVERILOG := iverilog -g2012 -s chip_b_tb $(CHIP_B_PERIODS)

.PHONY: sim-chip_b sim-chip_b-bad sim-chip_b-bad-caught

$(CHIP_B_SIM)/inputs.stamp: FORCE
	@test -n "$(FLOW_HOME)" || { echo "sim-chip_b: FLOW_HOME is not set" >&2; exit 1; }
	@test -n "$(wildcard tests/cases/link_ctrl/rtl/*.sv)" || \
	  { echo "sim-chip_b: no link controller RTL in tests/cases/link_ctrl/rtl" >&2; exit 1; }
	@test $(words $(CHIP_B_PERIODS)) -eq 2 || \
	  { echo "sim-chip_b: no MAIN_PERIOD_full or REF_PERIOD_full in tests/cases/chip_b/params.mk" >&2; exit 1; }
	@HASH_EXTRA="$(CHIP_B_PERIODS)" scripts/inputs-hash $@ $(CHIP_B_SOURCES) $(CHIP_A_CELLS)

$(CHIP_B_SIM)/chip_b.vvp $(CHIP_B_SIM)/fault.vvp: SHELL := /bin/bash

$(CHIP_B_SIM)/chip_b.vvp: $(CHIP_B_SIM)/inputs.stamp
	set -o pipefail; $(CHIP_B_IVERILOG) -o $@ $(CHIP_B_SOURCES) $(CHIP_A_CELLS) $(CHIP_A_QUIET)

$(CHIP_B_SIM)/fault.vvp: $(CHIP_B_SIM)/inputs.stamp
	set -o pipefail; $(CHIP_B_IVERILOG) -DCHIP_B_FAULT_LATE_OFFER -o $@ $(CHIP_B_SOURCES) $(CHIP_A_CELLS) \
	  $(CHIP_A_QUIET)

# both modes run side by side; vvp can end with status 0 without reaching
# the verdict, so PASS must be in the log too
sim-chip_b: SHELL := /bin/bash
sim-chip_b: $(CHIP_B_SIM)/chip_b.vvp
	@timeout 120 vvp -n $(CHIP_B_SIM)/chip_b.vvp > $(CHIP_B_SIM)/func.log 2>&1 & func=$$!; \
	timeout 120 vvp -n $(CHIP_B_SIM)/chip_b.vvp +ref > $(CHIP_B_SIM)/ref.log 2>&1 & ref=$$!; \
	wait $$func; func_status=$$?; wait $$ref; ref_status=$$?; \
	failed=0; \
	for mode in func ref; do \
	  status=$$func_status; [ $$mode = ref ] && status=$$ref_status; \
	  grep -m 10 '^ERROR' $(CHIP_B_SIM)/$$mode.log; sed -n '/^mode /,/^\(PASS\|FAIL\)/p' $(CHIP_B_SIM)/$$mode.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS chip_b' $(CHIP_B_SIM)/$$mode.log; then \
	    echo "sim-chip_b: $$mode mode failed, see $(CHIP_B_SIM)/$$mode.log" >&2; failed=1; fi; \
	done; \
	exit $$failed

# expected to fail: link 4 sees the hub's offer on its transmit port one
# main cycle late
sim-chip_b-bad: $(CHIP_B_SIM)/fault.vvp
	timeout 120 vvp -n $(CHIP_B_SIM)/fault.vvp > $(CHIP_B_SIM)/fault.log 2>&1; status=$$?; \
	  grep -m 5 '^ERROR' $(CHIP_B_SIM)/fault.log; tail -n 3 $(CHIP_B_SIM)/fault.log; exit $$status

sim-chip_b-bad-caught:
	@if $(MAKE) --no-print-directory sim-chip_b-bad; then \
	  echo "sim-chip_b-bad-caught: the planted fault passed" >&2; exit 1; fi
	@grep -q '^ERROR .*line 4 received .* from source [0-9]*: \(duplicate of\|out of order\)' $(CHIP_B_SIM)/fault.log && \
	  grep -q '^FAIL chip_b' $(CHIP_B_SIM)/fault.log || \
	  { echo "sim-chip_b-bad-caught: the fault run did not fail on the words to line 4" >&2; exit 1; }
	@echo "sim-chip_b-bad-caught: planted fault found"
