Top placement with the channels blocked
=======================================

The first placement of the top (:doc:`top_first_placement`) packed much of the top's own logic
into the 10 um channels between the partitions: 5,675 cells in the west channel and 1,673 in the
channels between the slices, among them 848 counter and register cells that belong in the north
strip. Its three failing endpoints were scan outputs of slice 3 that had to cross the outline to
the north edge inside the 500 ps functional port budget, and 66 endpoints were unconstrained. This
run puts one fix for each of these into the same run. It was made with ``make place-dcoh
NUM_CORES=6`` on commit 1752b96 with the working tree, with the slice's views of
:doc:`slice_resized_placement` and the host channel unit's interim views, both written again by the
new ``scripts/block_views.tcl`` (``VIEWS_coherence_slice`` and ``VIEWS_host_channel`` set to
``build/dcoh/views_tied``).

Fixes
-----

Channels
   ``flow/dcoh/floorplan.tcl`` puts a soft placement blockage over the west channel (from the south
   edge to the top of slice 0) and over each of the three channels between the slices. Global
   placement keeps out of them, and the legalizer and the resizer can still put repeaters there.
   The top is synthesized flat and about 15,500 of its 35,000 cells have no module in their names,
   so we used no regions or fences. The named cells went where the specification puts them
   without one.

Scan chain ends
   ``flow/dcoh/post_global_place.tcl`` stitches the chains as before and then drives every scan
   output from the free top flop nearest its pin. For a partition's chain that flop is added at
   its end, and for one of our own chains it is moved there. The long stretch from slice 3 then
   ends on an SI pin, which ``scan_en`` holds off in functional mode and the 10 ns ``scan_clk``
   times in shift, and only the last 136 um or less to the pin sits inside the 500 ps port budget.
   ``scripts/check_floorplan.tcl`` now follows a partition's chain through those top flops.

Tied outputs in the views
   ``write_timing_model`` gives an output that the partition ties low (the link flit's CRC field,
   the slice's snoop entry bits 2 to 5, its request entry bit 5, unstitched scan outputs in the
   interim views) no arc, so the top saw an unconstrained endpoint there and on every register
   behind it. ``scripts/block_views.tcl`` now writes the constant as the pin's function (5 pins in
   the slice's view, 24 in the interim host channel unit's), and the top's timing propagates it as
   flat timing does. The unread input ``s0_dreq_entry[5]`` of the host channel unit is then
   driven by a constant and is no endpoint either.

Placement
---------

Cells by region after resizing (``3_4_place_resized.odb``), against the first run after repair.
Utilization is the standard-cell area over the region's area.

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - cells, first run
     - cells, this run
     - utilization, this run
   * - north strip
     - 5,031
     - 2,445
     - 6,005
     - 17.1%
   * - west strip
     - 2,208
     - 1,091
     - 2,023
     - 10.5%
   * - west column
     - 19,853
     - 6,833
     - 10,306
     - 10.7%
   * - west channel
     - 4,929
     - 5,675
     - 31
     - 0.2%
   * - channels between slices
     - 6,211
     - 1,673
     - 81
     - 0.3%
   * - east strip
     - 18,913
     - 17,269
     - 17,280
     - 19.3%

Every named cell now lies in its region: the registers, counters and AXI4-Lite slave in the north
strip (1,058 of the 1,252 register cells, the rest in the west strip and column beside it), the
south-pair queues and crossing in the west column, and the response, snoop and write-data
steering in the east strip. The column below the host channel unit is still filled mostly along
its north and east edges, where the south-pair group and the slices' host-side pins are
(``runs/dcoh.png``).

Timing
------

Placed timing at SS with ideal clocks and placement parasitics, from
``build/dcoh/reports/asap7/dcoh/base/placed_*.txt``:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps), first run
     - WNS (ps), this run
     - TNS (ps), this run
     - B0 gap, this run (endpoints, cells)
     - cells, this run
   * - after global placement
     - -676.0
     - -1,609.9
     - -547,117
     - 1,548, 3,286
     - 34,995
   * - after resize
     - -70.8
     - -432.9
     - -34,104
     - 526, 1,346
     - 35,842
   * - after repair
     - -53.8
     - not reached
     -
     -
     -

.. code-block:: text

   placed timing after global_place: wns -1609.9 ps, tns -547117.2 ps, 1548 endpoints short of B0
   placed timing after resize: wns -432.9 ps, tns -34104.4 ps, 526 endpoints short of B0
     -432.9  u_reset.main_rst_n$_DFF_P_/QN  ->  u_registers.g_counter[3].u_counter.count_high[13]$_SDFF_PN0_/D
     -405.6  scan_in[15]  ->  u_slice3/scan_in[0]

No scan output is among the failing or B0-gap endpoints any more. Slice 3's ``scan_out[0]``, for
example, now ends on ``u_snp_merge.g_place[0].u_places.g_entry[0].value[43]`` at (334.9, 401.0) um.

The counters moved out of the west channel into the north strip, as the specification wants, but
the reset register ``u_reset.main_rst_n`` stayed in the east strip at (330.1, 306.5) um, so its
synchronous reset reaches them through about 300 um of buffered wire (seven repeaters of 39 ps
before the counters' own tree). That path is now the worst by far, and ``repair_timing`` worked on
it for 12 minutes without finishing its first pass, so we stopped it. The fix is structural too:
the reset register belongs beside the clock entry in the north strip, with a register stage of
the reset for each region, which is an RTL change of ``top_reset``. The input side of the scan
chains has the same fault as the outputs had: ``scan_in[15]`` reaches slice 3 inside the 500 ps
budget. The first run repaired it to +18.7 ps, but it is in the B0 gap, and it wants the mirror of
the fix above (each partition chain started on a top flop beside its input pin).

Congestion
----------

``make congestion-dcoh NUM_CORES=4`` routed the detail-placed database before repair
(``3_place.odb``) globally on M2 to M7 with the same ten overflow passes, and
``scripts/congestion_map.py`` drew ``runs/dcoh_congestion.png`` (the first run's map is
``runs/dcoh_first_congestion.png``). The overflow grew:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2012985       1054588           52.39%             1 / 69 / 137447
   M5             1687071        589210           34.93%             1 / 38 / 39384
   M7              892316        157427           17.64%             0 /  7 / 14943
   Total          8988162       2593363           28.85%            13 / 117 / 194854

.. list-table::
   :header-rows: 1

   * - overflow
     - first run
     - this run
   * - M3
     - 116,823
     - 137,447
   * - M5
     - 40,924
     - 39,384
   * - M7
     - 16,361
     - 14,943
   * - total
     - 177,584
     - 194,854
   * - share of the report's overflow in the east strip
     - 54%
     - 63%
   * - share over the slices
     - 45%
     - 37%
   * - share in the channels
     - 0.3%
     - 0.4%

So the channels were never the cause. Nearly all the overflow is vertical, in the east strip
between about 170 and 340 um and over the east half of slices 1 and 2 beside it, where each of
slices 0 and 3 brings its 512-bit response data, its 512-bit write data and their headers north
or south to the merge at the accelerator pins. The strip has about 1,770 usable vertical tracks
on M3, M5 and the free two thirds of M7. With the merge logic packed at mid-height, its M3 is
probably also taken by the cells' own pins and short nets, and the router spills onto M7 over the
slices. The east strip holds as many cells as before (17,280 against 17,269), so the blockages
changed little there, and placement alone won't close this. We think it needs the merge spread along the
strip by slice pair (a register stage at the height of each pair, so that only one 512-bit bus
in each direction passes slice 1 or slice 2) or a wider east strip, both changes of the
architecture's floorplan that go back to design review findings 10 and 11.

Checks
------

``scripts/check_flow_logs.sh`` on the run's logs finds no unconstrained endpoint (66 in the first
run). It still fails on one line of ``1_synth.log``:

.. code-block:: text

   [WARNING STA-0201] .../1_2_yosys.v line 142477, instance u_host_channel port port_rst_n not found.

The interim views of the host channel unit predate its ``port_rst_n`` port, which its own views
have. ``scripts/check_floorplan.tcl`` on the placed top passes everything but the chain length:
the top's six chains hold 2,060 to 2,097 flops against at most 1,500, since ``dcoh_pkg`` gives the
top 6 of the 32 chains for about 12,570 flops.

``signoff run signoff/dcoh.toml --early`` on the placed database (before repair), with ``-D
slice_views=build/dcoh/views_tied -D host_channel_views=build/dcoh/views_tied``, finds every
endpoint constrained:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 469 s
   FAIL  sdc          20 of 22 items passed, 472 s
           fail derate/func: u_host_channel, u_slice0, u_slice1 and 2 more: derated 5%, with a typical view only (at least 10% each way)
   figures: timed_endpoints=80426 exceptions=3 excepted_endpoints=0

Before, the early run stopped with an error because the partitions' views had no typical entry in
``signoff/dcoh.toml``. The views are written at the slow corner only, and ``signoff/dcoh.toml`` now
names the same file for both corners, so sign-off takes them as typical-only and wants the 10%
derate of such a view. The fix is to write each partition's views in one session per corner
(slow, typical and fast), which ``scripts/block_views.tcl`` does not do yet.

``make congestion-dcoh`` itself ended in an error after the route, at its picture step
(``invalid command name "gui::load_drc"``), so the map comes from ``scripts/congestion_map.py``
alone.

Not run: timing repair to the end, the clock tree, hold, detailed routing, and anything with the
host channel unit's own views.
