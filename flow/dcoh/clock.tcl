# Clock tree settings and the top's trunk to the partitions, ahead of clock_tree_synthesis
#
# The architecture's tree: a trunk down the slice column's centre line with a balanced tap for each
# slice, a branch to the host channel unit, and the tree builder's own tree for the top's registers.
# Left to the tree builder, the partitions' clock pins joined the 612 clock gates on one macro tree
# across the die: the slices' pins came at 740 to 815 ps with 233 to 451 ps of slew (nothing can be
# placed over the column), and balancing the top's registers against them put those at a median of
# 1,274 ps, with hold at -1.2 ns on the crossings from axi_clk. So the partitions' clock pins are
# taken off the clock before the tree is built, and this script hangs them afterwards on chains of
# its own: a repeater line down the column (one repeater in each channel, the north strip above
# slice 0) with a tap from each repeater to its slice's pin, and a line along the north strip to
# the host channel unit's pin. Each partition's pin is then delayed so that its own registers,
# which its view puts max_clock_tree_path after the pin, are clocked with the top's median
# register; where a partition comes later than that, the top's tree gets the delay at its root
# instead. axi_clk's tree is then delayed to clk's median, since the two are timed together.

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# Placement leaves the clock muxes and the clock ports' nets untouched (post_global_place.tcl). The
# tree builder's own edits stop on those marks (ODB-0373, ODB-0370), so they come off here.
unset_dont_touch [get_nets {clk axi_clk scan_clk}]
unset_dont_touch [get_cells {u_clk_mux.u_mux u_axi_clk_mux.u_mux}]

# clock gate clones
source $::env(FLOW_ROOT)/lib/gate_clones.tcl
clone_clock_gates 64
detailed_placement

set ::trunk_block [ord::get_db_block]
set ::trunk_dbu [$::trunk_block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# partitions' clock pins off the clock while the tree is built
set ::partition_pins {}
foreach inst [$::trunk_block getInsts] {
  if {[[$inst getMaster] getName] ni {coherence_slice host_channel}} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock: partition [$inst getName] has no clk pin on a net"
  }
  lappend ::partition_pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "clock: [llength $::partition_pins] partition clock pins taken off the clock for the tree builder"
if {[llength $::partition_pins] != 5} {
  error "clock: expected five partitions, found [llength $::partition_pins]"
}

# the partition's latency at the slow corner, from its view's max_clock_tree_path
proc partition_latency {master} {
  set library [lsearch -inline [split $::env(ADDITIONAL_LIBS)] "*/${master}_slow.lib"]
  if {$library eq ""} {
    error "clock: no slow view of $master in ADDITIONAL_LIBS"
  }
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "clock: $library has no max_clock_tree_path on its clock pin"
  }
  return $latency
}

proc trunk_um {value} {
  return [expr {int(round($value * $::trunk_dbu))}]
}

# a buffer at x y (um), from net input; returns its output net
proc trunk_stage {name x y input} {
  set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
  $inst setLocation [trunk_um $x] [trunk_um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::trunk_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A chain of count stages at x y from net input to the iterms loads; returns the chain's names.
proc trunk_chain {name count x y input loads} {
  set net $input
  set names {}
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [trunk_stage ${name}_$stage [expr {$x + 1.0 * $stage}] $y $net]
    lappend names ${name}_$stage
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $names
}

proc trunk_unchain {names loads} {
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach name $names {
    set inst [$::trunk_block findInst $name]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc trunk_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc trunk_median {clock} {
  set values [lsort -real [lmap pin [all_registers -clock_pins -clock $clock] {get_property $pin arrival_max_rise}]]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc trunk_timing {} {
  estimate_parasitics -placement
}

# Delay a clock's tree root by count stages at x y: the loads of the net that the cell driver
# drives from its Y move behind the chain.
proc delay_root {name driver count x y} {
  set net [[[$::trunk_block findInst $driver] findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  trunk_chain $name $count $x $y $net $loads
  puts "clock: $count stages at the root of [$net getName] ahead of [llength $loads] loads"
}

proc build_partition_trunk {} {
  set block $::trunk_block
  set_propagated_clock [all_clocks]
  trunk_timing
  set top_median [trunk_median clk]
  puts [format "clock: tree built, median arrival of the top's registers on clk %.1f ps" $top_median]

  set root [[[$block findInst u_clk_mux.u_mux] findITerm Y] getNet]
  lassign [[$block findInst u_clk_mux.u_mux] getLocation] mux_x mux_y
  set mux_x [expr {$mux_x / double($::trunk_dbu)}]
  set mux_y [expr {$mux_y / double($::trunk_dbu)}]

  # slices, from the north: a repeater above slice 0 and one in each channel below it
  set slices {}
  foreach entry $::partition_pins {
    lassign $entry name master
    if {$master eq "coherence_slice"} {
      lappend slices [list $name [[[$block findInst $name] getBBox] yMax]]
    }
  }
  set slices [lsort -integer -decreasing -index 1 $slices]
  set slice_latency [partition_latency coherence_slice]
  set unit_latency [partition_latency host_channel]
  set net [trunk_stage trunk_slices_root $mux_x [expr {$mux_y - 3.0}] $root]
  set ::trunk_slices_input $net
  set taps {}
  set index 0
  foreach entry $slices {
    lassign $entry name top
    set pin [[$block findInst $name] findITerm clk]
    set pin_x [expr {[[$pin getBBox] xMin] / double($::trunk_dbu)}]
    set pin_y [expr {[[$pin getBBox] yMin] / double($::trunk_dbu)}]
    # above slice 0 in the north strip, else in the middle of the channel above the slice
    set y [expr {$index == 0 ? $pin_y + 2.5 : $pin_y + 5.0}]
    set net [trunk_stage trunk_column_$index [expr {$pin_x - 4.0}] $y $net]
    lappend taps [list $name $pin $net [expr {$pin_x + 1.0}] $y]
    incr index
  }

  # each tap delayed to the latest of them
  set counts [lrepeat [llength $taps] 0]
  set chains [lrepeat [llength $taps] {}]
  for {set round 0} {$round < 3} {incr round} {
    set index 0
    foreach tap $taps {
      lassign $tap name pin net x y
      trunk_unchain [lindex $chains $index] [list $pin]
      lset chains $index [trunk_chain trunk_tap_$index [lindex $counts $index] $x $y $net [list $pin]]
      incr index
    }
    trunk_timing
    set arrivals [lmap tap $taps {trunk_arrival [lindex $tap 0]/clk}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    # one stage's delay, from the first repeater to the second
    set stage [expr {[trunk_arrival trunk_column_1/A] - [trunk_arrival trunk_column_0/A]}]
    puts "clock: slice pins at [lmap a $arrivals {format %.1f $a}] ps, taps [join $counts /], a stage [format %.1f $stage] ps"
    set changed 0
    set index 0
    foreach arrival $arrivals {
      set add [expr {int(round(($latest - $arrival) / 26.0))}]
      if {$add > 0} {
        lset counts $index [expr {[lindex $counts $index] + $add}]
        set changed 1
      }
      incr index
    }
    if {!$changed} {
      break
    }
  }
  set slice_pin [tcl::mathfunc::max {*}$arrivals]

  # the host channel unit, along the north strip
  foreach entry $::partition_pins {
    lassign $entry name master
    if {$master eq "host_channel"} {
      set unit $name
    }
  }
  set unit_pin [[$block findInst $unit] findITerm clk]
  set unit_x [expr {[[$unit_pin getBBox] xMin] / double($::trunk_dbu)}]
  set unit_y [expr {[[$unit_pin getBBox] yMin] / double($::trunk_dbu)}]
  set net $root
  foreach fraction {0.33 0.67} {
    set x [expr {$mux_x + ($unit_x - $mux_x) * $fraction}]
    set y [expr {$mux_y - 6.0 + ($unit_y + 2.5 - $mux_y + 6.0) * $fraction}]
    set net [trunk_stage trunk_unit_[expr {int($fraction * 100)}] $x $y $net]
  }
  set ::trunk_unit_net $net
  set ::trunk_unit_chain [trunk_chain trunk_unit_tap 0 [expr {$unit_x + 1.0}] [expr {$unit_y + 2.5}] $net [list $unit_pin]]
  trunk_timing
  set unit_pin_arrival [trunk_arrival $unit/clk]

  # Partitions' registers against the top's median. If one would come late, the top's tree and
  # the other partitions wait for it.
  set slice_late [expr {$slice_pin + $slice_latency - $top_median}]
  set unit_late [expr {$unit_pin_arrival + $unit_latency - $top_median}]
  puts [format "clock: slices' registers %.1f ps and the unit's %.1f ps from the top's median (views: %.1f and %.1f ps after the pin)" \
    $slice_late $unit_late $slice_latency $unit_latency]
  set late [tcl::mathfunc::max $slice_late $unit_late]
  if {$late > 13.0} {
    set stages [expr {int(round($late / 26.0))}]
    delay_root trunk_top_delay u_clk_mux.u_mux $stages $mux_x [expr {$mux_y - 8.0}]
    # the partitions' trunks move back onto the mux's own net
    foreach iterm [list [[$block findInst trunk_slices_root] findITerm A] [[$block findInst trunk_unit_33] findITerm A]] {
      $iterm disconnect
      $iterm connect $root
    }
    trunk_timing
    set top_median [trunk_median clk]
    set slice_late [expr {[trunk_arrival [lindex $taps 0 0]/clk] + $slice_latency - $top_median}]
    set unit_late [expr {[trunk_arrival $unit/clk] + $unit_latency - $top_median}]
  }
  # the earlier partition waits at its tap
  set slice_stages [expr {max(0, int(round(-$slice_late / 26.0)))}]
  if {$slice_stages > 0} {
    set index 0
    foreach tap $taps {
      lassign $tap name pin net x y
      trunk_unchain [lindex $chains $index] [list $pin]
      lset counts $index [expr {[lindex $counts $index] + $slice_stages}]
      lset chains $index [trunk_chain trunk_tap_$index [lindex $counts $index] $x $y $net [list $pin]]
      incr index
    }
  }
  set unit_stages [expr {max(0, int(round(-$unit_late / 26.0)))}]
  if {$unit_stages > 0} {
    trunk_unchain $::trunk_unit_chain [list $unit_pin]
    set ::trunk_unit_chain [trunk_chain trunk_unit_tap $unit_stages [expr {$unit_x + 1.0}] [expr {$unit_y + 2.5}] $::trunk_unit_net [list $unit_pin]]
  }
  trunk_timing
  set top_median [trunk_median clk]
  foreach tap $taps {
    set name [lindex $tap 0]
    puts [format "clock: %s pin %.1f ps, its registers %.1f ps from the top's median" $name [trunk_arrival $name/clk] \
      [expr {[trunk_arrival $name/clk] + $slice_latency - $top_median}]]
  }
  puts [format "clock: %s pin %.1f ps, its registers %.1f ps from the top's median" $unit [trunk_arrival $unit/clk] \
    [expr {[trunk_arrival $unit/clk] + $unit_latency - $top_median}]]
  puts "clock: slice taps [join $counts /] stages, unit tap $unit_stages stages"

  # axi_clk's registers with clk's median
  set axi_median [trunk_median axi_clk]
  set axi_early [expr {$top_median - $axi_median}]
  if {$axi_early > 13.0} {
    lassign [[$block findInst u_axi_clk_mux.u_mux] getLocation] axi_x axi_y
    delay_root trunk_axi_delay u_axi_clk_mux.u_mux [expr {int(round($axi_early / 26.0))}] \
      [expr {$axi_x / double($::trunk_dbu)}] [expr {$axi_y / double($::trunk_dbu) - 8.0}]
    trunk_timing
  }
  puts [format "clock: medians clk %.1f ps, axi_clk %.1f ps (%.1f before the delay)" [trunk_median clk] [trunk_median axi_clk] $axi_median]
}

# root buffers
# The tree builder clones a clock mux that drives many sinks, and then builds a tree ahead of the
# mux and its clone: the mux's own output came 695 ps after the port, behind 18 of the builder's
# delay buffers. Each mux drives one buffer, and the tree starts after it.
foreach {mux name} {u_clk_mux.u_mux clk_root u_axi_clk_mux.u_mux axi_clk_root} {
  lassign [[$::trunk_block findInst $mux] getLocation] x y
  delay_root $name $mux 1 [expr {$x / double($::trunk_dbu)}] [expr {$y / double($::trunk_dbu) - 2.0}]
}

# The flow calls clock_tree_synthesis once; the trunk follows the tree.
rename clock_tree_synthesis dcoh_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  dcoh_clock_tree_synthesis {*}$args
  build_partition_trunk
}
