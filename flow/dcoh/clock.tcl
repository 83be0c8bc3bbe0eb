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
# register at SS; where a partition comes later than that, the top's tree gets the delay at its
# root instead. The taps then move, stage by stage, to where the crossings into and out of the
# partitions have the best worst hold slack over both corners. axi_clk's tree is delayed to clk's
# median, and then moved alike for the crossings between the two clocks. Registers on the roots
# are grouped behind local buffers ahead of the tree builder.

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# Placement leaves the clock muxes and the clock ports' nets untouched (post_global_place.tcl). The
# tree builder's own edits stop on those marks (ODB-0373, ODB-0370), so they come off here.
unset_dont_touch [get_nets {clk axi_clk scan_clk}]
unset_dont_touch [get_cells {u_clk_mux.u_mux u_axi_clk_mux.u_mux}]

# clock gate clones
source $::env(FLOW_ROOT)/lib/gate_clones.tcl
clone_clock_gates 32 40.0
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
  set names [trunk_chain $name $count $x $y $net $loads]
  puts "clock: $count stages at the root of [$net getName] ahead of [llength $loads] loads"
  return [list $names $loads $net]
}

# worst hold slack of the paths that args select, over both corners
proc hold_slack {args} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The delta of stages, from 0 up or down within minimum and maximum, at which the worse of the
# hold slacks of the paths out (selected by the arguments in out) and in is best; apply sets a
# delta and times it.
proc best_hold_delta {apply minimum maximum out in label} {
  proc measure {apply delta out in label} {
    uplevel 2 [list $apply $delta]
    set out [hold_slack {*}$out]
    set in [hold_slack {*}$in]
    puts [format "clock: %s %+d stages: hold out %.1f ps, in %.1f ps" $label $delta $out $in]
    return [expr {min($out, $in)}]
  }
  set best 0
  set best_slack [measure $apply 0 $out $in $label]
  foreach step {1 -1} {
    set delta $step
    while {$delta >= $minimum && $delta <= $maximum} {
      set slack [measure $apply $delta $out $in $label]
      if {$slack <= $best_slack} {
        break
      }
      set best $delta
      set best_slack $slack
      incr delta $step
    }
    if {$best != 0} {
      break
    }
  }
  puts [format "clock: %s moved by %+d stages, worst crossing hold %.1f ps" $label $best $best_slack]
  return $best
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

  # The medians balance the trees at SS. At FF the partitions' trees, which are mostly cells, are
  # relatively faster than the top's, which has long wires: balanced at SS, the slices' registers
  # came 54 to 84 ps before the top's at FF, and their crossings into the top failed hold by up to
  # 86 ps (1,637 endpoints from slice 2 alone). So the taps are moved, all slices by the same number
  # of stages, to where the worst hold slack of the crossings out of the partitions and into them,
  # over both corners, is best; then the unit's tap alike.
  # Paths from ports are left out: until the SDC is read again after the tree, input delays count
  # from the ideal clock, and the unit's link inputs then read 730 ps of hold to miss.
  # Paths from axi_clk's registers are left out too. That tree is delayed to clk's median only
  # further down, so here it is about 600 ps early. A chain start taken beside a north scan_in pin
  # can be an axi_clk flop, and two such hops into the unit's scan_in then read -208 ps of hold,
  # which moved the unit two stages early and failed the crossings out of it.
  set launchers [concat [all_registers -clock_pins -clock clk] [get_pins [lmap entry $::partition_pins {string cat [lindex $entry 0] /clk}]]]
  set slice_names [lmap tap $taps {lindex $tap 0}]
  set slice_clocks [get_pins [lmap name $slice_names {string cat $name /clk}]]
  set slice_inputs [get_pins -of_objects [get_cells $slice_names] -filter "direction==input && name!=clk"]
  proc set_slice_delta {delta} {
    upvar taps taps counts counts chains chains
    set index 0
    foreach tap $taps {
      lassign $tap name pin net x y
      trunk_unchain [lindex $chains $index] [list $pin]
      lset chains $index [trunk_chain trunk_tap_$index [expr {[lindex $counts $index] + $delta}] $x $y $net [list $pin]]
      incr index
    }
    trunk_timing
  }
  set minimum [expr {-[tcl::mathfunc::min {*}$counts]}]
  set delta [best_hold_delta set_slice_delta $minimum 12 [list -from $slice_clocks] \
    [list -from $launchers -to $slice_inputs] slices]
  set_slice_delta $delta
  set counts [lmap count $counts {expr {$count + $delta}}]

  set unit_inputs [get_pins -of_objects [get_cells $unit] -filter "direction==input && name!=clk"]
  proc set_unit_delta {delta} {
    upvar unit_stages unit_stages unit_pin unit_pin unit_x unit_x unit_y unit_y
    trunk_unchain $::trunk_unit_chain [list $unit_pin]
    set ::trunk_unit_chain [trunk_chain trunk_unit_tap [expr {$unit_stages + $delta}] [expr {$unit_x + 1.0}] \
      [expr {$unit_y + 2.5}] $::trunk_unit_net [list $unit_pin]]
    trunk_timing
  }
  set delta [best_hold_delta set_unit_delta [expr {-$unit_stages}] 12 [list -from [get_pins $unit/clk]] \
    [list -from $launchers -to $unit_inputs] unit]
  set_unit_delta $delta
  set unit_stages [expr {$unit_stages + $delta}]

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
  set axi_stages [expr {max(0, int(round($axi_early / 26.0)))}]
  lassign [[$block findInst u_axi_clk_mux.u_mux] getLocation] axi_x axi_y
  set ::axi_chain [delay_root trunk_axi_delay u_axi_clk_mux.u_mux $axi_stages \
    [expr {$axi_x / double($::trunk_dbu)}] [expr {$axi_y / double($::trunk_dbu) - 8.0}]]
  trunk_timing
  # then, as for the partitions, to the best hold of the crossings between the two clocks
  proc set_axi_delta {delta} {
    upvar axi_stages axi_stages axi_x axi_x axi_y axi_y
    lassign $::axi_chain names loads net
    trunk_unchain $names $loads
    set names [trunk_chain trunk_axi_delay [expr {$axi_stages + $delta}] [expr {$axi_x / double($::trunk_dbu)}] \
      [expr {$axi_y / double($::trunk_dbu) - 8.0}] $net $loads]
    set ::axi_chain [list $names $loads $net]
    trunk_timing
  }
  set axi_out [list -from [all_registers -clock_pins -clock axi_clk] -to [all_registers -data_pins -clock clk]]
  set axi_in [list -from [all_registers -clock_pins -clock clk] -to [all_registers -data_pins -clock axi_clk]]
  set delta [best_hold_delta set_axi_delta [expr {-$axi_stages}] 40 $axi_out $axi_in axi_clk]
  set_axi_delta $delta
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

# Registers on a root net behind local buffers
# The tree builder gives the registers on a net that also feeds clock gates a tree of their own
# and balances it against the gates' subtrees with delay buffers at its root. The top's 363 such
# registers lie all over the outline, so that tree took long leaf wires and the flow's wire buffers:
# they were clocked from 437 to 1,133 ps at SS (p95 1,118 ps) where the gated registers came within
# 892 to 1,004 ps, and the late ones (reset synchronizers, write_seen) failed hold by up to 207 ps
# at FF. Each group of nearby root registers (at most 16, within 40 um) gets a local buffer at its
# middle, so the builder treats it as it treats a clock gate: a subtree balanced with the others.
proc split_near {sinks max_sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $spread_x <= $span && $spread_y <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_near [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $span] \
    [split_near [lrange $sorted $half end] $max_sinks $span]]
}

proc group_root_registers {driver name max_sinks span} {
  set net [[[$::trunk_block findInst $driver] findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} {
    return
  }
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set index 0
  foreach group [split_near $sinks $max_sinks [trunk_um $span]] {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set inst [odb::dbInst_create $::trunk_block $master ${name}_$index]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $::trunk_block ${name}_${index}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $output
    }
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "clock: [llength $sinks] registers on [$net getName] behind $index local buffers"
}
group_root_registers clk_root_0 clk_group 16 40.0
group_root_registers axi_clk_root_0 axi_clk_group 16 40.0
detailed_placement

# scan chains by the built tree
source $::env(FLOW_ROOT)/lib/scan_reorder.tcl

# The flow calls clock_tree_synthesis once; the trunk follows the tree.
rename clock_tree_synthesis dcoh_clock_tree_synthesis
proc clock_tree_synthesis {args} {
  dcoh_clock_tree_synthesis {*}$args
  build_partition_trunk
  reorder_scan_chains 128
}
