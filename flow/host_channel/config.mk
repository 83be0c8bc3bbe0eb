export FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export DESIGN_NAME = host_channel
export DESIGN_NICKNAME = host_channel

ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(shell python3 $(PROJECT_ROOT)/scripts/design_files.py host_channel)
endif
export SDC_FILE = $(PROJECT_ROOT)/constraints/host_channel.func.sdc
export MACRO_MASTERS = fakeregfile_32x46 fakeregfile_64x64

# 81.792 x 309.504 um: as tall as slices 0 and 1 with the channel between them, and 76.8 um more
# below them. The first core, sized for 15% growth over the synthesized cells, was 64% full after
# placement, and the 8,000 hold buffers after the tree did not fit (DPL-0036).
export DIE_AREA = 0 0 81.792 309.504
export CORE_AREA = 0.54 0.54 81.252 308.964
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(FLOW_ROOT)/lib/grid_partition.tcl
export PLACE_DENSITY = 0.62

include $(FLOW_ROOT)/common.mk
