Host channel unit placement at its real size
============================================

The unit synthesizes to 44,783 cells, 13,207 flops and 155 clock gates, with 6,852 um2 of cell
area (``make synth-host_channel``, RTL of commit b497a36). Its die is now 81.792 x 232.704 um,
sized by the outline rule of :doc:`floorplan_outline`: two slices and a channel tall, and as wide
as 1.15 times the cell area plus the 2,179 um2 of register files need at 54%. It was placed with
``make place-host_channel`` on four threads, after the grid fix of :doc:`host_channel_grid`, twice:
first with the macro columns 10 um above the south edge, then 28 um above it.

Floorplan
---------

Writeback lines and device-to-host headers come in from the slice groups on the east and south
edges, pass through the outgoing queues and the packer, and leave through the transmit register on
the west edge. The eleven register files therefore stand in two columns in the lower half of the
unit, which faces the transmit pins, with their pin edges facing a 20 um channel that holds the
queues' read and write logic and the packer. Data macro 2k goes in the west column and 2k+1 in
the east column at the k-th height, so line bits rise with the macro index as the transmit pins
do. The request queue's two halves sit side by side on top of the columns, and the response queue
above the west one. The west strip keeps 15 um of rows for the link registers, and the south
strip holds the south-pair group's writeback queue.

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

The first run, with the columns 10 um above the south edge:

.. code-block:: text

   placed timing after global_place: wns -58.9 ps, tns -288.5 ps, 210 endpoints short of B0
   placed timing after resize: wns -20.2 ps, tns -214.9 ps, 179 endpoints short of B0
   placed timing after repair: wns 1.1 ps, tns 0.0 ps, 137 endpoints short of B0

After global placement the worst endpoint was ``scan_out[0]``, 58.9 ps short, from the last flop of
chain 0 in the transmit register to its pin on the north edge. The resizer buffered that wire
(103 buffers on 74 nets). The synchronous reset from ``rst_n`` (600 ps budget) to the reset flops
and clock-gate enables then held the worst endpoints, and ``repair_timing`` closed the last 19 with
three Vt swaps.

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

In the first run the B0 gap is 137 endpoints and 330 distinct cells. Of the endpoints, 133 are the reset from
``rst_n`` (1.1 to 43 ps of slack), and 4 are bits of ``sp_hdata_data`` (40.1 to 43.2 ps), which the
data pool's one output register drives to all three groups. No register-to-register endpoint is
in the gap. The reset needs a register at the unit's port, as every other partition port has, and
the data pool an output register per group; both are RTL changes.

The second run, with the columns 28 um above the south edge, reached +0.2 ps after repair (-74.5 ps
after global placement, again on the reset). Its B0 gap is 163 endpoints (157 on the reset, 6 bits
of ``sp_hdata_data`` from 29.6 ps) and 392 cells, and its worst register-to-register endpoint has
49.9 ps (``u_s0_drsp.count_q[1]`` to ``raddr_in[4]`` of data macro 7), since the columns now stand
further from the south group.

The unit was then placed once more with the second floorplan on the RTL of commit b5d7718, whose
pools and merges were reworked for timing: 53,907 cells, 13,659 flops and 7,820 um2 at synthesis.
After repair it has +8.7 ps (worst ``sp_hdata_data[246]``), a B0 gap of 111 endpoints and 416
cells, 7.5% SLVT and 62.1% utilization. Its worst register-to-register endpoints (62 ps) run from
the receive register into the snoop and response pools (``u_rx.kind_q[0]`` to
``u_response_pool.u_pool.head_of_q[24]``, ``u_rx.line[130]`` to the snoop pool's entries). At
7,820 um2 the outline rule asks for a core about 89 um wide.

Congestion
----------

``make congestion-host_channel`` routes the placed database globally with ten passes of overflow
repair. The first run left 6,461 overflowed edges, 3,812 of them on M4, with M3 at 82% of its
resource. Summed in 10 x 20 um bins, the overflow lay in two places: under the columns along the
south edge (x 10 to 30 um and 40 to 60 um, y 0 to 60 um), where the 1,199 south-pair pins and the
south-pair writeback queue had only 8 um of rows below the macros, and along the east column's
back (x 40 to 60 um), where the slice groups' writeback lines cross the column to the queues'
write logic in the channel and the data pool's lines cross it to the groups.

The second run raised the columns so that the south strip is 26 um of rows. Its overflow under the
columns fell from about 2,900 to 600, but it moved up along the east column, and the total fell
only to 6,076:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              582870        480564           82.45%             1 /  2 / 1443
   M4              443208        229274           51.73%             5 /  1 / 2345
   M5              452434        318525           70.40%             1 /  4 / 1287
   Total          2169170       1345269           62.02%            12 /  9 / 6076

The east column stands between the groups and the channel, and the merge of the three groups'
writeback heads into the queue is not registered, so up to three 512-bit buses meet in front of
it. The overflow is not mended. A column arrangement that leaves the east side open to the
channel, or a registered merge on the east side of the column, is the next step. The congestion
picture was not made, since the script's heat map name is not one that this OpenROAD knows
(GUI-0028).

Results
-------

.. list-table::
   :header-rows: 1

   * - run and stage
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
     - B0 gap (endpoints, cells)
     - SLVT
   * - 10 um south strip, after global placement
     - -58.9
     - -288.5
     - 49,536
     - 56.4%
     - 210, 538
     - 10.4%
   * - 10 um south strip, after repair
     - +1.1
     - 0
     - 49,639
     - 56.6%
     - 137, 330
     - 10.4%
   * - 26 um south strip, after global placement
     - -74.5
     - -1,135
     - not kept
     - not kept
     - 291, not kept
     - not kept
   * - 26 um south strip, after repair
     - +0.2
     - 0
     - 49,468
     - 56.5%
     - 163, 392
     - 10.4%

Placed timing is at the slow corner with ideal clocks and placement parasitics, and the register
files' views are typical only, so the figures are estimates.

Checks
------

``signoff run signoff/host_channel.toml --early`` on the first run's placed database passed lock,
placement (taps), sdc, constrained and exceptions (SIGNOFF PARTIAL, as an early run always is).
``make check-floorplan-host_channel`` passes the keep-outs, macro orientation, pin sides, layers
and chains, and misses two targets:

* Utilization is 56.6% against 54% (62.1% on the RTL of commit b5d7718). The scan swap, taps and
  the floorplan step's sizing already add 16.6% to the synthesized cell area before placement, and
  repair brings it to 22.6%, against the 15% of the outline rule. Allowing 27% for growth, with the
  tree and hold buffers still to come, routing at 54% needs a core about 87 um wide on the first
  run's RTL, which widens the top's west column.
* The six chains that ``dcoh_pkg`` gives the unit hold 2,202 flops each against at most 1,500
  (2,277 on the newer RTL). The unit's 13,207 flops need nine.

On the newer RTL's database the early run failed its constrained check, since that RTL adds the
input ``port_rst_n`` (the top's reset of the link port, synchronous like ``rst_n``), which the
constraints did not name. Both modes now give it the budget of ``rst_n``, and the early run on
that database then passes its five checks. The placement itself ran
before the change, so its paths from ``port_rst_n`` were neither timed nor repaired.

The check's chain walk stopped at a buffer that the resizer had put on ``scan_in[0]`` and
``scan_in[1]``, and now steps through buffers up to the scan input as it does between flops.

Not run: clock tree, hold, detailed routing, the unit's timing at the fast corner.
