# Port budgets follow the built tree, so the SDC is read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
repair_timing_helper
detailed_placement
