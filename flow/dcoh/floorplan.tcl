# Top floorplan: the slices in one column, the host channel unit beside slices 0 and 1
source $::env(FLOW_ROOT)/lib/macros.tcl
source $::env(FLOW_ROOT)/lib/pins.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# partitions
# Every origin is a multiple of 0.576 um in x and 5.52 um in y, so the partitions' pins sit on
# the top's M3 to M7 tracks and their M6 straps under the top's M8 straps. Slices are 110.4 um
# apart, which leaves 10.56 um channels.
set slice_x 72.0
set slice_pitch 110.4
set slice_top 331.2
set index 0
foreach slice [macros_of coherence_slice] {
  place_macro_at $slice $slice_x [expr {$slice_top - $index * $slice_pitch}] R0
  incr index
}
place_macro_at [lindex [macros_of host_channel] 0] 5.184 220.8 R0

# fabric tracks
# One M7 track in three belongs to the chip's fabric buses over the whole outline.
set layer [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $layer]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set index 0
foreach x [$grid getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  }
  incr index
}

# pins
# Link pins face the host channel unit, accelerator pins the middle of the east strip, and the
# clock enters at the middle of the slice column.
set clock_x [expr {$slice_x + 205.056 / 2}]
place_pin_group west [expr {220.8 + 0.5}] [expr {220.8 + 209.7}] {M4 M6} {lnk_rx_* lnk_tx_*}
place_pin_group east 152.0 292.0 {M4 M6} {
  acc_wdata_data* acc_wdata_* acc_rsp_data* acc_rsp_* acc_req_* acc_snp_* acc_snprsp_*
}
place_pin_group north [expr {$clock_x - 0.1}] [expr {$clock_x + 0.1}] {M5} {clk}
place_pin_group north 20.0 [expr {$clock_x - 2}] {M5} {axi_*}
place_pin_group north [expr {$clock_x + 2}] 300.0 {M5} {rst_n scan_*}

# placed partitions legal
check_macros 2.0
