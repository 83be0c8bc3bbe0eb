# The top's second global route, by CUGR, after the repair in post_global_route.tcl

# This runs in a session of its own, since a second CUGR route in one session starts from the
# first one's state: with nothing changed in between, it left 365,701 overflow and 2,988,269 um
# of wire against the first route's 5,325 and 1,659,126 um.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FLOW_ROOT)/lib/tree_hook.tcl

# Repaired and moved cells need access points, or CUGR leaves their nets unrouted (GRT-0076).
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args

# The first route's guides are removed, so that no net keeps one that misses its moved pins.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}

log_cmd global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

# Timing on the new routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# the paths behind those figures, for the run record
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
