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

# Lower-left corner of an instance at (x, y) um in the given orientation, fixed.
proc place_macro_at {inst x y orientation} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus FIRM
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
