# Register tree against the gated branches, right after the tree is built

# The builder hangs the clock gates and the SRAMs on one tree and the plain registers on another, and
# delays the register tree's root by a chain of buffers to meet the gates' estimated insertion delay.
# On the slice that chain put the plain registers about 90 ps after the gated ones at placement
# parasitics and 160 ps after them once routed, and that skew stood against most of the routed setup
# misses (filter stages into table entries and into the gates' enables). Links of the chain are taken
# out while the plain registers' mean arrival at the slow corner stays more than half a link above the
# gated registers' mean. Each link drives only the next one, so taking one out moves no other sink.
proc register_clock_pins {} {
  set gated {}
  set plain {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[string match clknet_*_regs $net] || [string match *_regs $net]} {
      lappend plain $pin
    } else {
      lappend gated $pin
    }
  }
  return [list $gated $plain]
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "tree_balance: no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# the chain from the clock port's net: delay buffers of one load each, in series
proc register_root_chain {clock_net} {
  set block [ord::get_db_block]
  set chain {}
  set net [$block findNet $clock_net]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![string match delaybuf_* [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      set loads 0
      foreach load [$out getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads == 1 && [llength [$out getBTerms]] == 0} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

proc balance_register_tree {clock_net} {
  set block [ord::get_db_block]
  set chain [register_root_chain $clock_net]
  lassign [register_clock_pins] gated plain
  if {[llength $gated] == 0 || [llength $plain] == 0} {
    error "tree_balance: [llength $gated] gated and [llength $plain] plain register clock pins"
  }
  set gated_mean [mean_arrival $gated]
  set plain_mean [mean_arrival $plain]
  puts [format "tree_balance: plain registers %.1f ps, gated %.1f ps, root chain of %d links" \
    $plain_mean $gated_mean [llength $chain]]
  set removed 0
  foreach link $chain {
    set in_net [[$link findITerm A] getNet]
    set out_net [[$link findITerm Y] getNet]
    set link_delay [expr {[get_property [get_pins [$link getName]/Y] arrival_max_rise] - \
      [get_property [get_pins [$link getName]/A] arrival_max_rise]}]
    if {$plain_mean - $gated_mean < 0.5 * $link_delay} {
      break
    }
    foreach load [$out_net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        $load disconnect
        $load connect $in_net
      }
    }
    odb::dbInst_destroy $link
    odb::dbNet_destroy $out_net
    incr removed
    estimate_parasitics -placement
    set plain_mean [mean_arrival $plain]
  }
  puts [format "tree_balance: %d links taken out, plain registers now %.1f ps" $removed $plain_mean]
}
