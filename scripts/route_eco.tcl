# Timing ECO on the routed database, ahead of the final report: make eco-LEVEL
#
# Repair after global routing leaves a few setup and hold misses that only extracted wires show.
# This stage extracts the routed, filled database, repairs setup and then hold on that extraction,
# legalizes the new cells, reroutes every net whose pins changed or moved, fills again and writes
# 5_route.odb over the copy that the router made. It reads 5_3_fillcell.odb, so it can be run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_ROOT)/lib/tree_hook.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from the routed wires, one read for each corner
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_eco_timing {label} {
  puts "route_eco $label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps;\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
}

extract_and_read 5_4_eco_before
report_eco_timing before
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# pins of every net and place of every cell, to find what the repair touched
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getMaster]]
  }
  return $places
}

remove_fillers
set pins_before [net_pins]
set places_before [cell_places]

# Setup is not repaired here yet. On the slice's first routed database, setup repair stopped with
# RSZ-0074 (a global route to 1 of a 36-pin net's pins) with and without buffering and with and
# without a full global route before it; after that stop was caught, timing crashed after the hold
# step (signal 6). Why the net's route is incomplete was not found. Setup misses after routing stand
# in the reports below until this step repairs them.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 100000 -max_buffer_percent 10 -verbose

# The rounds of buffers at endpoint pins that the step used to add after hold repair are left out
# on the routed database: on the slice's, timing crashed (signal 6, a vector index in the timing
# graph) right after hold repair, where the rounds start with find_timing_paths.
detailed_placement
check_placement -verbose

# nets whose pins changed or whose cells moved lose their wires and are routed again
set moved {}
dict for {name place} [cell_places] {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    lappend moved $name
  }
}
set touched [dict create]
dict for {name names} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set touched $name 1
  }
}
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route_eco: [llength $moved] cells new or moved, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

# the router's arguments of the flow's own detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# A detailed route after an ECO can stop on a pin without an access point (DRT-1231) on a net that
# was not touched. The wires of every signal net are then taken off and the nets routed again on
# the global route's guides.
proc eco_detailed_route {args} {
  if {[catch {detailed_route {*}$args} message]} {
    puts "route_eco: detailed route stopped ($message); every signal wire is routed again"
    set removed 0
    foreach net [$::block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "route_eco: $removed wires removed"
    detailed_route {*}$args
  }
}
eco_detailed_route {*}$route_args
# Rerouted long nets can break the antenna rule again, so repair and routing repeat up to three
# times.
for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
  puts "route_eco: antenna round $round"
  eco_detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_read 5_4_eco_after
report_eco_timing after
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "route_eco: written"
