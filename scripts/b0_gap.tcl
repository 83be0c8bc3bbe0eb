# The B0 gap of a routed level: the endpoints, and the distinct cells on their paths, that would fail at
# 1.0204 ns, from its final database and parasitics at the slow corner in functional mode.
# openroad -exit scripts/b0_gap.tcl, with LEVEL set. Exits 1 when a file is missing.
set level $::env(LEVEL)
set results build/$level/results/asap7/$level/base
foreach file [list $results/6_final.odb $results/6_final.spef] {
  if {![file exists $file]} {
    puts "FAIL b0 gap: $file is missing"
    exit 1
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  read_liberty $library
}
foreach macro {fakeram7_256x34 fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view [glob -nocomplain build/coherence_slice/views/coherence_slice_slow.lib build/host_channel/views/host_channel_slow.lib] {
  if {$level eq "dcoh"} {
    read_liberty $view
  }
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

source flow/lib/report.tcl
set failing [find_timing_paths -path_delay max -slack_max $::b0_margin \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set cells {}
set a0_failing 0
foreach path_end $failing {
  if {[sta::time_sta_ui [$path_end slack]] < 0} {
    incr a0_failing
  }
  foreach cell [path_cells $path_end] {
    dict set cells $cell 1
  }
}
lassign [vt_mix] total counts
set limit [expr {int(0.04 * $total)}]
puts [format "b0 gap %s: %d endpoints under %.1f ps (%d failing at A0), %d distinct cells on their paths, against %d cells (4%% of %d)" \
  $level [llength $failing] $::b0_margin $a0_failing [dict size $cells] $limit $total]
foreach path_end [lrange $failing 0 19] {
  puts [format "%8.1f  %s  ->  %s" [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
