# Placed timing after the setup repair
source $::env(FLOW_ROOT)/lib/report.tcl
report_placed_timing repair
