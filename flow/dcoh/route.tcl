# Routing settings from global routing on

# As in the partitions, the router's relaxation of the tree's double spacing repeats while any
# overflow is left, so the top's clock nets route at the normal rule. Overflow that remains after
# the router's passes is left to the detailed router, which reports what it cannot mend.
#
# The top routes by CUGR. FastRoute counts M7 as blocked over every partition: its gcell grid has
# all 9 M7 tracks of a gcell over a slice in use with no net routed, with or without the fabric's
# obstructions and the grid's via stacks; with the slice abstract's M6 obstruction taken out, 4 of
# the 9. Every net between two rows of the slice column then went round the column on M2 and M3:
# after FastRoute (no overflow) a slice chain's end read -1,819 ps, its three nets 135 to 172 um
# apart routed over 400 um each through the east strip and the west channel. CUGR's grid keeps
# 6 of the 9 M7 tracks over a slice (the fabric's third taken) and routes those nets straight
# over the slices. At the capacity the partitions route with (0.10), CUGR left 6,237 overflow,
# horizontal, in the east strip at mid-height, and setup -765.8 ps; at the placement's 0.25,
# 24,367 and -5,504.8 ps (both on the tree step's database of the two partitions' final views).
set ::env(GLOBAL_ROUTE_ARGS) "-use_cugr -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose"
set_global_routing_layer_adjustment M2-M7 0.10

# The flow's incremental global routes, after its repairs at this step and after antenna repair,
# are FastRoute's whatever the first route was, and they took a moved repeater's net over the
# slice column back round it. The step's repair is made instead in the top's own hook, after which
# reroute.tcl routes the whole design again by CUGR. Antenna repair is left to the detailed router.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""
set ::env(POST_GLOBAL_ROUTE_TCL) $::env(LEVEL_DIR)/post_global_route.tcl

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rule taken off $cleared clock nets"

source $::env(FLOW_ROOT)/lib/incremental_route.tcl
