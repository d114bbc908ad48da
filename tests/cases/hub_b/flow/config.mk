export PARTITION = hub_b
PARTITION_HOME := $(abspath $(dir $(DESIGN_CONFIG))..)
PARTITION_FLOW ?= $(abspath $(PARTITION_HOME)/../../../flow/partition)
HUB_HOME := $(abspath $(PARTITION_HOME)/../hub)
MACROS = fakeram7_256x32

export CORE_ASPECT_RATIO = 1.3
export SETUP_SLACK_MARGIN = 20

include $(PARTITION_FLOW)/partition.mk

# the hub's own sources and constraints, with this wrapper on top
export VERILOG_FILES = $(sort $(wildcard $(HUB_HOME)/rtl/*.sv)) $(PARTITION_HOME)/rtl/hub_b.sv
export SDC_FILE = $(HUB_HOME)/flow/constraints.sdc
