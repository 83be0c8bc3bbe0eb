# Repair on the global routes

# Timing is taken from CUGR's routes, and the nets that repair changes are judged by placement
# estimates. Left on global routes, repair_design stopped with RSZ-0074 on net after net whose
# CUGR route misses a pin (25 nets in its first three minutes), and the nets that it changed would
# be routed again by FastRoute, round the slice column (route.tcl). The design is routed again by
# CUGR in reroute.tcl.
estimate_parasitics -global_routing
est::set_parasitics_src placement
repair_design_helper

# Setup only: hold repair here took 1,092 buffers for 2,987 endpoints and still left misses.
repair_timing_helper -setup

log_cmd detailed_placement
check_placement
