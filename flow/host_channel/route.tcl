# Routing settings from global routing on

# With overflow left, the router took the double spacing off the tree's nets a few at a time and
# routed again, and was still doing so after 90 minutes. The unit's clock nets route at the normal
# rule, and overflow that remains after the router's passes is left to the detailed router.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rule taken off $cleared clock nets"

source $::env(FLOW_ROOT)/lib/incremental_route.tcl

# The unit is routed globally with 10% of every layer held back instead of 25%. With 25% its new
# placement ended its global route with 337 overflow after 46 minutes, none of it above 3 in a tile
# and M3 at 78% of its derated resources; the slice at 10% ended with 84.
set_global_routing_layer_adjustment M2-M6 0.10

# The database straight after the first global route, before any repair, is written as
# 5_0_grt_raw.odb with its guides, and the worst setup paths at global-route parasitics go to the
# log ahead of repair: at 25% the unit's setup read -386.5 ps over 1,072 endpoints there against
# +0.1 ps after the tree with placement parasitics.
if {[info commands ::route_before_save] eq ""} {
  rename ::global_route ::route_before_save
  proc ::global_route {args} {
    ::route_before_save {*}$args
    if {"-start_incremental" ni $args && "-end_incremental" ni $args && ![info exists ::raw_route_saved]} {
      set ::raw_route_saved 1
      write_db $::env(RESULTS_DIR)/5_0_grt_raw.odb
      write_guides $::env(RESULTS_DIR)/5_0_grt_raw.guide
      estimate_parasitics -global_routing
      puts "raw global route:"
      report_worst_slack -max -digits 1
      report_tns -max -digits 1
      report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
  }
}

# setup only at global-route parasitics; hold on the extracted routed database (scripts/route_eco.tcl),
# for the reasons given in the slice's route settings.
if {[info commands ::flow_repair_timing] eq ""} {
  rename ::repair_timing ::flow_repair_timing
  proc ::repair_timing {args} {
    if {"-setup" ni $args && "-hold" ni $args} {
      lappend args -setup
    }
    return [::flow_repair_timing {*}$args]
  }
}
