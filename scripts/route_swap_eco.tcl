# Timing ECO of Vt swaps alone on a routed database, with no change of place or wire: the top's one
# round and the slice's first (make eco-LEVEL)
#
# The flow's incremental global routes are FastRoute's, which took a changed net of the top over
# the slice column and round it (runs/ninth_pass.rst), so the top's ECO changes no net: an SLVT twin
# has the same footprint and pins as its LVT or RVT cell, and the database stays routed as it was.
# Setup misses that the swaps leave stay for the sign-off report.
#   ECO_DB    database read (default 5_3_fillcell.odb)
#   ECO_SPEF  its extraction, from scripts/route_eco_extract.tcl (default 5_3_fillcell.spef)
#   ECO_OUT   database written (default 5_route.odb), with the SDC of the same name
#   ECO_SETUP_MARGIN  slack that a swapped endpoint aims at, in ps (default 10)
source $::env(SCRIPTS_DIR)/load.tcl
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_db [eco_setting ECO_DB 5_3_fillcell.odb]
set eco_spef [eco_setting ECO_SPEF 5_3_fillcell.spef]
set eco_out [eco_setting ECO_OUT 5_route.odb]
set margin [eco_setting ECO_SETUP_MARGIN 10]
load_design $eco_db 5_route.sdc
source $::env(FLOW_ROOT)/lib/tree_hook.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/[file rootname $eco_spef].spef
if {![file exists $spef]} {
  error "route_eco: no extraction $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_eco_timing {label} {
  puts "route_eco $label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps;\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
}
report_eco_timing before
report_checks -path_delay max -group_path_count 5 -format end

# Places, masters and nets before, to show that the swaps changed masters alone
proc cell_table {} {
  set table [dict create]
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth]]
  }
  return $table
}
set cells_before [cell_table]
set nets_before [llength [$block getNets]]

# The A0 database keeps SLVT at 24% of the standard cells, as the floorplan check does, so that the
# B0 ECO has room to swap more.
source $::env(PROJECT_ROOT)/scripts/vt_swap.tcl
set tree_cells [hold_clock_tree route_eco]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr logic_cells
  }
}
set slvt_limit [expr {$logic_cells * 24 / 100}]
vt_swap_paths route_eco $margin 1000000 $slvt_limit $tree_cells $::env(HOLD_SLACK_MARGIN)
report_eco_timing "after Vt swaps"
report_checks -path_delay max -group_path_count 5 -format end

release_clock_tree route_eco $tree_cells
if {[cell_table] ne $cells_before || [llength [$block getNets]] != $nets_before} {
  error "route_eco: a cell moved, changed width, or a net was added or removed; nothing written"
}
orfs_write_db $::env(RESULTS_DIR)/$eco_out
write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $eco_out].sdc
puts "route_eco: written $eco_out"
