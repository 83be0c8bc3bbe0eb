# Delay links of the clock tree, made lighter with their delay kept
#
# The tree builder makes its delay chains of the root buffer (BUFx12f), one link beside the next,
# and the unit's static drop peaked at one of them (delaybuf_148_clk, 0.671% on VDD). A link that
# drives a single input needs no such drive, so it becomes a BUFx4, whose input is a third of the
# BUFx12f's. A BUFx4 link is slower, though: on the slice's seventeenth-pass tree the 65 links so
# resized put the plain registers' root chain (seven links) 73 ps later than the register tree's
# balance had left it, at placement parasitics, and the routed slice read the plain registers 74 ps
# after the gated ones (445 against 371 ps at the slow corner). So each chain of such links is timed
# at the pin that it drives before and after the resizing, and links are taken out of the chain
# from its head while it is more than half a link later than it was. Each link drives only the
# next one, so taking one out moves no other sink.

# a delay link: a tree delay buffer whose output drives one input and no port
proc delay_link_load {inst} {
  if {![string match delaybuf_* [$inst getName]]} {
    return "NULL"
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return "NULL"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return "NULL"
  }
  return [lindex $loads 0]
}

proc delay_link_arrival {name} {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "delay_links: no clock arrival at $name"
  }
  return $arrival
}

proc downsize_delay_links {cell} {
  set block [ord::get_db_block]
  set links [dict create]
  foreach inst [$block getInsts] {
    if {[delay_link_load $inst] ne "NULL"} {
      dict set links [$inst getName] 1
    }
  }
  # chains, each from its head: a link driven by another link continues that link's chain
  set chains {}
  foreach name [dict keys $links] {
    set inst [$block findInst $name]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $links [[$driver getInst] getName]]} continue
    set chain [list $name]
    while {1} {
      set load [delay_link_load $inst]
      set next [$load getInst]
      if {![dict exists $links [$next getName]]} break
      lappend chain [$next getName]
      set inst $next
    }
    set end [delay_link_load $inst]
    lappend chains [list $chain "[[$end getInst] getName]/[[$end getMTerm] getName]"]
  }
  set before {}
  foreach item $chains {
    lassign $item chain end
    lappend before [delay_link_arrival $end]
  }

  set resized 0
  foreach name [dict keys $links] {
    if {[[[$block findInst $name] getMaster] getName] ne $cell} {
      replace_cell [get_cells $name] $cell
      incr resized
    }
  }
  estimate_parasitics -placement

  set removed 0
  set worst 0.0
  foreach item $chains arrival $before {
    lassign $item chain end
    set excess [expr {[delay_link_arrival $end] - $arrival}]
    foreach name $chain {
      set link [$block findInst $name]
      set delay [expr {[delay_link_arrival $name/Y] - [delay_link_arrival $name/A]}]
      if {$excess < 0.5 * $delay} break
      set in_net [[$link findITerm A] getNet]
      set out_net [[$link findITerm Y] getNet]
      foreach load [$out_net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          $load disconnect
          $load connect $in_net
        }
      }
      odb::dbInst_destroy $link
      odb::dbNet_destroy $out_net
      set excess [expr {$excess - $delay}]
      incr removed
    }
  }
  estimate_parasitics -placement
  foreach item $chains arrival $before {
    lassign $item chain end
    set change [expr {[delay_link_arrival $end] - $arrival}]
    if {abs($change) > abs($worst)} {
      set worst $change
    }
  }
  puts [format "delay_links: %d links in %d chains, %d made %s, %d taken out; largest change at a chain's end %.1f ps" \
    [dict size $links] [llength $chains] $resized $cell $removed $worst]
}
