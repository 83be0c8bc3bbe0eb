First placement of the top
==========================

The top was floorplanned at the outline of :doc:`floorplan_outline` and placed with
``make place-dcoh`` (four threads) on commit b497a36 with the working tree's RTL at the time. The
slices come in as blocks by the views of their placed run (:doc:`slice_resized_placement`). The
host channel unit had no floorplan at its new size yet, so its views are interim ones, written by
``make interim-views-host_channel`` from a floorplan of the unit at 81.792 x 232.704 um made in the
top's own build folder. That floorplan's grid failed (the unit's open grid fault), so the interim
LEF has no supply pins, and its Liberty has no wire delays. Every figure through the host channel
unit is therefore an estimate.

Floorplan and grid
------------------

The slices stand in one column at x = 97.344 um, 121.344 um apart, and the host channel unit at
x = 5.184 um beside slices 0 and 1, so the channels are 10.368 um (west) and 9.984 um (between
slices). The 1,091 link pins sit at the heights of the unit's own link pins, the 1,179 accelerator
pins at mid-height of the east edge (175.6 to 315.6 um), and the AXI4-Lite, clock, reset and scan
pins on the north edge with ``clk`` at the middle of the slice column. Every third M7 track is
blocked over the whole outline (1,797 tracks).

The grid has M1 and M2 rails and M5 and M6 straps as in the partitions, and an M8 and M9 mesh.
pdngen would join M6 and M8 by via arrays with an M7 bar along every strap, across all M7 tracks,
so ``flow/dcoh/via_stacks.tcl`` adds single stacks of VIA67 and VIA78 with an M7 patch on every
36th M7 track, counted from the second, never on a fabric track:

.. code-block:: text

   via_stacks: 11436 stacks from M6 to M8 on VDD
   via_stacks: 11453 stacks from M6 to M8 on VSS
   [INFO PSM-0040] All shapes on net VDD are connected.

The grid check takes about four minutes of the five-minute grid step.

The stock abstract of the placed slice gave its clock pin a clock tree path of 1.55 to 4.0 ns, and
the floorplan's repair then saw 5,234 endpoints fail, the worst by 1,253 ps (``scan_in[0]`` into
``u_slice0``). The views are now written by ``scripts/block_views.tcl`` without that path.

Timing
------

Placed timing at SS with ideal clocks and placement parasitics, from
``build/dcoh/reports/asap7/dcoh/base/placed_*.txt``:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - cells
     - B0 gap (endpoints, cells)
     - SLVT
   * - after global placement
     - -676.0
     - -2,860
     - 34,875
     - 86, 279
     - 10.4%
   * - after resize
     - -70.8
     - -281
     - 34,986
     - 38, 137
     - 10.4%
   * - after repair
     - -53.8
     - -94
     - 34,980
     - 38, 131
     - 10.4%

.. code-block:: text

   -53.8  u_slice3/scan_out[1]  ->  scan_out[16]
   -39.0  u_slice3/scan_out[0]  ->  scan_out[15]
    -1.0  u_slice3/scan_out[4]  ->  scan_out[19]
     3.0  u_south_ddata.g_queue[0].u_queue.g_entry[0].value[232]  ->  scan_out[26]
    34.6  u_reset.main_rst_n  ->  u_registers.g_counter[5].u_counter.full[0]

The three failing endpoints are scan chains that pass through slice 3. Its scan outputs leave
its north edge at the south of the outline and must reach the north edge, about 370 um away,
within the 500 ps that the functional port budget leaves, with repeaters only in the channels.
The top's own chains ended far from their pins after global placement (-676 ps) and were repaired.
The worst functional register paths are the reset fanout to the counters, at 35 ps, so they count
in the B0 gap. At the floorplan, 512 endpoints of the accelerator write-data owner table
(``u_wdata_steer.g_owner[*].value``) missed by up to 143 ps before placement, and repair closed them.

66 endpoints are unconstrained. They are pins that the partitions tie or leave unread, as their
views show them: the link flit's CRC field ``lnk_tx_flit[528:543]`` and ``[14:15]``, the host
channel unit's scan outputs 20 to 25 (not stitched in the interim views), its unused
``s0_dreq_entry[5]`` and ``s1_dreq_entry[5]``, and top registers fed only from such pins
(30 in ``u_snp_merge``, 8 in ``u_south_dreq``).

Congestion
----------

``make congestion-dcoh`` routes the placed top globally on M2 to M7 (ten overflow passes, 19
minutes) and writes ``build/dcoh/congestion.rpt``; ``scripts/congestion_map.py`` draws it as
``runs/dcoh_first_congestion.png`` (overflow per um square, partitions in blue).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2012985        948954           47.14%             1 / 29 / 116823
   M5             1687071        626489           37.13%             1 / 24 / 40924
   M7              892316        196148           21.98%             0 / 10 / 16361
   Total          8989956       2537706           28.23%            25 / 68 / 177584

The route overflows badly, mostly north and south: over slices 1 and 2, and in the east strip from
180 to 320 um, where the accelerator pins and the merges are. The layout picture
(``runs/dcoh_first.png``, placement density) shows the cause. The placer put much of the top's
logic in the 10 um channels between the slices and along their edges, and left the column below the
host channel unit almost empty, so steering and merge nets run north and south over the slices,
where only M7 is free. The next run (:doc:`top_second_placement`) puts soft placement blockages
over the channels (which hold only crossing wires, clock taps and repeaters in the specification),
so the steering goes to the east strip and the south-pair logic to the west column. Whether the
east strip's 40 um then carries the merge at mid-height is the open question of design review
findings 10 and 11.

Not run: clock tree, hold, detailed routing, the grid's IR drop, the host channel unit's real
views.
