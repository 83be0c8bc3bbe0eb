# Placed timing, the B0 gap and the cell mix, written to the level's reports folder

# A0 runs at 1063.8 ps and B0 at 1020.4 ps, so an endpoint of the main clock with less than
# 43.4 ps of slack at A0 fails at B0. AXI4-Lite paths get the same margin, which is half their real one.
set ::b0_margin 43.4

proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL"} {
      lappend cells [get_full_name $inst]
    }
  }
  return $cells
}

proc vt_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  return [list $total $counts]
}

proc report_placed_timing {stage} {
  estimate_parasitics -placement
  set file $::env(REPORTS_DIR)/placed_$stage.txt
  set out [open $file w]

  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  lassign [vt_mix] total counts
  puts $out "stage $stage"
  puts $out [format "wns_ps %.1f" $wns]
  puts $out [format "tns_ps %.1f" $tns]
  puts $out "cells $total"
  puts $out [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
  puts $out [format "lvt_pct %.1f" [expr {100.0 * [dict get $counts L] / max($total, 1)}]]
  puts $out [format "utilization_pct %.1f" [expr {100.0 * [rsz::utilization]}]]

  set failing [find_timing_paths -path_delay max -slack_max [expr {$::b0_margin}] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set a0_failing 0
  set cells {}
  foreach path_end $failing {
    if {[sta::time_sta_ui [$path_end slack]] < 0} {
      incr a0_failing
    }
    foreach cell [path_cells $path_end] {
      dict set cells $cell 1
    }
  }
  puts $out "a0_failing_endpoints $a0_failing"
  puts $out "b0_failing_endpoints [llength $failing]"
  puts $out "b0_failing_cells [dict size $cells]"

  puts $out "\nworst endpoints (slack ps, startpoint, endpoint)"
  foreach path_end [lrange $failing 0 39] {
    puts $out [format "%8.1f  %s  ->  %s" [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }

  puts $out "\nworst register-to-register endpoints (slack ps, startpoint, endpoint)"
  set internal [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $internal {
    puts $out [format "%8.1f  %s  ->  %s" [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
  close $out

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/placed_${stage}_paths.txt
  puts "placed timing after $stage: wns [format %.1f $wns] ps, tns [format %.1f $tns] ps, [llength $failing] endpoints short of B0"
}
