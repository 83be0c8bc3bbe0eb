# Placed timing of a level's last placed database, outside the flow: make timing-LEVEL
set level $::env(LEVEL)
set results build/$level/results/asap7/$level/base
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  if {![string match *SRAM* $library]} {
    read_liberty $library
  }
}
foreach macro {fakeram7_256x34 fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view [glob -nocomplain build/*/results/asap7/*/base/*_typ.lib] {
  if {$level eq "dcoh"} {
    read_liberty $view
  }
}
set database $results/3_6_place_repair_timing.odb
if {![file exists $database]} {
  set database $results/3_3_place_gp.odb
}
read_db $database
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set ::env(REPORTS_DIR) build/$level/reports/asap7/$level/base
source flow/lib/report.tcl
report_placed_timing [file rootname [file tail $database]]
