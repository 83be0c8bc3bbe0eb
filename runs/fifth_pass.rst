Fifth pass: the line buffer's writeback wires, the unit's pin corners
====================================================================

These runs start from the synthesized netlists of :doc:`third_pass` and were made with ``make``
(slice 6 threads, unit 8) over commits 0ff23ec and later. Times are at SS, hold at FF.

Where the slice's second route crowded
--------------------------------------

The slice's second detailed route (:doc:`fourth_pass`, 0974b83) left 686 of its 906 violations after
pass 5 at x 60 to 70, y 60 to 70 um, just above the soft blockage strip over the line buffer's high
half (macro at x 32.95 to 66.20, y 0.58 to 47.38; snoop-filter way 2 from y 74.35 up). Reading the
global-routed database's nets at the high half's 521 signal pins:

.. list-table::
   :header-rows: 1

   * - pins
     - other end
     - where
     - count
   * - ``rd_out``
     - writeback output registers (SDFHx1)
     - x 0 to 30, y 60 to 100, beside the ``ddata_data`` pins (y 51.2 to 101.0)
     - 253
   * - ``rd_out``
     - read gating (AND2x2)
     - between the halves (165) and above the macro (91)
     - 256
   * - ``wd_in``
     - write multiplexers and buffers (AO21x1, BUFx2)
     - between the halves (249) and above the macro (7)
     - 256

All 253 writeback wires left the pin edge at x 66.2, turned north round the macro's top corner
and ran west in the 27 um between the line buffer and the ways, through the corner where the
violations lay. The fill data pins (``hdata_data``) stood level with the high half (y 0.5 to 50.3)
and their wires already crossed over the macro on M5 and M6, which the macro leaves open (its LEF
obstructs M1 to M4 only).

``host_side_patterns`` now puts writeback data first on the host side, level with the high half, in
the slice and in the unit's groups alike (0ff23ec). Placed again, the high half's writeback
registers stand at x 0 to 30, y 20 to 50, west of the macro. Its read gating did not move: 195 of
the 256 AND2x2 stand above the macro at x 60 to 80, y 50 to 80, between the pin edge and the
registers they feed (AO21x1, then SDFHx1 at x 60 to 110, y 60 to 80).

.. list-table::
   :header-rows: 1

   * - slice, 0ff23ec
     - figure
   * - placed (after repair)
     - WNS +29.9 ps, TNS 0; 38,682 cells, 47.2%
   * - clock tree
     - WNS -0.0 ps, hold met; 45,800 cells, 51.7%, 2,788 hold buffers, SLVT 6.9%; B0 gap 219
       endpoints, 808 cells
   * - global route
     - no overflow after 12 extra passes; the flow's last estimate (FLW-0009) -0.6 ps

The unit's pin corners
----------------------

The unit's east groups follow the slice's host-side order, so the same change put each slice's
writeback data at the bottom of its east group. Each data queue column now also stands with its
pin edge 0.3 um past an M5 strap pair (``pin_edge_clear_of_straps``: 28.404 and 49.032 um; pairs had
stood 1.6 and 1.9 um in front of them), which leaves the channel at 20.6 um and the west strip at
17.5 um. Three floorplans were routed globally (8 threads), each from a new placement:

.. list-table::
   :header-rows: 1

   * - pins
     - overflow at the end
     - where
     - setup, raw route / after repair (ps)
     - commit
   * - writeback data first in every group, all groups to the corners
     - 313 after 30 extra passes
     - south-west corner (x 8 to 12, y 0 to 6): the south group's writeback data and the
       transmit wires
     - not read / -88.3
     - 0ff23ec
   * - fill data first in the south group only
     - 618 after 30 extra passes
     - south edge, x 70 to 110, y 0 to 10: the south group's writeback data and slice 1's, which
       now enters at the bottom of the east edge
     - -240.6 / -91.4
     - not committed
   * - writeback data first in every group; link group from the top of the south strip (26.5
       um), south group from the end of the west strip (15.5 um)
     - none after 3 extra passes
     - 
     - -112.8 / +0.1
     - 7d662d8

The writeback data of all three groups meets at the bottom of the unit, where the data pool
stands, so with slice 1's now entering there too the two south corners are the unit's tight spots;
the last floorplan keeps both corners free of pins. On 2804352 (fill data first, pin groups to the
corners, data queue columns 1.6 and 1.9 um behind strap pairs) the same route had no overflow
after its first pass, raw setup -106.6 ps.

The slice's third detailed route
--------------------------------

From the global route above (0ff23ec, 6 threads), ``make final-coherence_slice``:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0 to 4
     - 28,718; 8,394; 6,947; 1,429; 817
     - 35.6, 40.4, 26.6, 14.8, 8.5
   * - 5 to 9
     - 686; 561; 471; 336; 204
     - 7.3, 5.4, 6.6, 8.2, 7.7
   * - 10 to 14
     - 137; 82; 66; 53; 51
     - 7.7, 7.2, 18.2, 8.5, 5.1
   * - 15 to 19
     - 46; 45; 45; 36; 17
     - 2.8, 5.1, 19.7, 4.5, 1.0
   * - 20 to 27
     - 8; 8; 4; 4; 4; 4; 4; 0
     - 1.0, 0.2, 9.7, 1.2, 0.2, 6.2, 0.2, 5.9

The second route on 0974b83 had gone 27,869, 7,873, 6,657, 1,534, 1,075 and 811 over passes 0 to 5,
and the first on f5d694c stood at 536 after pass 11. The router's report after pass 5 placed 637 of
686 violations at x 60 to 75, y 55 to 70 um, and after pass 10 all 137 there, most within x 64 to
68, y 60 to 64 (EOL keep-out and shorts on M2 to M4). That is the column of the M5 strap pair at x
65.58 to 65.89 um, the pair that stands over the macro's edge 0.3 um behind its pins: above the
macro its via stacks reach the rails in every row, and the wires from the pin edge to the read
gating above the macro cross that column just north of the blockage strip. Moving the writeback
pins took 253 wires out of that corner but left the gating, so the crowding stayed where it was.
From pass 12 on the passes ran at about one thread's load on that spot. The route ended with no
violations after pass 27: 4 hours 26 minutes in the router, 4 hours 35 minutes for the step with
its antenna check (no net or pin violations), 21.9 GB at its peak, 689,229 um of wire and 629,035
vias, 13,417 um2 of cells at 52% utilization (the router's own report).

Read gating in front of the pin edge
------------------------------------

The read gating (AND2x2, then AO21x1) feeds the accelerator read response registers
(``u_data.arsp_data``), which placement puts between the pin edge and the ``arsp_data`` pins (east
edge, y 51 to 101 um with write data ``awdata_data`` first). A trial with the east group's read
data first (``arsp_data`` level with the line buffer, write data above it), built in a separate
work area from the same netlist and not committed, placed 222 of the 256 gates in front of the pin
edge (x 66 to 80, y 20 to 47 um) and 26 above the macro, against 61 and 195 on 0ff23ec. Its tree
ended at setup WNS -7.6 ps, TNS -8.1 ps (45,495 cells, 51.6%, B0 gap 153 endpoints, 562 cells) and
its global route had no overflow after 16 extra passes, the flow's last estimate +0.2 ps. Its
detailed route was started beside the committed one (6 threads; both together used 35 GB).

The ECO stage on the routed slice
---------------------------------

``scripts/route_eco.tcl`` ran for the first time on a routed database. Extracted (SS for setup, FF
for hold), the routed slice read before any repair:

.. list-table::
   :header-rows: 1

   * - check
     - WNS (ps)
     - TNS (ps)
     - worst endpoints
   * - setup
     - -108.8
     - -6,433.4 (270 endpoints)
     - ``s1_entry[3]`` D (-108.8), the writeback job gates' enables (-86.1, -84.5, -81.2), the
       line buffer's ``addr_in[4]`` (-82.4)
   * - hold
     - -61.0
     - -4,081.9 (700 endpoints)
     - scan inputs of the coherence table's line registers (-61.0, -54.7, -48.8)

Setup repair stopped after eleven sweeps (-51.6 ps by then) with RSZ-0074: "Failed to build tree
from global routes" for a 36-pin net of a placement buffer, a route to 1 of its pins. It stopped the
same way after a full global route in the step and with buffering left out (``-skip_buffering``).
With that stop caught, hold repair ran (80 buffers, WNS -9.9 ps, TNS -24.7 ps left) and timing then
crashed (signal 6, a vector index in the timing graph). With setup repair left out, hold repair
inserted the same 80 buffers and timing crashed the same way at the step's next call, the first
``find_timing_paths`` of its rounds of endpoint buffers. The stage now leaves setup to a later
repair and the rounds out; why the net's global route is incomplete and what the crash reads were
not found. Run that way, legalization moved 2,480 cells around the new buffers, which touched 4,153
nets and took the wires off 1,929 of them; the incremental global route ended with congestion
(GRT-0115) and the detailed route of those nets was running when this was written.

That ECO run was stopped in its detailed route: its first pass stood at 1,156,894 violations at 30%
of the die, since the legalizer had moved 2,480 cells under other nets' wires. Legalizing only the
new buffers is the next change to the stage.

GDS of the routed slice and its first sign-off checks
-----------------------------------------------------

To read the sign-off checks on a routed slice in this pass, the flow's finish and GDS steps
(``do-finish do-gds``, the flow's own Makefile with the level's settings) were run by hand on the
routed database ``5_route.odb``, without the ECO stage. That GDS is not what ``make final-LEVEL``
makes from these files, which runs the ECO stage first.

.. list-table::
   :header-rows: 1

   * - figure (the flow's finish report and the sign-off run)
     - value
   * - die, core
     - 224.64 x 116.928 um (26,267 um2); core 25,895 um2
   * - macros
     - 10, 6,112.7 um2 (two fakeram7_64x256, eight fakeram7_256x34)
   * - standard cells
     - 45,967 without taps and fill (4,349 taps, 71,382 fill cells); 7,304.0 um2 with taps;
       the sign-off run's cell area 7,177.2 um2
   * - utilization
     - 51.8% of the core, macros included (the router's 52%)
   * - wire
     - 689,229 um, 629,035 vias

``signoff run signoff/coherence_slice.toml --only layout,decks`` and ``--only timing``, each with its
own ``--out``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros, routing
     - pass (4, 7, 11 and 6 items)
   * - drc
     - pass (3 items); the deck ran on 56 of the die's 276 windows, and 28,709 markers lie in 13 rules
       that stock blocks break too, which the command does not judge
   * - lvs
     - pass (7 items); ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
       pins and no device was extracted; the SRAMs are black boxes taken as their LEF pins
   * - antenna
     - not applicable: the kit has no antenna rules
   * - power, ir
     - error: the workload's bench did not build, since the slice's configuration lacked the host
       channel unit's register file models that the top's RTL needs; they were added and the two
       checks were being run again when this was written
   * - parasitics, corners
     - pass (3 and 11 items)
   * - slack
     - fail, 28 of 36 items: setup -108.8 ps at SS (265 of 17,995 endpoints, -6.362 ns), outputs
       -36.9 ps (4 of 1,181), hold -46.4 ps at SS, -56.0 ps at TT and -61.0 ps at FF (409 endpoints,
       -4.284 ns) in both modes, all on the scan inputs of the table's line registers at worst;
       paths through the SRAMs are estimates (typical-only timing views)
   * - electrical
     - fail, 3 of 13 items: 861 pins over the 320 ps slew limit at SS, worst 4.485 ns at the clock
       gates' scan enable pins; ``scan_en`` carries 394 fF at its port (at most 184.3 fF), and
       ``scan_en`` and ``scan_in[2]`` reach logic with no buffer: the scan enable has no buffer tree
       to the clock gates yet
   * - clocks
     - fail, 5 of 10 items: 86 of 2,396 port registers' clock arrivals more than 53.2 ps from their
       mean at SS (worst ``init_busy``, 70.9 ps); clock slew 154.1 ps at TT on 169 of 8,397 register
       clock pins (at most 60 ps)
   * - exceptions, constrained, sdc
     - pass (3, 19 and 20 items)
