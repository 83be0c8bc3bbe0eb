# Clock tree settings, ahead of clock_tree_synthesis

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# clock gate clones
source $::env(FLOW_ROOT)/lib/gate_clones.tcl
clone_clock_gates 64
detailed_placement
