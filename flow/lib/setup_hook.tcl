# Level settings ahead of a flow step
source $::env(LEVEL_DIR)/setup.tcl
