# ORFS settings from the clock tree on, shared by every level. They are kept apart from common.mk so
# that a change here redoes the tree and routing and leaves synthesis and placement alone.

# clock tree
export POST_CTS_TCL = $(FLOW_ROOT)/lib/post_cts.tcl

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/lib/tree_hook.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/lib/tree_hook.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/lib/tree_hook.tcl
