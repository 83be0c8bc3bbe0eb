# Clock tree settings, ahead of clock_tree_synthesis

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# clock gate clones
source $::env(FLOW_ROOT)/lib/gate_clones.tcl
clone_clock_gates 32 40.0
detailed_placement

# scan chains by the built tree
# The reorder reads each leaf's arrival, so the tree's clocks are propagated on placement
# parasitics before it.
# The plain registers' tree is brought back to the gated ones first (flow/lib/tree_balance.tcl): on
# the fifteenth pass's routed unit they were clocked 71.5 ps after the gated ones at the slow corner
# (482.0 against 410.5 ps), and the late output registers of the snoop pool were among them.
source $::env(FLOW_ROOT)/lib/scan_reorder.tcl
source $::env(FLOW_ROOT)/lib/tree_balance.tcl
rename clock_tree_synthesis partition_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  partition_clock_tree_synthesis {*}$args
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  balance_register_tree clk
  reorder_scan_chains 128
}
