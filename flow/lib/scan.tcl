# Scan insertion on ASAP7 by odb, since the flow's scan_replace fails there

# Replace every DFFHQN by the SDFH of the same drive and Vt, keeping its name, place and nets.
# dbInst swapMaster refuses masters with more pins, so each flop is made again.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no SDFH$drive for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr count
  }
  puts "scan_swap: $count flops now SDFH"
}

# Scan flops of the block with their places in dbu.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  return $flops
}

# The net on a port, made if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Move a scan output port onto the net of its chain's last flop. The RTL ties scan outputs low, so
# the tie cell that drove the old net goes with it.
proc connect_scan_output {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# A buffer at the centre of the instances on a net of its own, which drives their pin if one is named.
proc buffer_pins {name master insts pin input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach inst $insts {
    if {$pin ne ""} {
      [$inst findITerm $pin] connect $output
    }
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Stitch the scan flops into the level's own chains, by place. The flops are ordered along a serpentine of
# horizontal bands, two bands per chain, and cut into equal chains; each runs from scan_in[k] to
# scan_out[k] of one own port k. SDFH has only QN, so every chain inverts at each stage.
# scan_en reaches the flops through a tree that follows the chains: a buffer per chain, and
# below it one per 32 flops that lie next to each other. The resizer left alone builds a long
# string of buffers on this net, over 400 ps at the slow corner.
proc scan_stitch {} {
  set block [ord::get_db_block]

  # The level's own chains are those whose scan output the RTL ties low, through a buffer that
  # synthesis may add. At the top, the others pass straight through the partitions.
  set ports {}
  set index 0
  while {[set bterm [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {
    set driver [[$bterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend ports $index
    }
    incr index
  }
  set chains [llength $ports]
  if {$chains == 0} {
    error "scan_stitch: no scan output is tied low"
  }
  set flops [scan_flops]
  set total [llength $flops]
  if {$total == 0} {
    error "scan_stitch: no scan flops"
  }

  set core [$block getCoreArea]
  set bands [expr {2 * $chains}]
  set band_height [expr {double([$core dy]) / $bands}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set low [expr {[$core yMin] + $band * $band_height}]
    set high [expr {$low + $band_height}]
    set members {}
    foreach flop $flops {
      set y [lindex $flop 2]
      if {($y >= $low && $y < $high) || ($band == $bands - 1 && $y >= $high)} {
        lappend members $flop
      }
    }
    # Along the band the flops go in steps of 20 um, and within a step those of one clock net go
    # together. Neighbours on one gated clock share a subtree and see little skew, and each step
    # between two trees' flops needs a hold buffer after the tree.
    set step [expr {20 * [$block getDbUnitsPerMicron]}]
    set keyed {}
    foreach flop $members {
      set x [lindex $flop 1]
      set bin [expr {$x / $step}]
      if {$band % 2} {
        set bin [expr {-$bin}]
        set x [expr {-$x}]
      }
      set clock [[[lindex $flop 0] findITerm CLK] getNet]
      set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
      lappend keyed [list $bin $clock_name $x $flop]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -dictionary -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    foreach entry $keyed {
      lappend ordered [lindex $entry 3]
    }
  }

  set scan_enable [port_net scan_en]
  set per_chain [expr {int(ceil(double($total) / $chains))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set port [lindex $ports $chain]
    set previous [port_net "scan_in\[$port\]"]
    set insts [lmap flop $members {lindex $flop 0}]
    set chain_enable [buffer_pins scan_enable_$chain BUFx12f_ASAP7_75t_R $insts "" $scan_enable]
    for {set first 0} {$first < [llength $insts]} {incr first 32} {
      set group [lrange $insts $first [expr {$first + 31}]]
      buffer_pins scan_enable_${chain}_[expr {$first / 32}] BUFx4f_ASAP7_75t_R $group SE $chain_enable
    }
    foreach flop $members {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_scan_output "scan_out\[$port\]" $previous
    puts "scan chain $port: [llength $members] flops"
  }
}
