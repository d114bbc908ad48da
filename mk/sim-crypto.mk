CRYPTO_SIM := build/sim/crypto_engine
CRYPTO_SOURCES := tests/cases/crypto_engine/tb/crypto_engine_tb.sv \
	$(sort $(wildcard tests/cases/crypto_engine/rtl/*.sv)) \
	tests/cases/sram/fakeram7_256x32.sv tests/cases/sram/fakeram7_256x34.sv
CRYPTO_REDUCED := $(shell awk -F' *= *' '/^REDUCED_PARAMS/ { n = split($$2, p, " "); \
	for (i = 1; i < n; i += 2) printf "-Pcrypto_engine_tb.%s=%s ", p[i], p[i + 1] }' \
	tests/cases/crypto_engine/params.mk)

.PHONY: sim-crypto_engine sim-crypto_engine-bad sim-crypto_engine-bad-caught

$(CRYPTO_SIM)/inputs.stamp: FORCE
	@HASH_EXTRA="$(CRYPTO_REDUCED)" scripts/inputs-hash $@ $(CRYPTO_SOURCES) \
	  tests/cases/crypto_drop/rtl/crypto_engine.sv tests/cases/crypto_engine/params.mk

$(CRYPTO_SIM)/full.vvp: $(CRYPTO_SIM)/inputs.stamp
	iverilog -g2012 -s crypto_engine_tb -o $@ $(CRYPTO_SOURCES)

$(CRYPTO_SIM)/reduced.vvp: $(CRYPTO_SIM)/inputs.stamp
	@test -n "$(CRYPTO_REDUCED)" || \
	  { echo "sim-crypto_engine: no REDUCED_PARAMS in tests/cases/crypto_engine/params.mk" >&2; exit 1; }
	iverilog -g2012 -s crypto_engine_tb $(CRYPTO_REDUCED) -o $@ $(CRYPTO_SOURCES)

# the netlist drop, with its result stage
CRYPTO_DROP_SOURCES := $(filter-out %/crypto_engine.sv,$(CRYPTO_SOURCES)) tests/cases/crypto_drop/rtl/crypto_engine.sv

$(CRYPTO_SIM)/drop.vvp: $(CRYPTO_SIM)/inputs.stamp
	iverilog -g2012 -s crypto_engine_tb -o $@ $(CRYPTO_DROP_SOURCES)

$(CRYPTO_SIM)/fault.vvp: $(CRYPTO_SIM)/inputs.stamp
	iverilog -g2012 -s crypto_engine_tb -DCRYPTO_ENGINE_FAULT $(CRYPTO_REDUCED) -o $@ $(CRYPTO_SOURCES)

# vvp can end with status 0 without reaching the verdict, so PASS must be in the log too
sim-crypto_engine: $(CRYPTO_SIM)/full.vvp $(CRYPTO_SIM)/reduced.vvp $(CRYPTO_SIM)/drop.vvp
	@for config in full reduced drop; do \
	  timeout 120 vvp -n $(CRYPTO_SIM)/$$config.vvp > $(CRYPTO_SIM)/$$config.log 2>&1; status=$$?; \
	  tail -n 4 $(CRYPTO_SIM)/$$config.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS crypto_engine' $(CRYPTO_SIM)/$$config.log; then \
	    echo "sim-crypto_engine: $$config configuration failed, see $(CRYPTO_SIM)/$$config.log" >&2; \
	    exit 1; fi; \
	done

# expected to fail: bit 0 of every result is inverted
sim-crypto_engine-bad: $(CRYPTO_SIM)/fault.vvp
	timeout 120 vvp -n $(CRYPTO_SIM)/fault.vvp > $(CRYPTO_SIM)/fault.log 2>&1; status=$$?; \
	  grep -m 3 MISMATCH $(CRYPTO_SIM)/fault.log; tail -n 3 $(CRYPTO_SIM)/fault.log; exit $$status

sim-crypto_engine-bad-caught:
	@if $(MAKE) --no-print-directory sim-crypto_engine-bad; then \
	  echo "sim-crypto_engine-bad-caught: the planted fault passed" >&2; exit 1; fi
	@grep -q '^ERROR .*MISMATCH' $(CRYPTO_SIM)/fault.log && \
	  grep -q '^FAIL crypto_engine' $(CRYPTO_SIM)/fault.log || \
	  { echo "sim-crypto_engine-bad-caught: the fault run did not end in a data mismatch" >&2; exit 1; }
	@echo "sim-crypto_engine-bad-caught: planted fault found"
