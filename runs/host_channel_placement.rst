Host channel unit placement at its real size
============================================

The unit synthesizes to 44,783 cells, 13,207 flops and 155 clock gates, with 6,852 um2 of cell
area (``make synth-host_channel``, RTL of commit b497a36). Its die is now 81.792 x 232.704 um,
sized by the outline rule of :doc:`floorplan_outline`: two slices and a channel tall, and as wide
as 1.15 times the cell area plus the 2,179 um2 of register files need at 54%. It was placed with
``make place-host_channel`` on four threads, after the grid fix of :doc:`host_channel_grid`.

Floorplan
---------

Writeback lines and device-to-host headers come in from the slice groups on the east and south
edges, pass through the outgoing queues and the packer, and leave through the transmit register on
the west edge. The eleven register files therefore stand in two columns in the lower half of the
unit, which faces the transmit pins, with their pin edges facing a 20 um channel that holds the
queues' read and write logic and the packer. Data macro 2k goes in the west column and 2k+1 in
the east column at the k-th height, so line bits rise with the macro index as the transmit pins
do. The request queue's two halves sit side by side on top of the columns, and the response queue
above the west one. The west strip keeps 15 um of rows for the link registers.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - span (um)
   * - ``lnk_tx_*`` then ``lnk_rx_*``, 1,091
     - west
     - 0.5 to 232.2, transmit in the lower half
   * - ``s1_*``, 1,189
     - east
     - 0.5 to 110.86, the height of slice 1 at the top
   * - ``s0_*``, 1,189
     - east
     - 121.84 to 232.2, one slice pitch (121.344) higher
   * - ``sp_*``, 1,199
     - south
     - whole edge, M3 and M5
   * - clock, reset, scan, events
     - north
     - clock at the middle

The top places the unit at slice 1's height, so each group lines up with its slice's host-side
pins, which the slice places over the same span in the same order.

Placement
---------

.. code-block:: text

   placed timing after global_place: wns -58.9 ps, tns -288.5 ps, 210 endpoints short of B0
   placed timing after resize: wns -20.2 ps, tns -214.9 ps, 179 endpoints short of B0
   placed timing after repair: wns 1.1 ps, tns 0.0 ps, 137 endpoints short of B0

After global placement the worst endpoint was ``scan_out[0]``, 58.9 ps short, from the last flop of
chain 0 in the south-west to its pin on the north edge. The resizer buffered that wire. The
synchronous reset from ``rst_n`` (600 ps budget) to about 3,000 flops and clock-gate enables then
held the worst endpoints, and ``repair_timing`` closed them with one level of sizing.

After repair every register-to-register path has at least 69 ps. The longest are logic depth in
the RTL, not wire:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - modules
   * - 69.2
     - ``u_s0_dreq.count_q[1]``
     - ``u_tx.out_flit_q[156]``
     - ``hc_group_queue`` to ``hc_merge``, ``hc_packer`` and ``hc_tx``: the request slot pick into the
       transmit flit, 15 levels
   * - 71.6
     - ``u_rx.valid_q``
     - ``u_snoop_pool.u_pool.g_entry[3].order[0]``
     - ``hc_rx`` to ``hc_pool``: a received snoop's age order, 14 levels
   * - 86.0
     - ``u_s0_drsp.count_q[1]``
     - ``u_data_queue.line_q[3]``
     - ``hc_group_queue`` to ``hc_merge`` and ``hc_data_queue``: a writeback line's queue slot, 15
       levels

The B0 gap is 137 endpoints and 330 distinct cells. Of the endpoints, 133 are the reset from
``rst_n`` (1.1 to 43 ps of slack), and 4 are bits of ``sp_hdata_data`` (40.1 to 43.2 ps), which the
data pool's one output register drives to all three groups. No register-to-register endpoint is
in the gap. The reset needs a register at the unit's port, as every other partition port has, and
the data pool an output register per group; both are RTL changes.

Congestion
----------

CONGESTION

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
     - B0 gap (endpoints, cells)
     - SLVT
   * - after global placement
     - -58.9
     - -288.5
     - 49,536
     - 56.4%
     - 210, 538
     - 10.4%
   * - after repair
     - +1.1
     - 0
     - 49,639
     - 56.6%
     - 137, 330
     - 10.4%

Placed timing is at the slow corner with ideal clocks and placement parasitics, and the register
files' views are typical only, so the figures are estimates.

Checks
------

``signoff run signoff/host_channel.toml --early`` on the placed database passed lock, placement
(taps), sdc, constrained and exceptions (SIGNOFF PARTIAL, as an early run always is). ``make
check-floorplan-host_channel`` passes the keep-outs, macro orientation, pin sides, layers and
chains, and misses two targets:

* Utilization is 56.6% against 54%. The scan swap, taps and the floorplan step's sizing already
  add 16.6% to the synthesized cell area before placement, and repair brings it to 22.6%, against
  the 15% of the outline rule. Routing at 54% would need about 27% more width (some 87 um) with the
  tree and hold buffers still to come, which widens the top's west column.
* The six chains that ``dcoh_pkg`` gives the unit hold 2,202 flops each against at most 1,500. The
  unit's 13,207 flops need nine.

The check's chain walk stopped at a buffer that the resizer had put on ``scan_in[0]`` and
``scan_in[1]``, and now steps through buffers up to the scan input as it does between flops.

Not run: clock tree, hold, detailed routing, the unit's timing at the fast corner.
