MINI_TOP := tests/cases/mini_top
MINI_TOP_OUT := build/tcl/mini_top
MINI_TOP_INPUTS := $(MINI_TOP)/mini_top.v $(MINI_TOP)/partitions.lef $(MINI_TOP)/partitions_slow.lib \
  $(MINI_TOP)/partitions_fast.lib $(MINI_TOP)/corners.tcl $(MINI_TOP)/floorplan.tcl
GRESIK_EXT := $(abspath build/engine/ext/libgresik_tcl.so)
TCL_RUN := GRESIK_EXT=$(GRESIK_EXT) MINI_TOP_OUT=$(MINI_TOP_OUT) openroad -no_init -no_splash -exit
BAD_INPUTS := foreign_buffer rotated open_select no_tree_arcs missing_option narrow_rule fail_after

.PHONY: mini-top tcl-smoke tcl-bad

$(MINI_TOP_OUT)/inputs.stamp: FORCE
	@scripts/inputs-hash $@ $(MINI_TOP_INPUTS)

$(MINI_TOP_OUT)/placed.def: $(MINI_TOP_OUT)/inputs.stamp
	$(TCL_RUN) $(MINI_TOP)/floorplan.tcl > $(MINI_TOP_OUT)/floorplan.log 2>&1 \
	  || { tail -20 $(MINI_TOP_OUT)/floorplan.log; exit 1; }

mini-top: $(MINI_TOP_OUT)/placed.def

# the whole command on the small top, then a replay of its change list in a fresh process
tcl-smoke: engine mini-top
	rm -rf $(MINI_TOP_OUT)/trunk
	$(TCL_RUN) $(MINI_TOP)/trunk.tcl > $(MINI_TOP_OUT)/trunk.log 2>&1 \
	  || { tail -20 $(MINI_TOP_OUT)/trunk.log; exit 1; }
	TRUNK_DIR=$(MINI_TOP_OUT)/trunk $(TCL_RUN) $(MINI_TOP)/check_trunk.tcl > $(MINI_TOP_OUT)/check.log 2>&1 \
	  || { tail -20 $(MINI_TOP_OUT)/check.log; exit 1; }
	@grep '^check_trunk:' $(MINI_TOP_OUT)/check.log
	@grep '^# skew' $(MINI_TOP_OUT)/trunk/arrivals.tsv

# each bad input must stop the command with its code and leave the design as it was;
# the replay check must also fail on a change list with one connection dropped
tcl-bad: tcl-smoke
	@for name in $(BAD_INPUTS); do \
	  CASE=$$name FAIL_AFTER=9 $(TCL_RUN) $(MINI_TOP)/bad_input.tcl > $(MINI_TOP_OUT)/bad_$$name.log 2>&1 \
	    || { tail -5 $(MINI_TOP_OUT)/bad_$$name.log; exit 1; }; \
	  grep '^bad input' $(MINI_TOP_OUT)/bad_$$name.log; \
	done
	rm -rf $(MINI_TOP_OUT)/bad/check && mkdir -p $(MINI_TOP_OUT)/bad/check
	cp $(MINI_TOP_OUT)/trunk/trunk.def $(MINI_TOP_OUT)/trunk/arrivals.tsv $(MINI_TOP_OUT)/bad/check/
	grep -v ' connect ' $(MINI_TOP_OUT)/trunk/changes.tcl > $(MINI_TOP_OUT)/bad/check/changes.tcl
	@if TRUNK_DIR=$(MINI_TOP_OUT)/bad/check $(TCL_RUN) $(MINI_TOP)/check_trunk.tcl \
	    > $(MINI_TOP_OUT)/bad_check.log 2>&1; then \
	  echo "tcl-bad: the replay check passed a change list without connections" >&2; exit 1; \
	else \
	  echo "bad input replay: $$(grep -o 'replay[^,]*' $(MINI_TOP_OUT)/bad_check.log | head -1)"; \
	fi
