# Vt swaps on failing setup paths of a routed, extracted database, with no change of place or wire.
# Sourced by scripts/eco_b0.tcl (B0's swap step) and scripts/route_swap_eco.tcl (the A0 swap rounds);
# both have loaded the database, its SDC and one extraction for each corner, and set ::block.

# The clock tree is frozen: its nets, its buffers and its clock gates are held with dont_touch.
# Returns the held cells' names as a dict.
proc hold_clock_tree {label} {
  set tree_cells [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set tree_cells [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set tree_cells [$inst getName] 1
    }
  }
  foreach name [dict keys $tree_cells] {
    set_dont_touch [get_cells $name]
  }
  puts "$label: [dict size $tree_cells] clock tree cells held"
  return $tree_cells
}

# The hold is taken off again before a database is written for later repairs: a clock gate left
# dont_touch stopped the slice's next ECO round in repair_design (RSZ-3006).
proc release_clock_tree {label tree_cells} {
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
  foreach name [dict keys $tree_cells] {
    unset_dont_touch [get_cells $name]
  }
  puts "$label: [dict size $tree_cells] clock tree cells released"
}

# SLVT cells among the standard cells, counted as in the flow's cell mix (fill, decap, taps and
# blocks left out)
proc slvt_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr count
    }
  }
  return $count
}

proc vt_pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return 1e30
  }
  return $value
}

proc vt_worst_slack {pin} {
  return [sta::time_sta_ui [[find_timing_paths -to $pin -path_delay max] slack]]
}

# An SLVT twin has the same footprint and pins, so a swap moves no cell and no wire, and the slack
# after it is read on the same extraction. Each endpoint under the margin, worst first, takes swaps
# on its worst path, the slowest stage first, until it meets the margin. A swap that does not raise
# the endpoint's slack, or takes hold at the cell below the hold margin, is undone. The loop stops
# at the budget of swaps or at the SLVT limit. Returns {swaps undone slvt}.
proc vt_swap_paths {label margin budget slvt_limit tree_cells hold_margin} {
  set slvt [slvt_count]
  set swaps 0
  set undone 0
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  puts "$label: [llength $ends] endpoints under $margin ps, $budget swaps allowed"
  foreach end_pin [lmap path_end $ends {$path_end pin}] {
    if {$swaps >= $budget || $slvt >= $slvt_limit} {
      break
    }
    set path_end [find_timing_paths -to $end_pin -path_delay max]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= $margin} {
      continue
    }
    # stage delays from the worst arrival at each pin of the data path, endpoint first
    set start [[[$path_end path] start_path] pin]
    set stages {}
    set output ""
    foreach pin [[$path_end path] pins] {
      set arrival [expr {max([vt_pin_value $pin arrival_max_rise], [vt_pin_value $pin arrival_max_fall])}]
      if {$output ne "" && [$pin instance] eq [$output instance]} {
        lappend stages [list [get_full_name [$pin instance]] [expr {$output_arrival - $arrival}]]
      }
      if {$pin eq $start} {
        break
      }
      set output $pin
      set output_arrival $arrival
    }
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      set name [lindex $stage 0]
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [dict exists $tree_cells $name] || [$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set hold_before [tcl::mathfunc::min {*}[lmap pin $outputs {vt_pin_value $pin slack_min}]]
      replace_cell [get_cells $name] [$twin getName]
      set swapped_slack [vt_worst_slack $end_pin]
      set hold_after [tcl::mathfunc::min {*}[lmap pin $outputs {vt_pin_value $pin slack_min}]]
      if {$swapped_slack <= $slack || $hold_after < min($hold_before, $hold_margin)} {
        replace_cell [get_cells $name] $master
        incr undone
        continue
      }
      set slack $swapped_slack
      incr swaps
      incr slvt
      if {$slack >= $margin || $swaps >= $budget || $slvt >= $slvt_limit} {
        break
      }
    }
  }
  puts "$label: $swaps Vt swaps kept, $undone undone; SLVT $slvt of at most $slvt_limit cells"
  # After a few hundred swaps the timer's running worst slack and TNS read far off its paths (WNS
  # -767.4 ps where the paths and a fresh session read -176.0 ps on the slice), so they are computed
  # again from scratch.
  sta::delays_invalid
  return [list $swaps $undone $slvt]
}
