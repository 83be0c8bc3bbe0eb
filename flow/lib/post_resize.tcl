# Placed timing after the resizer's electrical repair
source $::env(FLOW_ROOT)/lib/report.tcl
report_placed_timing resize
