# Nets across the slice column, led round the slices through a side channel
#
# The slices fill the column from M1 to M6, and the top routes over them on M7 only. A net whose
# cells stand in two of the column's rows (the north strip and the channels between slices) has
# both of its straight routes across a slice. Global routing of the placed top with interim views
# left such nets on M3 over the slices, where no track is free: 13,686 overflow after ten passes,
# nearly all of it on the scan chains to the slices' north pins, their repeaters, the per-slice
# reset stages and the clock. With this split applied to that placed database (52 nets, 108
# buffers), ten passes left 1,361, of which the clock, which the tree rebuilds, crossed 613 gcells
# over the slices and the rest lay in the east strip. In the flow, after global placement, it split
# 37 nets with 78 buffers, and placed timing after repair stayed at +41.8 ps (runs/fourth_pass.rst).
#
# column_feeds splits each such net by row. The cells of a row (and a slice's pins facing it) keep
# a net of their own, which a buffer at the row's height in the side channel drives or receives;
# the buffers of all rows, and the net's pins outside the column, share one net, which then runs
# along the side channel. The side is the one where most of the net's other pins lie, and the west
# channel when there are none. Clock nets are left to the clock tree.

proc column_rows {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "coherence_slice"} {
      lappend slices $inst
    }
  }
  if {![llength $slices]} {
    error "column_feeds: no slice placed"
  }
  # from the north down
  return [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $slices]
}

# Row of a point in the column: 0 above the top slice, k between slice k-1 and slice k, and the
# number of slices below the lowest one. A point inside a slice's height gives -1.
proc column_row {slices y} {
  set row 0
  foreach slice $slices {
    set box [$slice getBBox]
    if {$y >= [$box yMax]} {
      return $row
    }
    if {$y > [$box yMin]} {
      return -1
    }
    incr row
  }
  return $row
}

proc feed_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "column_feeds: cannot make $name (the name is taken)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc column_feeds {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set slices [column_rows]
  set column [[lindex $slices 0] getBBox]
  set column_xmin [$column xMin]
  set column_xmax [$column xMax]
  set column_middle [expr {($column_xmin + $column_xmax) / 2}]
  set host ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "host_channel"} {
      set host $inst
    }
  }
  if {$host eq ""} {
    error "column_feeds: no host channel unit placed"
  }
  set west_x [expr {([[$host getBBox] xMax] + $column_xmin) / 2}]
  set east_x [expr {$column_xmax + 3 * $scale}]
  # the north row's buffers stand just above the top slice
  set north_y [expr {[$column yMax] + 2 * $scale}]

  set split 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set clock 0
    set pins {}
    foreach iterm [$net getITerms] {
      set mterm [[$iterm getMTerm] getName]
      if {$mterm in {CLK clk}} {
        set clock 1
        break
      }
      lassign [$iterm getAvgXY] ok x y
      # a slice's pin faces the row above it
      if {[[[$iterm getInst] getMaster] getName] eq "coherence_slice"} {
        set y [expr {$y + $scale}]
      }
      set row [expr {$x >= $column_xmin && $x <= $column_xmax ? [column_row $slices $y] : -1}]
      lappend pins [list $iterm $row $x $y [expr {[$iterm getIoType] eq "OUTPUT"}]]
    }
    if {$clock} {
      continue
    }
    set rows [lsort -unique -integer [lmap pin $pins {expr {[lindex $pin 1] >= 0 ? [lindex $pin 1] : [continue]}}]]
    if {[llength $rows] < 2} {
      continue
    }

    # side of the channel: where the other pins are
    set side_sum 0
    set side_count 0
    foreach pin $pins {
      if {[lindex $pin 1] < 0} {
        incr side_sum [expr {[lindex $pin 2] > $column_middle ? 1 : -1}]
        incr side_count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr side_sum [expr {[$box xMin] > $column_middle ? 1 : -1}]
      incr side_count
    }
    set feed_x [expr {$side_sum > 0 ? $east_x : $west_x}]

    # the row whose cell drives the net keeps it; every other row gets a net of its own
    set driver_row -1
    foreach pin $pins {
      if {[lindex $pin 4]} {
        set driver_row [lindex $pin 1]
      }
    }
    set trunk $net
    if {$driver_row >= 0} {
      # the driver's row: its pins keep the net, a buffer takes it to the trunk
      set ys [lmap pin $pins {expr {[lindex $pin 1] == $driver_row ? [lindex $pin 3] : [continue]}}]
      set y [expr {$driver_row == 0 ? $north_y : [tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set name "column_feed_${split}_$driver_row"
      set buffer [feed_buffer $name $feed_x $y]
      set trunk [odb::dbNet_create $block ${name}_trunk]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $trunk
      foreach pin $pins {
        if {[lindex $pin 1] < 0 && ![lindex $pin 4]} {
          [lindex $pin 0] disconnect
          [lindex $pin 0] connect $trunk
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $trunk
      }
      incr buffers
    }
    foreach row $rows {
      if {$row == $driver_row} {
        continue
      }
      set ys [lmap pin $pins {expr {[lindex $pin 1] == $row ? [lindex $pin 3] : [continue]}}]
      set y [expr {$row == 0 ? $north_y : [tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set name "column_feed_${split}_$row"
      set buffer [feed_buffer $name $feed_x $y]
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $trunk
      [$buffer findITerm Y] connect $branch
      foreach pin $pins {
        if {[lindex $pin 1] == $row} {
          [lindex $pin 0] disconnect
          [lindex $pin 0] connect $branch
        }
      }
      incr buffers
    }
    incr split
  }
  puts "column feeds: $split nets across the slice column split by row, $buffers buffers in the side channels"
  return $split
}
