# Scan flops in place of the plain ones, before any cell is placed
source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_ROOT)/lib/scan.tcl
scan_swap
