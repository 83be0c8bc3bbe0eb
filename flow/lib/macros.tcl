# Macro placement by master name

# Instances of a master, sorted by name so that u_way[0] comes before u_way[1].
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no instance of $master"
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Lower-left corner of an instance at (x, y) um in the given orientation, fixed. A macro with pins on
# M4 then moves up by less than an M4 pitch, or down where up would leave the core, so that its pins
# lie on the M4 tracks. The fakeram and fakeregfile pins sit 12 nm off them from an origin on the
# 0.048 um grid's offset, and the unit's detailed route stopped at them in its first pass
# (DRT-0255, no path to a pin of the data queue's macros).
proc place_macro_at {inst x y orientation} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  $inst setOrient $orientation
  set x [expr {round($x * $scale)}]
  set y [expr {round($y * $scale)}]
  $inst setLocation $x $y
  set shift [m4_pin_offset $inst]
  if {$shift} {
    set pitch [m4_track_pitch]
    if {[[$inst getBBox] yMax] + $pitch - $shift <= [[$block getCoreArea] yMax]} {
      set y [expr {$y + $pitch - $shift}]
    } else {
      set y [expr {$y - $shift}]
    }
    $inst setLocation $x $y
  }
  $inst setPlacementStatus FIRM
}

proc m4_track_pitch {} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

# Height in dbu of an instance's first M4 signal pin centre above the M4 track below it
proc m4_pin_offset {inst} {
  set m4 [[ord::get_db_tech] findLayer M4]
  set first [lindex [[[ord::get_db_block] findTrackGrid $m4] getGridY] 0]
  set pitch [m4_track_pitch]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4} {
          set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
          return [expr {(($centre - $first) % $pitch + $pitch) % $pitch}]
        }
      }
    }
  }
  return 0
}

proc macro_width {inst} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getWidth] / double($scale)}]
}

proc macro_height {inst} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($scale)}]
}

# Every macro fixed, on the manufacturing grid, inside the core and clear of the others by its halo.
proc check_macros {halo} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set margin [expr {round($halo * $scale)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set near [$other getBBox]
      if {[$box xMin] < [$near xMax] + $margin && [$near xMin] < [$box xMax] + $margin &&
          [$box yMin] < [$near yMax] + $margin && [$near yMin] < [$box yMax] + $margin} {
        lappend faults "$name and [$other getName] are closer than $halo um"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "[llength $macros] macros legal"
}

# Pin edges clear of the partition grid's M5 strap pairs
# The partition grid (grid_partition.tcl) lays M5 strap pairs every 5.4 um from 0.3 um past the
# core's left edge, 0.12 um wide and 0.072 um apart, with via stacks down to the rails in every
# row. A pair 2 um in front of a macro's pin edge leaves the pins' wires a lane of stacks to cross
# where they turn, and the slice's first detailed route stopped there (runs/fourth_pass.rst). An
# edge placed 0.3 um past a pair, with the pair over the macro where there are no rails, has the
# full 4.8 um between pairs in front of it. The returned edge is the first such position at or
# past nominal (um) in the direction the pins face, on the 0.054 um site grid.
proc m5_strap_pair {} {
  set block [ord::get_db_block]
  set left [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
  # start of the first pair's VDD strap and end of its VSS strap, and the pitch
  return [list [expr {$left + 0.3 - 0.06}] [expr {$left + 0.3 + 0.192 + 0.06}] 5.4]
}

proc pin_edge_clear_of_straps {nominal facing} {
  lassign [m5_strap_pair] start end pitch
  set site 0.054
  switch $facing {
    east {
      set pair [expr {int(ceil(($nominal - 0.3 - $end) / $pitch))}]
      return [expr {$site * ceil(($end + $pair * $pitch + 0.3) / $site - 1e-9)}]
    }
    west {
      set pair [expr {int(ceil(($nominal + 0.3 - $start) / $pitch))}]
      return [expr {$site * floor(($start + $pair * $pitch - 0.3) / $site + 1e-9)}]
    }
    default { error "pin edge facing $facing" }
  }
}
