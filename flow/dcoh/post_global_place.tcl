# Chains stitched by place and their ends moved beside their pins, then the first placed timing
source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_ROOT)/lib/scan.tcl
source $::env(FLOW_ROOT)/lib/report.tcl
scan_stitch

set block [ord::get_db_block]
set ::taken {}

# The free top flop nearest a pin, taken out of its own chain and moved beside the pin. A flop is
# free when no other chain end uses it and it drives no port.
proc take_flop_near {bterm} {
  set block [ord::get_db_block]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::taken [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free scan flop near [$bterm getName]"
  }
  dict set ::taken [$best getName] 1

  # The north strip holds few flops, so the nearest may still be 80 um off. It is moved beside the
  # pin, where the legalizer finds it a row, and its functional paths take the longer wire.
  set core [$block getCoreArea]
  set width [[$best getMaster] getWidth]
  set height [[$best getMaster] getHeight]
  set x [expr {max([$core xMin], min($pin_x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - $height))}]
  $best setLocation $x $y

  set before [[$best findITerm SI] getNet]
  set after [[$best findITerm QN] getNet]
  foreach iterm [$after getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $before
    }
  }
  return $best
}

proc inputs_of {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# chain starts
# Every chain, a partition's or our own, starts on the free top flop nearest its scan_in pin on the
# north edge. The long stretch to a south slice, or to the first flop of one of our own chains,
# then runs from that flop with a full cycle in functional mode, and not from the port inside its
# 500 ps budget. The flop takes the port's input buffer, and the repeaters that placement put on
# the old stretch are removed.
set started 0
for {set port 0} {[set bterm [$block findBTerm "scan_in\[$port\]"]] ne "NULL"} {incr port} {
  set start [$bterm getNet]
  set repeaters {}
  while {1} {
    set sinks [inputs_of $start]
    if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      break
    }
    lappend repeaters [[lindex $sinks 0] getInst]
    set start [[[lindex $repeaters end] findITerm Y] getNet]
  }
  if {![llength [inputs_of $start]]} {
    continue
  }
  set near [$bterm getNet]
  if {[llength $repeaters]} {
    set port_buffer [lindex $repeaters 0]
    set near [[$port_buffer findITerm Y] getNet]
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    $port_buffer setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [[$port_buffer getMaster] getWidth]))}] \
      [expr {[$core yMax] - [[$port_buffer getMaster] getHeight]}]
  }

  set flop [take_flop_near $bterm]
  set after [[$flop findITerm QN] getNet]
  [$flop findITerm SI] disconnect
  foreach iterm [inputs_of $start] {
    $iterm disconnect
    $iterm connect $after
  }
  foreach repeater [lreverse [lrange $repeaters 1 end]] {
    set output [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  [$flop findITerm SI] connect $near
  incr started
}
puts "scan chain starts: $started chains start on a flop beside their pin"

# chain ends
# Every scan output, a partition's or our own, is driven by the free top flop nearest its pin on
# the north edge. A chain from slice 3 otherwise crosses 370 um of the outline inside the 500 ps
# port budget in functional mode, where the kit's scan flop still times SI; this way that stretch
# ends on the SI pin of a flop beside the port, with a full cycle.
set moved 0
for {set port 0} {[set bterm [$block findBTerm "scan_out\[$port\]"]] ne "NULL"} {incr port} {
  set flop [take_flop_near $bterm]
  set after [[$flop findITerm QN] getNet]
  set end [$bterm getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $end
  $bterm disconnect
  $bterm connect $after
  $end rename "scan_chain_end_$port"
  incr moved
}
puts "scan chain ends: $moved scan outputs driven by a flop beside their pin"

# nets across the slice column, led through a side channel (flow/dcoh/column_feeds.tcl)
source $::env(LEVEL_DIR)/column_feeds.tcl
column_feeds

report_placed_timing global_place
check_setup -unconstrained_endpoints

# The clock muxes are the roots of the two trees (Architecture, clocking), and the clock ports' nets
# run straight to them. Left free, placement's repairs cloned clk's mux and put two wire buffers on
# the clk port's net, and the tree builder then built a tree ahead of the mux and its clone: 240 ps
# before the mux's output. They are marked after global placement, since the grid's global connection
# passes over a cell marked before it.
set_dont_touch [get_cells {u_clk_mux.u_mux u_axi_clk_mux.u_mux}]
set_dont_touch [get_nets {clk axi_clk scan_clk}]
