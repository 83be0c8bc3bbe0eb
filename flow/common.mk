# ORFS settings shared by every level; each flow/LEVEL/config.mk includes this file last

export PLATFORM = asap7
export LEVEL_DIR = $(FLOW_ROOT)/$(DESIGN_NAME)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Repair works at the slow corner for setup and at both for hold. The kit's SRAM views have one
# corner, which both take.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ABC_AREA = 0
export TNS_END_PERCENT = 100

# macros: the kit's fakeram and fakeregfile views
export MACRO_LEF_DIR = $(PLATFORM_DIR)/lef
export MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_MASTERS),$(MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(MACRO_MASTERS),$(MACRO_LIB_DIR)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PLACE_SITE = asap7sc7p5t
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/lib/post_floorplan.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/lib/post_pdn.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/lib/setup_hook.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/lib/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_ROOT)/lib/setup_hook.tcl
export POST_RESIZE_TCL = $(FLOW_ROOT)/lib/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_ROOT)/lib/setup_hook.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/lib/setup_hook.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/lib/post_repair.tcl

# clock tree; the SDC is read again after the tree, since port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export LEVEL_SDC := $(SDC_FILE)

include $(FLOW_ROOT)/lib/backend.mk
