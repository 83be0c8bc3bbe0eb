# Pin placement by port name pattern

# Ports matching the patterns, in pattern order and by bit within a bus.
proc ports_by_pattern {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names && $name ni $found} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Track coordinates of a layer across the edge, in dbu, between from and to (um).
proc edge_tracks {layer_name edge from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set scale [$block getDbUnitsPerMicron]
  if {$edge in {west east}} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set low [expr {round($from * $scale)}]
  set high [expr {round($to * $scale)}]
  set inside {}
  foreach coord $coords {
    if {$coord >= $low && $coord <= $high} {
      lappend inside $coord
    }
  }
  return $inside
}

# Place the ports that match patterns evenly along one edge between from and to (um), on every
# second track of each layer. The slots of all layers are merged by position, so two blocks that
# place the same port list over the same span get the same pin heights.
proc place_pin_group {edge from to layers patterns} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [ports_by_pattern $patterns]

  set slots {}
  foreach layer $layers {
    set index 0
    foreach coord [edge_tracks $layer $edge $from $to] {
      if {$index % 2 == 0} {
        lappend slots [list $coord $layer]
      }
      incr index
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {[llength $slots] < [llength $names]} {
    error "[llength $names] pins on the $edge edge between $from and $to but only [llength $slots] slots"
  }

  set step [expr {double([llength $slots]) / [llength $names]}]
  set length 0.240
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * $step)}]] coord layer
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($scale)}]
    set position [expr {$coord / double($scale)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($scale)}] $position]; set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($scale)}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {[$die yMin] / double($scale)}]]; set size [list $width $length] }
      north { set location [list $position [expr {[$die yMax] / double($scale)}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "placed [llength $names] pins on the $edge edge between $from and $to um"
}

# The slice's host side, bottom to top. The host channel unit places its s0_ and s1_ groups in the
# same order over the same span, so each bus lines up with its slice across the channel.
# Writeback data (ddata_data) comes first, level with the line buffer's high half, whose read data
# then runs west over the macro on M5 and M6 to its output registers and pins. With fill data
# (hdata_data) there instead, the high half's 256 read wires left its pin edge, turned north round
# its top corner and ran west between the line buffer and the snoop-filter ways, and the slice's
# second detailed route kept 686 of its 906 violations after pass 5 at that corner
# (runs/fourth_pass.rst). Fill data enters above and goes down to the write multiplexers in front
# of the pin edges, which spread the turn over the logic between the halves.
proc host_side_patterns {{prefix ""}} {
  set patterns {}
  foreach pattern {ddata_data* ddata_* hdata_data* hdata_* hsnp_* hrsp_* dreq_* drsp_* dsent_*} {
    lappend patterns $prefix$pattern
  }
  return $patterns
}

# Bottom and top of the host-side span in the slice, in um.
proc host_side_span {} {
  return {0.5 116.428}
}

# Distance between the origins of two neighbouring slices at the top, in um: a slice is 116.928 um
# tall and the channel 9.984 um.
proc slice_pitch {} {
  return 126.912
}
