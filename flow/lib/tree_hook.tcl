# Level settings and the SDC with the built tree's port budgets, ahead of a step after the tree
source $::env(LEVEL_DIR)/setup.tcl
if {[file exists $::env(LEVEL_DIR)/route.tcl]} {
  source $::env(LEVEL_DIR)/route.tcl
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
