# Global route of a level's placed database, its overflow and a picture of the congested places:
# make congestion-LEVEL, which writes build/LEVEL/congestion.rpt and runs/LEVEL_congestion.png.
# With REUSE_ROUTE set, only the picture is drawn again from the last report.
set level $::env(LEVEL)
set results build/$level/results/asap7/$level/base
foreach stage {3_6_place_repair_timing 3_place 3_3_place_gp} {
  if {[file exists $results/$stage.odb]} {
    break
  }
}
read_db $results/$stage.odb
source flow/$level/setup.tcl
set report build/$level/congestion.rpt

# The map is wanted even where the route overflows, so the router stops after ten passes of its
# overflow repair rather than its 50, which take one to three minutes each on the top.
if {![info exists ::env(REUSE_ROUTE)]} {
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $report -verbose
}

# Each overflowing gcell of the report is drawn as a marker over the partitions and cells.
set ::picture [file normalize runs/${level}_congestion.png]
set ::resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 600.0}]
set ::report $report
gui::show {
  gui::load_drc $::report
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -resolution $::resolution $::picture
} false
