# Netlist, cell stubs and traced scan chains of one placed or routed level, for scripts/scan_shift.sh

read_db $::env(ODB)
set block [ord::get_db_block]
set out $::env(OUT)

# A spoilt database for the script's own cases
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  source $::env(DAMAGE)
}

# A net that shares its name with an instance makes the netlist illegal Verilog. The scan enable
# buffers of the stitching come out that way, so such nets are renamed here and counted.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
if {$renamed} {
  puts "note: $renamed nets renamed that shared an instance's name"
}

# A net that carries a port's name without being on that port is written as that port, so the
# netlist joins the two. That is a miss. The net is renamed so that the chains can still be judged.
set aliases {}
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    lappend aliases [$net getName]
    $net rename "[$net getName]_inside"
  }
}

write_verilog $out/netlist.v

# Stubs
# Cells that the Liberty models lack get a stub: the clock gate a model of its own, macros empty
# modules with their ports, and physical cells an empty module. No chain passes through a macro.
set models {}
set model_file [open $::env(MODELS)]
foreach {-> name} [regexp -all -inline -line {^module (\S+)\(} [read $model_file]] {
  dict set models $name 1
}
close $model_file

set partitions [split [string trim [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]]]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

set stubs [open $out/stubs.v w]
dict for {name master} $masters {
  if {[dict exists $models $name] || $name in $partitions} {
    continue
  }
  if {[string match ICG* $name]} {
    puts $stubs "module $name (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"
    continue
  }
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $pin -> pin index
    if {![dict exists $widths $pin] || [dict get $widths $pin] < $index + 1} {
      dict set widths $pin [expr {$index + 1}]
    }
    dict set directions $pin [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  }
  set declarations {}
  dict for {pin width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $pin] $range$pin"
  }
  puts $stubs "module $name (\n[join $declarations ",\n"]\n);\nendmodule\n"
}
close $stubs

# Chain trace
# A partition's chains, traced in its own run: master, scan input, scan output, flops, inversions.
set crossings {}
if {[info exists ::env(PARTITION_CHAINS)]} {
  foreach path $::env(PARTITION_CHAINS) {
    set table [open $path]
    foreach line [split [read $table] \n] {
      if {[lindex $line 0] eq "crossing"} {
        lassign $line -> master input output flops inversions
        dict set crossings $master $input [list $output $flops $inversions]
      }
    }
    close $table
  }
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Where a net leads along a chain: the scan inputs, partition scan inputs and scan output ports
# that it reaches through buffers and inverters, each with the inversions on the way.
proc chain_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inversions
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[dict exists $::crossings $master $pin]} {
        lappend found [list block $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inversions + ($kind eq "INV")}]]
        }
      }
    }
  }
  return $found
}

# The trace of one chain from its scan input: {INDEX ok OUTPUT FLOPS INVERSIONS}, or
# {INDEX broken REASON} where it opens, branches or loops.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set inversions 0
  set last "scan_in\[$index\]"
  while {1} {
    if {$net eq "NULL"} {
      return [list $index broken "no net after $last"]
    }
    set next [chain_successors $net]
    if {[llength $next] == 0} {
      return [list $index broken "open after $last, $flops flops in"]
    }
    if {[llength $next] > 1} {
      return [list $index broken "[llength $next] branches after $last"]
    }
    lassign [lindex $next 0] kind object path_inversions
    incr inversions $path_inversions
    switch $kind {
      port {
        regexp {\[([0-9]+)\]} [$object getName] -> output
        return [list $index ok $output $flops $inversions]
      }
      flop {
        if {[dict exists $::on_chain [$object getId]]} {
          return [list $index broken "loop at [$object getName]"]
        }
        dict set ::on_chain [$object getId] 1
        incr flops
        incr inversions
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set crossing [dict get $::crossings [[$inst getMaster] getName] [[$object getMTerm] getName]]
        lassign $crossing pin count inverted
        incr flops $count
        incr inversions $inverted
        set last "[$inst getName]/$pin"
        set net [[$inst findITerm $pin] getNet]
      }
    }
  }
}

set on_chain {}
set table [open $out/chains.txt w]
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set result [trace_chain $index]
  if {[lindex $result 1] eq "ok"} {
    lassign $result chain -> output flops inversions
    puts $table "chain $chain ok $output $flops $inversions"
    puts $table "crossing [$block getName] scan_in\[$chain\] scan_out\[$output\] $flops $inversions"
  } else {
    puts $table "chain $index broken [lindex $result 2]"
  }
  incr index
}

# Every scan flop must sit on a chain, and every other flop is a miss of its own.
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $aliases]} {
  puts $table "aliases [$block getName] [llength $aliases] [join [lrange $aliases 0 4]]"
}
set examples [join [lrange $plain_flops 0 4]]
puts $table "flops [$block getName] $scan_flops [dict size $on_chain] [llength $plain_flops] $examples"
close $table
