# ORFS settings from the clock tree on, shared by every level. They are kept apart from common.mk so
# that a change here redoes the tree and routing and leaves synthesis and placement alone.

# clock tree
# The clock gates' subtrees differ in depth, and the tree builder left about 90 ps between the
# earliest and latest registers; balancing the levels took off 15 ps of that.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export POST_CTS_TCL = $(FLOW_ROOT)/lib/post_cts.tcl

# Hold is repaired with 5 ps over the SDC's 8 ps of uncertainty, since flat timing reads hold
# inside a partition a few ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 5

# global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/lib/tree_hook.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/lib/tree_hook.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/lib/tree_hook.tcl
