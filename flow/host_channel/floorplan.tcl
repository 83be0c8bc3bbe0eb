# Host channel unit floorplan: outgoing queues in two macro columns beside the link transmit pins
source $::env(FLOW_ROOT)/lib/macros.tcl
source $::env(FLOW_ROOT)/lib/pins.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($scale)}]
set core_right [expr {[$core xMax] / double($scale)}]
set core_bottom [expr {[$core yMin] / double($scale)}]
set centre [expr {($core_left + $core_right) / 2}]

# outgoing queues
# Writeback lines and headers come in from the east and south groups, and leave through the packer
# and the transmit register to the lower half of the west edge. The two columns stand in that half
# with their pin edges facing a 20 um channel, which holds the queues' read and write logic and
# the packer. The west strip keeps 15 um of rows for the link registers, since rows under 14 um get
# no tap cell. The south strip holds the south-pair group's writeback queue and the wires of its
# 1,199 pins. Line bits rise with the macro index, as the transmit pins do, so macro 2k goes west
# and 2k+1 east at the k-th height. The header queues sit on top, the request queue's two halves
# side by side.
set halo 2.0
set west_strip 15.0
set channel 20.0
set south_strip 26.0
set data [macros_of fakeregfile_64x64]
lassign [macros_of fakeregfile_32x46] request_low request_high response
set data_width [macro_width [lindex $data 0]]
# Each column's pin edge stands 0.3 um past an M5 strap pair (pin_edge_clear_of_straps), so the
# channel is 20 um or a little over and the west strip 15 um or a little over. The first unit
# placement had pairs 1.6 and 1.9 um in front of the two pin edges.
set west_x [expr {[pin_edge_clear_of_straps [expr {$core_left + $west_strip + $halo + $data_width}] east] - $data_width}]
set east_x [pin_edge_clear_of_straps [expr {$west_x + $data_width + $channel}] west]
puts [format "data queue columns: pin edges at %.3f and %.3f um" [expr {$west_x + $data_width}] $east_x]
set west_y [expr {$core_bottom + $south_strip + $halo}]
set east_y $west_y
foreach {west east} $data {
  place_macro_at $west $west_x $west_y MY
  place_macro_at $east $east_x $east_y R0
  set west_y [expr {[[$west getBBox] yMax] / double($scale) + $halo}]
  set east_y [expr {[[$east getBBox] yMax] / double($scale) + $halo}]
}
# Header macros are narrower, so each is set flush with its column's pin edge.
foreach inst [list $request_low $response] {
  place_macro_at $inst [expr {$west_x + $data_width - [macro_width $inst]}] $west_y MY
  set west_y [expr {[[$inst getBBox] yMax] / double($scale) + $halo}]
}
place_macro_at $request_high $east_x $east_y R0

# pins
# Slice 1 faces the lower part of the east edge and slice 0 the part one slice pitch higher, and
# each group repeats its slice's host-side order over the same span. The link pins spread over the
# west edge beside them, transmit below and receive above.
lassign [host_side_span] low high
set pitch [slice_pitch]
#
# The link group starts above the south strip and the south group east of the west strip, so that
# the corner between them holds no pins. With both groups reaching the corner, the transmit wires
# and the south group's writeback data (first in host_side_patterns) met there, and the unit's
# global route ended with 313 overflow after 30 extra passes (0ff23ec); with fill data first in
# the south group instead, its writeback data met the east group's at the south-east corner (618).
place_pin_group west [expr {$core_bottom + $south_strip}] [expr {$pitch + $high}] {M4 M6} {lnk_tx_* lnk_rx_*}
place_pin_group east $low $high {M4 M6} [host_side_patterns s1_]
place_pin_group east [expr {$pitch + $low}] [expr {$pitch + $high}] {M4 M6} [host_side_patterns s0_]
place_pin_group south [expr {$core_left + $west_strip}] $core_right {M3 M5} [host_side_patterns sp_]
place_pin_group north [expr {$centre - 0.1}] [expr {$centre + 0.1}] {M5} {clk}
place_pin_group north $core_left [expr {$centre - 1}] {M5} {filter_busy ev_* scan_in* scan_mode rst_n port_rst_n}
place_pin_group north [expr {$centre + 1}] $core_right {M5} {scan_en scan_out*}

# placed macros legal
check_macros $halo
