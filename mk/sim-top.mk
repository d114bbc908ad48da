# Both tops' testbenches share the scoreboard, the crypto and hub models, the
# command streams and the line peers kept with chip_a's testbench.
TOP_SIM_TB := tests/cases/chip_a/tb
TOP_SIM_INCLUDES := $(addprefix $(TOP_SIM_TB)/,scoreboard.svh clock_checks.svh command_stream.svh)
TOP_SIM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
TOP_SIM_PARTITIONS := $(sort $(wildcard tests/cases/link_ctrl/rtl/*.sv tests/cases/crypto_engine/rtl/*.sv \
	tests/cases/hub/rtl/*.sv tests/cases/sram/*.sv))
top_sim_periods = $(shell awk -F' *= *' '$$1 == "MAIN_PERIOD_full" { printf "-P$(1)_tb.CLK_PERIOD=%s ", $$2 } \
	$$1 == "REF_PERIOD_full" { printf "-P$(1)_tb.REF_PERIOD=%s ", $$2 }' tests/cases/$(1)/params.mk)
# iverilog answers every timing check with ifnone in the kit's flip-flop
# models with a "sorry" line; the checks do nothing in a zero-delay run
TOP_SIM_QUIET := 2>&1 | { grep -v 'sorry: ifnone with an edge-sensitive path' || true; }

# smoke run of one top: $(1) the top, $(2) the sources, $(3) the macro that
# plants its fault, $(4) the error that the fault run must report
define top_sim
.PHONY: sim-$(1) sim-$(1)-bad sim-$(1)-bad-caught

build/sim/$(1)/inputs.stamp: FORCE
	@test -n "$$(FLOW_HOME)" || { echo "sim-$(1): FLOW_HOME is not set" >&2; exit 1; }
	@test -n "$$(wildcard tests/cases/link_ctrl/rtl/*.sv)" || \
	  { echo "sim-$(1): no link controller RTL in tests/cases/link_ctrl/rtl" >&2; exit 1; }
	@test $$(words $$(call top_sim_periods,$(1))) -eq 2 || \
	  { echo "sim-$(1): no MAIN_PERIOD_full or REF_PERIOD_full in tests/cases/$(1)/params.mk" >&2; exit 1; }
	@HASH_EXTRA="$$(call top_sim_periods,$(1))" scripts/inputs-hash $$@ $(2) $$(TOP_SIM_INCLUDES) $$(TOP_SIM_CELLS)

build/sim/$(1)/$(1).vvp build/sim/$(1)/fault.vvp: SHELL := /bin/bash

build/sim/$(1)/$(1).vvp: build/sim/$(1)/inputs.stamp
	set -o pipefail; iverilog -g2012 -s $(1)_tb -I $$(TOP_SIM_TB) $$(call top_sim_periods,$(1)) -o $$@ \
	  $(2) $$(TOP_SIM_CELLS) $$(TOP_SIM_QUIET)

build/sim/$(1)/fault.vvp: build/sim/$(1)/inputs.stamp
	set -o pipefail; iverilog -g2012 -s $(1)_tb -I $$(TOP_SIM_TB) $$(call top_sim_periods,$(1)) -D$(3) -o $$@ \
	  $(2) $$(TOP_SIM_CELLS) $$(TOP_SIM_QUIET)

# both modes run side by side; vvp can end with status 0 without reaching
# the verdict, so PASS must be in the log too
sim-$(1): SHELL := /bin/bash
sim-$(1): build/sim/$(1)/$(1).vvp
	@timeout 120 vvp -n build/sim/$(1)/$(1).vvp > build/sim/$(1)/func.log 2>&1 & func=$$$$!; \
	timeout 120 vvp -n build/sim/$(1)/$(1).vvp +ref > build/sim/$(1)/ref.log 2>&1 & ref=$$$$!; \
	wait $$$$func; func_status=$$$$?; wait $$$$ref; ref_status=$$$$?; \
	failed=0; \
	for mode in func ref; do \
	  status=$$$$func_status; [ $$$$mode = ref ] && status=$$$$ref_status; \
	  grep -m 10 '^ERROR' build/sim/$(1)/$$$$mode.log; sed -n '/^mode /,/^\(PASS\|FAIL\)/p' build/sim/$(1)/$$$$mode.log; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^PASS $(1)' build/sim/$(1)/$$$$mode.log; then \
	    echo "sim-$(1): $$$$mode mode failed, see build/sim/$(1)/$$$$mode.log" >&2; failed=1; fi; \
	done; \
	exit $$$$failed

sim-$(1)-bad: build/sim/$(1)/fault.vvp
	timeout 120 vvp -n build/sim/$(1)/fault.vvp > build/sim/$(1)/fault.log 2>&1; status=$$$$?; \
	  grep -m 5 '^ERROR' build/sim/$(1)/fault.log; tail -n 3 build/sim/$(1)/fault.log; exit $$$$status

sim-$(1)-bad-caught:
	@if $$(MAKE) --no-print-directory sim-$(1)-bad; then \
	  echo "sim-$(1)-bad-caught: the planted fault passed" >&2; exit 1; fi
	@grep -q '^ERROR .*$(4)' build/sim/$(1)/fault.log && \
	  grep -q '^FAIL $(1)' build/sim/$(1)/fault.log || \
	  { echo "sim-$(1)-bad-caught: the fault run did not report '$(4)'" >&2; exit 1; }
	@echo "sim-$(1)-bad-caught: planted fault found"
endef

# fault: crypto 2 sees the hub's cry_ready through an extra main-clock register
CHIP_A_SIM_SOURCES := $(TOP_SIM_TB)/speck_model.sv tests/cases/chip_a/tb/chip_a_tb.sv \
	$(TOP_SIM_TB)/line_peer.sv tests/cases/chip_a/rtl/chip_a.sv $(TOP_SIM_PARTITIONS)
$(eval $(call top_sim,chip_a,$(CHIP_A_SIM_SOURCES),CHIP_A_FAULT_LATE_READY,line [0-3] received .* from source 2: \(duplicate of\|out of order\)))

# fault: link 4 sees the hub's offer on its transmit port one main cycle late
CHIP_B_SIM_SOURCES := $(TOP_SIM_TB)/speck_model.sv tests/cases/chip_b/tb/chip_b_tb.sv \
	$(TOP_SIM_TB)/line_peer.sv tests/cases/chip_b/rtl/chip_b.sv tests/cases/hub_b/rtl/hub_b.sv $(TOP_SIM_PARTITIONS)
$(eval $(call top_sim,chip_b,$(CHIP_B_SIM_SOURCES),CHIP_B_FAULT_LATE_OFFER,line 4 received .* from source [0-9]*: \(duplicate of\|out of order\)))
