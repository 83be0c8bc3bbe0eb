# Chains stitched by place, then the first placed timing
source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_ROOT)/lib/scan.tcl
source $::env(FLOW_ROOT)/lib/report.tcl
scan_stitch
report_placed_timing global_place
check_setup -unconstrained_endpoints
