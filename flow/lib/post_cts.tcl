# Port budgets follow the built tree, so the SDC is read again before timing repair
source $::env(LEVEL_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# A path that no move improves would keep repair here for an hour, so the passes are bounded.
repair_timing_helper -max_passes 300
detailed_placement

source $::env(FLOW_ROOT)/lib/report.tcl
report_placed_timing cts
