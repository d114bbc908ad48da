# The crypto engine's netlist drop: its next RTL version, with a result
# stage after the round pipeline, and a clock tree one buffer level deeper,
# on the die, pins and macro sites of the first hardening.
export PARTITION = crypto_engine
PARTITION_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
PARTITION_FLOW ?= $(abspath $(PARTITION_HOME)/../../../flow/partition)
ENGINE_HOME := $(abspath $(PARTITION_HOME)/../crypto_engine)
MACROS = fakeram7_256x32 fakeram7_256x34

# die, pins and macro sites come from the first hardening
export CORE_UTILIZATION =
export FLOORPLAN_DEF = $(CURDIR)/kept/floorplan.def

# a buffer every 18 um along the H-tree adds one level over the stock
# distance on this die
export CTS_BUF_DISTANCE = 18

include $(PARTITION_FLOW)/partition.mk

export VERILOG_FILES = $(PARTITION_HOME)/rtl/crypto_engine.sv $(ENGINE_HOME)/rtl/crypto_engine_fifo.sv
export SDC_FILE = $(ENGINE_HOME)/flow/constraints.sdc
