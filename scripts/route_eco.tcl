# Timing ECO on the routed database, ahead of the final report: make eco-LEVEL
#
# Repair after global routing leaves setup and hold misses that only extracted wires show, and
# slew on nets that the flow's repairs pass over. This stage reads a routed, filled database and its
# extraction, buffers bare input ports, repairs slew and capacitance, then setup and hold (unless
# ECO_HOLD=0) on that extraction, legalizes only the new and resized cells, reroutes every net whose
# pins changed or whose cells moved, and fills again. Extraction runs in sessions of its own
# (scripts/route_eco_extract.tcl). The repairs judge the nets that they change by placement
# estimates, so make runs the stage twice: the second round reads the first one's extracted
# result and repairs what the estimates missed.
#   ECO_DB    database read (default 5_3_fillcell.odb)
#   ECO_SPEF  its extraction (default 5_3_fillcell.spef)
#   ECO_OUT   database written (default 5_route.odb), with the SDC of the same name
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
load_design $eco_db 5_route.sdc
source $::env(FLOW_ROOT)/lib/tree_hook.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics from the routed wires, extracted in a session of their own
# (scripts/route_eco_extract.tcl), one read for each corner
proc read_extracted {name} {
  set spef $::env(RESULTS_DIR)/[file rootname $name].spef
  if {![file exists $spef]} {
    error "route_eco: no extraction $spef"
  }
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

read_extracted $eco_spef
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

# The project's route settings save the first full global route of a session as 5_0_grt_raw.odb;
# this stage makes no full global route, and that copy stays the route step's.
set ::raw_route_saved 1
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Nets that the repairs change are estimated from placement; the others keep their extracted
# parasitics. With the global routes as the source, setup repair on the slice's first routed
# database stopped with RSZ-0074: an incremental global route held no route for most of the pins
# of a 36-pin net that it had not routed.
est::set_parasitics_src placement

# Input ports that meet logic with no buffer get one. The flow's buffer_ports passes over an input
# under case analysis (scan_en in the functional SDC), and scan_in ports that the chains' stitching
# joined after it.
set port_buffers 0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
    puts "route_eco: buffer after input port $name"
    incr port_buffers
  }
}

# Output ports whose net also feeds logic, or that no buffer drives, get a buffer of their own:
# the unit's scan_out[3] shared its net with a slew repair's buffer after the tree. The buffer goes
# beside the driver and drives the wire to the pin. Placed at the pin, it left the chain's last flop
# driving the whole wire: 0.407 ns of slew at the buffer and -54.6 ps at scan_out[1] in the unit.
set output_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} continue
  if {[$net getSigType] in {POWER GROUND CLOCK} || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $master] || ($loads == 0 && [string match BUF* $master])} continue
  set port_pins [list [get_ports [$bterm getName]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $port_pins \
    -buffer_name eco_output_buffer_$output_buffers -net_name eco_output_net_$output_buffers
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "route_eco: buffer before output port [$bterm getName]"
  incr output_buffers
}

# Slew and capacitance. scan_en is held at 0 by case analysis in the functional SDC, and the
# resizer then leaves its net alone: on the slice's first routed database the port drove 394 fF
# and the clock gates' SE pins saw 4.5 ns of slew. The case analysis is lifted for this repair.
set held [get_ports -quiet scan_en]
if {[llength $held]} {
  unset_case_analysis $held
}
repair_design -verbose
if {[llength $held]} {
  set_case_analysis 0 $held
}

# Hold is repaired unless ECO_HOLD=0. A hold repair on the slice's routed database (1,202 buffers,
# 1,345 cells new or moved) rerouted clean in seven passes once extraction ran in a session of its own.
# Repairs aim at a setup margin, since the nets that they change are judged by placement estimates:
# on the slice's first routed database a round that read +0.5 ps on estimates read -240.8 ps once
# its reroute was extracted. Hold buffers keep the same margin on the paths that they lengthen.
set setup_margin [eco_setting ECO_SETUP_MARGIN 25]
# ECO_SETUP=0 leaves setup to a round of Vt swaps (scripts/route_swap_eco.tcl): on the slice's
# seventeenth-pass route the setup repair's buffers made a reroute that did not converge.
# Rebuffering builds its trees from the global routes, and on the unit's second round it stopped
# on a net whose incremental route reached one of its three pins (RSZ-0074). Setup repair then
# goes on by sizing and Vt swaps alone.
if {[eco_setting ECO_SETUP 1]} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal \
        -max_passes 100000 -verbose} message]} {
    puts "route_eco: setup repair stopped ($message), again without rebuffering"
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -skip_buffering \
      -max_passes 100000 -verbose
  }
}
if {[eco_setting ECO_HOLD 1]} {
  repair_timing -hold -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 100000 \
    -max_buffer_percent 10 -verbose
}

# Only new and resized cells are legalized: every cell that stands where it stood, with the same
# master, is locked for the placer. On the slice's first routed database a free legalization moved
# 2,480 cells under other nets' wires, and the reroute stood at over a million violations.
set locked {}
dict for {name place} [cell_places] {
  set inst [$block findInst $name]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_eco_timing "repaired, placement estimates on changed nets"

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
set reroute [expr {[llength $moved] > 0 || [dict size $touched] > 0}]
# the repaired, legalized database ahead of its reroute
orfs_write_db $::env(RESULTS_DIR)/[file rootname $eco_out]_placed.odb
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)]} {
  puts "route_eco: stopped before the reroute (ECO_STOP_BEFORE_ROUTE)"
  exit
}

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
# was not touched. The nets of the cells that the message names then lose their wires too, and the
# route runs again, up to six times; a message that names no cell stops the stage. The slice's
# seventeenth-pass repair round (487 cells) stopped so three times, each time on another scan pin,
# and went on each time. After the sixth stop every signal net loses its wires and is routed again
# from its guides, once.
proc eco_detailed_route {args} {
  for {set attempt 1} {[catch {detailed_route {*}$args} message]} {incr attempt} {
    puts "route_eco: detailed route stopped: $message"
    if {$attempt == 7} {
      error "route_eco: detailed route stopped $attempt times, the last after a route of every net"
    }
    if {$attempt == 6} {
      set removed 0
      foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
      puts "route_eco: every signal net's wires removed ($removed), routed again from the guides"
      continue
    }
    # The error carries only its code; the pins that it names are in the session's log.
    set text $message
    if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
      flush stdout
      set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
      foreach line [split [read $log] "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
          append text " $pin"
        }
      }
      close $log
    }
    set removed 0
    foreach word [regexp -all -inline {[^\s()]+/[^\s()/]+} $text] {
      set inst [$::block findInst [file dirname $word]]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} [file dirname $word]]]
      }
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
    }
    if {$removed == 0} {
      error "route_eco: the router's message names no cell with routed nets"
    }
    puts "route_eco: $removed more wires removed"
  }
}
if {$reroute} {
  puts "route_eco: detailed_route $route_args"
  eco_detailed_route {*}$route_args
  # Rerouted long nets can break the antenna rule again, so repair and routing repeat up to three
  # times.
  for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
    puts "route_eco: antenna round $round"
    eco_detailed_route {*}$route_args
  }
} else {
  puts "route_eco: nothing changed, no reroute"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "route_eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$eco_out
write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $eco_out].sdc
puts "route_eco: written $eco_out"
