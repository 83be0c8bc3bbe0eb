Fourth pass: routed partitions, nets across the slice column
============================================================

These runs start from the partitions' clock-tree databases of :doc:`third_pass` (commit 513918a
placements) and the top placed on interim partition views. They were made with ``make`` (slice 6
threads, unit 8) over commits 66374e7 and later. Times are at SS, hold at FF.

The unit's global route at 10%
------------------------------

With 25% of each layer held back, the unit's new placement had routed with 337 overflow after 46
minutes, and setup at global-route parasitics read -386.5 ps. ``flow/host_channel/route.tcl`` now
holds back 10%, as the slice's does, repairs only setup there and writes the raw route with its
worst paths ahead of repair. The route ended with no overflow after 4 minutes 18 seconds; the raw
route read setup WNS -106.6 ps, TNS -1,497 ps (clock gate enables in the response and data pools,
launched behind the flit gate's clones), repair for slew added 37 buffers and setup repair ended at
+1.0 ps (the flow's FLW-0009), the whole step in 20 minutes.

Nets across the slice column
----------------------------

The top's global route with interim views left 13,686 overflow after ten passes. Reading the
placed database's nets at the slices' north pins showed why: every scan chain, the scan mode and
enable, the per-slice reset stages and the clock run from one row of the slice column (the north
strip or a channel between two slices) to another, and each of their straight routes crosses a
slice, where M1 to M6 are blocked. Placement's repeaters on those nets stand in the channels,
straight above one another. The router left them on M3 over the slices.

A buffer in the west channel at each row of such a net takes the crossing there. With one such
buffer for each north pin of slices 1 to 3 (39 pins) the overflow after ten passes fell to 3,219,
of which the clock crossed 613 gcells over the slices and nine repeater and reset nets the rest.
``flow/dcoh/column_feeds.tcl`` does it for every net with cells in two or more rows, after the
chains are stitched: applied to the same placed database it split 52 nets with 108 buffers, and ten
passes left 1,361 overflow, the clock and the east strip's merge. The clock is rebuilt by the tree.

In the flow (``make place-dcoh`` with interim views, then ``make congestion-dcoh``):

.. list-table::
   :header-rows: 1

   * - split
     - nets, buffers
     - placed WNS after repair (ps)
     - overflow after ten passes
     - left over the slices
   * - none (third pass)
     - none
     - not read here
     - 13,686
     - the chains, their repeaters, reset stages, clock
   * - nets with cells in two rows, after the chains
     - 37, 78
     - +41.8
     - 2,411
     - the clock (408 gcells with no track) and six nets of repeaters that the resizer put
       after the split, straight above one another in two rows
   * - also nets with cells in one row and other pins beside the column outside its height
     - 194, 243
     - -196.9
     - 1,815
     - the clock and two repeater nets

The second rule puts every event from the slices through two or three side-channel buffers on its
way to the north strip (slice 3's snoop hit event: -196.9 ps, with 383.6 and 310.7 ps on two single
wires) and still leaves the resizer's repeaters across. A third variant kept the first rule, counted
a cell that global placement had left over a slice in the nearer row, and split again after the
resizer's repair: it split 44 and then 15 nets, and placed timing after the resizer read -662.2 ps
on the same event path, which now ran from slice 3's east pin through the west channel to the
event gate, placed in the channel between slices 0 and 1, and back. It was stopped there. The flow
keeps the first rule alone. Its map, drawn by ``make congestion-dcoh`` on commit 742cf60 with the
same figures as on 2437dba, is ``runs/dcoh_congestion_feeds.png``: the lines over slices 0 to 2 are
the clock and the repeater nets, the patch east of slice 1 is the merge.

Closing the channels between slices to cells altogether (hard placement blockages, the west channel
left soft) was tried on 742cf60 to keep the event gate and the repeaters out of the rows: the split
was the same (37 nets, 78 buffers) and placed timing after the resizer +41.3 ps, but legalization
stopped (DPL-0036) on 11 cells that global placement and the resizer had left over the column, more
than the legalizer's reach of 500 sites and 100 rows from a free row: the reset stages of slices 2
and 3, two scan enable buffers and five repeaters. The channels stay soft; cells over the column
need a place of their own before legalization (and the clock tree's buffers will meet the same). What is left over the slices is the clock and the nets of repeaters
that the resizer puts after the split, which stand in the channel rows because global placement
puts gates such as the event gate there; keeping the top's logic out of the column's rows is open.

The same route with the 2,142 fabric obstructions on M7 taken off read 36,966 M7 overflow in its
first pass against 24,373 with them. Why the router keeps these nets on M3 over the slices rather
than on M7 was not found; the top's clock tree has to keep out of the column's height as well.

The slice's first detailed route
--------------------------------

The slice's detailed route from its saved global route (commit f5d694c settings, 6 threads) was
stopped in its twelfth pass, after 4 hours 2 minutes, because it was no longer converging in useful
time: each pass took 19 to 20 minutes at little more than one thread's load and took off about 15%
of what was left.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - violations
     - 34,113
     - 11,129
     - 9,475
     - 2,792
     - 1,805
     - 1,432
     - 1,278
     - 1,170
     - 972
     - 917
     - 623
     - 536

Memory rose to 21.6 GB in the first pass. The 623 violations of pass 10 lay between x = 65.4 and
66.7 um and y = 53.5 and 60.6 um (quartiles), mostly shorts and end-of-line keep-outs on M2 to M4,
with the supply nets among the most named: on the pair of M5 straps at x = 65.58 and 65.77 um, whose
via stacks reach the rails in every row, 2.3 um in front of the high half of the line buffer
(``u_data.u_ram_high``, pin edge at 63.25 um, top at 47.4 um). The global route had left 18 of its
last 37 overflow at that corner. The placement has little logic in front of the pin edge and a
dense one above the macro, so the wires of its 523 pins leave the edge and turn north and west
there. The line buffer halves now stand with their pin edges 0.3 um clear of a strap pair on the
far side (66.204 and 162.432 um), which leaves a 4.7 um lane without via stacks along each pin edge,
and soft placement blockages cover a 10 um strip above each half out to 6 um past its pin edge
(``flow/coherence_slice/floorplan.tcl``).

The slice placed again (commit 0974b83, 4 threads to the global route): placed WNS +29.9 ps, 38,913
cells, 47.2%; after the tree +0.5 ps, hold met, 45,291 cells, 51.5%, 3,907 hold buffers, B0 gap 129
endpoints. The strip above the high half is now empty of cells (densities of 0.00 to 0.05 in 4 by 5
um windows, against 0.35 to 0.75 before). Its global route had no overflow after 9 minutes (84
before), and the flow's last estimate after repair read -27.2 ps (FLW-0009); setup is left to the
ECO stage from there. Its detailed route (6 threads) ended its first pass with 27,869 violations in
35 minutes (19.5 GB at its peak), then 7,873, 6,657, 1,534 and 1,075 (passes 1 to 4, the last two in
14 and 10 minutes), against 34,113, 11,129, 9,475, 2,792 and 1,805 on the earlier placement. Pass 5
left 811; the router's report after it placed 686 of its 906 markers between x = 60 and 70 um and
y = 60 and 70 um, just above the new blockage strip: the corner's crowding moved up with the logic
and did not go. The wires of the high half's pins still turn there to the logic above the macro, so
the next placement has to bring that logic in front of the pin edge or give the turn more room. The
route was still running when this record was written; a stop ends it, and it starts again from the
saved global route.

The unit's detailed route on its 10% global route (commit 2804352, 8 threads) took 39 minutes for
its first pass (47,180 violations, 27.4 GB at its peak) and 48 for its second (15,555, 29.7 GB). It
was stopped in its third so that the slice's could run: the machine's 47 GB do not hold both. The
unit's data queue has the same shape as the slice's line buffer: its fakeregfiles face each other
across a 20 um gap with M5 strap pairs 1.6 and 1.9 um in front of their pin edges. Where its
violations lay was not read (the router writes its report every fifth pass).

Hold buffers after the tree
---------------------------

The slice's tree was read again on its placed database with placement parasitics (FF). The clock
gates' clock pins arrive between 133.5 and 204.8 ps, and each gate's own subtree adds 51.9 to 118.2
ps (most gates 50 to 60 ps), so the spread of the gated flops comes from the macro tree that the
builder makes for the gates, four to a cluster up to 93.6 um across. Two trees were tried on the
slice from the same placement, each followed by the flow's own repair:

.. list-table::
   :header-rows: 1

   * - tree
     - hold buffers
     - setup WNS after repair (ps)
   * - stock (513918a)
     - 2,588
     - +2.3
   * - macro clusters of at most 10 gates and 20 um
     - 5,788
     - not read
   * - stock, then each leaf net more than 20 ps (SS) before the 90th percentile of leaf means
       delayed by buffers at its driver's input (1,288 buffers in three rounds)
     - 4,746
     - +0.1

Both were worse and neither is in the flow. A census of the endpoints below the 5 ps hold margin
before repair explains why the skew is not the main cost: of 2,344 such endpoints, 919 are data
inputs and 852 scan inputs, but their slacks add up to only -68.5 and -53.7 ps, so most of them lie
between 0 and the margin. Of the other 573, the largest sums are on the SRAMs' write data inputs
(-26.7 to -38.1 ps for each bit, over 6 or 7 macros). Most hold buffers therefore buy the 5 ps margin, which the flat timing of a
partition inside the top needs (hold inside a block reads worse by a few picoseconds there).
