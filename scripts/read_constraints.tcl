# Reads an SDC on a level's synthesized database, as the flow does, for check_flow_logs.sh.
# openroad -exit scripts/read_constraints.tcl, with LEVEL and SDC set.
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  if {![string match *SRAM* $library]} {
    read_liberty $library
  }
}
foreach macro {fakeram7_256x34 fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db build/$level/results/asap7/$level/base/1_synth.odb
read_sdc $::env(SDC)
check_setup -unconstrained_endpoints
