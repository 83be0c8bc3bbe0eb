# Chains stitched by place and ended beside their pins, then the first placed timing
source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_ROOT)/lib/scan.tcl
source $::env(FLOW_ROOT)/lib/report.tcl
scan_stitch

# chain ends
# Every scan output, a partition's or our own, is driven by the free top flop nearest its pin on
# the north edge. A chain from slice 3 otherwise crosses 370 um of the outline inside the 500 ps
# port budget in functional mode; this way that stretch ends on an SI pin, which scan_en holds off
# in functional mode and scan_clk times at 10 ns.
set block [ord::get_db_block]
set taken {}
set moved 0
for {set port 0} {[set bterm [$block findBTerm "scan_out\[$port\]"]] ne "NULL"} {incr port} {
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # nearest flop that is neither the end of a chain nor already taken
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $taken [$inst getName]]} {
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
    error "no free scan flop for scan_out\[$port\]"
  }
  dict set taken [$best getName] 1

  # out of its own chain
  set before [[$best findITerm SI] getNet]
  set after [[$best findITerm QN] getNet]
  foreach iterm [$after getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $before
    }
  }

  # onto the end of this one
  set end [$bterm getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $end
  $bterm disconnect
  $bterm connect $after
  incr moved
}
puts "scan chain ends: $moved scan outputs driven by a flop beside their pin"

report_placed_timing global_place
check_setup -unconstrained_endpoints
