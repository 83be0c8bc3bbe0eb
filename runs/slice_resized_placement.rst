Slice placement at its real size
================================

At ``TABLE_ENTRIES`` = 24 the slice synthesizes to 35,787 cells and 4,959 um2 of cell area, so its
die grew from 205.056 x 99.84 um to 207.36 x 111.36 um (see :doc:`floorplan_outline`). The
arrangement is unchanged: the snoop-filter ways along the north edge in pairs, the line buffer
halves along the south edge, host-side pins west and accelerator-side pins east over the whole
height. It was placed with ``make place-coherence_slice`` (four threads) on commit 8ada0b9 with
the slice RTL of the working tree at the time.

The worst paths after global placement were again the synchronous reset, from ``rst_n`` with its
600 ps budget to thousands of flops and clock-gate enables:

.. code-block:: text

   placed timing after global_place: wns -55.6 ps, tns -4477.7 ps, 449 endpoints short of B0
     -55.6  rst_n  ->  u_vic_alloc.free_mask[0]$_SDFF_PN1_/D
     -49.1  rst_n  ->  u_data.job[28]$_SDFFE_PP0P_/D
   placed timing after repair: wns 2.6 ps, tns 0.0 ps, 281 endpoints short of B0

``repair_timing`` buffered the reset into a tree of four levels (about 240 ps from the pin), and
the reset still holds the 24 worst endpoints at 2.6 to 10 ps. The worst register-to-register
endpoints after repair:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - where
   * - 10.7
     - ``u_channels.dreq_head[0]``
     - ``u_channels.dreq_addr[11]``
     - device request pick over the table's entries
   * - 29.6
     - ``fix_set_eq``
     - ``u_table.g_entry[26].line_q[19]``
     - S2 field select into a victim entry's line

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
     - B0 gap (endpoints, cells)
     - SLVT
   * - 32 entries, 205 x 100 um
     - after repair
     - +3.1
     - 0
     - 42,350
     - 62.8%
     - 183, 585
     - 6.2%
   * - 24 entries, 207 x 111 um
     - after global placement
     - -55.6
     - -4,478
     - 38,999
     - 53.2%
     - 449, 1,285
     - 6.3%
   * - 24 entries, 207 x 111 um
     - after repair
     - +2.6
     - 0
     - 39,010
     - 53.3%
     - 281, 784
     - 6.3%

The placed slice meets the -53 ps goal. Its utilization is 53.2% by the floorplan check against
the routed target of 52%: the scan swap and repair have already added 21% to the synthesized cell
area, beyond the 15% that the outline rule allows, so the slice will need about 5% more core, or
fewer cells, before routing. The five chains hold 1,640 flops each against at most 1,500. Both
stand in ``signoff/pending`` with these figures. The reset's 281 B0 endpoints and the request pick
need RTL work before B0 (a registered reset per partition would take the reset off every
endpoint). Global placement took 10 minutes of the 14-minute run. Not run: clock tree, hold,
routing, congestion.

The top reads the slice through views written by ``scripts/block_views.tcl`` from this placed
database. The stock abstract gave the slice's clock pin a clock tree path of 1.55 to 4.0 ns
(the clock nets are not buffered before the tree), and the top's floorplan repair then saw every
path into a slice fail by up to 1,253 ps, for example ``scan_in[0]`` into ``u_slice0``. The views
drop that path, so the slice counts as clocked at its pin, as the top's ideal clocks are.
