# Nets that carry an instance's name, as the scan enable tree's do, make the written netlist
# unreadable to Verilog tools.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "renamed $renamed nets that carried an instance's name"

# Port budgets follow the built tree, so the SDC is read again before timing repair
source $::env(LEVEL_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# output ports that no buffer drives
# The chains' last flops drive the scan_out ports, which the stitching joined after the flow's
# buffer_ports. Each such port gets a buffer beside its pin, which also meets the output hold
# budget that a bare flop missed by about 30 ps at the top.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  if {[regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
    -buffer_name port_out_buffer_$port_buffers -net_name port_out_net_$port_buffers
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "post_cts: no buffer drives [$bterm getName] after insert_buffer"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "post_cts: $port_buffers output ports buffered"

# delay links of the tree, each chain of them made of BUFx4 with its delay kept
# (flow/lib/delay_links.tcl)
source $::env(FLOW_ROOT)/lib/delay_links.tcl
downsize_delay_links BUFx4_ASAP7_75t_L

# early port registers
# Port registers must be clocked within 53.2 ps of the mean arrival (the architecture's port
# budgets count from it). The tree balances gated branches coarsely, and the unit's routed run had
# 22 port registers up to 59.5 ps early, all behind data port gate clones. Port registers are those
# that an input reaches, or an output is reached from, through logic (clock, reset and scan ports
# aside). Those more than PORT_EARLY_PS early at the slow corner get a BUFx4 of their own on their
# leaf net, about 15 to 20 ps there, and nothing is done to a late one.
set port_early_ps [expr {[info exists ::env(PORT_EARLY_PS)] ? $::env(PORT_EARLY_PS) : 38.0}]
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|axi_clk|rst_n|port_rst_n|.*_rst_n(\[[0-9]+\])?|scan_.*)$} $name]} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
set registers {}
# by their database names, which carry no escapes
foreach inst [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $inst] getName] 1
}
set port_registers {}
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs timing] {
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $registers $inst]} {
      dict set port_registers $inst 1
    }
  }
}
# OpenSTA's get_fanin crashes on some of these outputs, so outputs are traced back through the
# database, cell by cell, as far as the registers that launch them.
set visited {}
set front {}
foreach port $data_outputs {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net ne "NULL"} {
    lappend front $net
  }
}
while {[llength $front]} {
  set next {}
  foreach net $front {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    if {[dict exists $registers $name]} {
      dict set port_registers $name 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [set in_net [$iterm getNet]] ne "NULL"} {
        lappend next $in_net
      }
    }
  }
  set front $next
}
set delayed 0
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] clock_name pins means
  if {![dict exists $means slow]} continue
  set mean [dict get $means slow]
  set early {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $port_registers $inst]} continue
    if {([dict get $corners slow] - $mean) * 1e12 < -$port_early_ps} {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend early $net [get_full_name $pin]
    }
  }
  dict for {net load_pins} $early {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $load_pins] \
      -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_net_$delayed
    incr delayed
  }
  puts [format "post_cts: %s: %d port registers, mean arrival %.1f ps at the slow corner; %d leaf nets delayed" \
    $clock_name [dict size $port_registers] [expr {$mean * 1e12}] [dict size $early]]
}
detailed_placement

# Slew and capacitance again, since the tree step's gate clones joined enable and scan enable nets
# that placement had repaired. The functional SDC holds scan_en at 0, and the resizer leaves a
# held net alone, so the hold is lifted for this repair.
set held [get_ports -quiet scan_en]
if {[llength $held]} {
  unset_case_analysis $held
}
repair_design
if {[llength $held]} {
  set_case_analysis 0 $held
}

# A path that no move improves would keep setup repair here for an hour, so its passes are bounded.
# Hold repair counts a pass for each endpoint that it visits, so the same bound stopped it after one
# sweep over the slice's 2,350 failing endpoints, with -8.4 ns of hold TNS left. It runs on its own
# until a sweep makes no progress, and needs more buffers than the stock 20% of the cells allow.
repair_timing_helper -setup -max_passes 300
repair_timing_helper -hold -max_passes 100000 -max_buffer_percent 30
detailed_placement

source $::env(FLOW_ROOT)/lib/report.tcl
report_placed_timing cts
