# Host channel unit floorplan: two macro columns back to back down the middle
source $::env(FLOW_ROOT)/lib/macros.tcl
source $::env(FLOW_ROOT)/lib/pins.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($scale)}]
set core_right [expr {[$core xMax] / double($scale)}]
set centre [expr {($core_left + $core_right) / 2}]

# outgoing queues
# The west column faces the flit packer and the link, the east column the slice groups. The
# columns leave rows of at least 14 um on either side, so every row keeps its tap cells.
set data [macros_of fakeregfile_64x64]
set headers [macros_of fakeregfile_32x46]
set west_column [concat [lrange $data 0 3] [lrange $headers 0 1]]
set east_column [concat [lrange $data 4 7] [lindex $headers 2]]
set gap 4.0
set y 30.0
foreach inst $west_column {
  place_macro_at $inst [expr {$centre - 1.0 - [macro_width $inst]}] $y R0
  set y [expr {$y + [macro_height $inst] + $gap}]
}
set y 30.0
foreach inst $east_column {
  place_macro_at $inst [expr {$centre + 1.0}] $y MY
  set y [expr {$y + [macro_height $inst] + $gap}]
}

# pins
# Slice 1 sits beside the lower half and slice 0 beside the upper half, 110.4 um higher, so each
# group repeats the slice's own host-side order at that offset.
lassign [host_side_span] low high
set offset 110.4
place_pin_group west $low [expr {$offset + $high}] {M4 M6} {lnk_rx_* lnk_tx_*}
place_pin_group east $low $high {M4 M6} [host_side_patterns s1_]
place_pin_group east [expr {$offset + $low}] [expr {$offset + $high}] {M4 M6} [host_side_patterns s0_]
place_pin_group south $core_left $core_right {M3 M5} [host_side_patterns sp_]
place_pin_group north [expr {$centre - 0.1}] [expr {$centre + 0.1}] {M5} {clk}
place_pin_group north $core_left [expr {$centre - 1}] {M5} {filter_busy ev_* scan_in* scan_mode rst_n}
place_pin_group north [expr {$centre + 1}] $core_right {M5} {scan_en scan_out*}

# placed macros legal
check_macros 2.0
