Top placement with the reset copies and the chains started at their pins
=========================================================================

The second top placement (:doc:`top_second_placement`) stopped in repair at -432.9 ps: the reset
register sat 300 um from the counters, and the scan inputs of the south slices crossed the outline
inside the 500 ps port budget. These runs put a fix for each into the design and the flow. They
were made with ``make place-dcoh NUM_CORES=3`` on the working tree over commits 5c2b5ee to 051833f,
with interim views of both partitions written by ``scripts/block_views.tcl`` at the slow corner:
the slice's from its placed database of commit b3c74eb, and the host channel unit's from its placed
database of the previous floorplan (81.792 x 232.704 um, before the unit was made taller). The
partitions' views carry no clock tree, so every figure here is an estimate.

Fixes
-----

Reset
   ``top_reset`` registers ``rst_n`` at the clock entry and again in one copy for each partition and
   each region of the top (north strip, east strip, west column). The copies are kept apart in
   synthesis. The worst reset path after repair is now +6.0 ps, from ``u_reset.north_rst_n`` to
   counter 1, where the copy of the first run failed by 1,610 ps before repair.

Chain starts
   Every chain, a partition's or our own, starts on the free top flop nearest its ``scan_in`` pin,
   which ``flow/dcoh/post_global_place.tcl`` moves beside the pin together with the port's input
   buffer, and the repeaters that placement had put on the old stretch are removed. The scan pins
   now share the west part of the north edge with the AXI4-Lite pins, since the register flops
   are there and the north strip east of the clock holds few flops.

Accelerator pins
   They span the height of slices 1 and 2 (220 um) instead of 140 um at mid-height.

Placement
   Routability-driven global placement inflated the east strip's merge cells until the placer
   diverged after 19 minutes (``GPL-0305``), so the top is placed for timing alone.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - WNS after repair (ps)
     - TNS (ps)
     - failing endpoints
     - cause of the worst path
   * - chain starts at the far end of the port's repeaters, scan pins east of the clock
     - -147.3
     - -358.7
     - 3
     - ``scan_in[15]`` to a flop 80 um off, through the old repeaters
   * - scan pins in the west part, start flops moved to their pins
     - -55.0
     - -106.1
     - 5
     - ``scan_in[19]`` through the old repeaters, out and back
   * - repeaters removed, port buffer moved beside its pin
     - +6.0
     - 0
     - 0
     - ``u_reset.north_rst_n`` to counter 1

.. code-block:: text

   placed timing after global_place: wns -420.1 ps, tns -3316.6 ps, 74 endpoints short of B0
   placed timing after resize: wns -1.2 ps, tns -1.2 ps
   placed timing after repair: wns 6.0 ps, tns 0.0 ps, 31 endpoints short of B0
       6.0  u_reset.north_rst_n$_DFF_P_/QN  ->  u_registers.g_counter[1].u_counter.full[1]$_SDFF_PP0_/D
       8.2  rst_n  ->  u_host_channel/port_rst_n

The last run has 35,412 cells, 10.1% of them SLVT, and a B0 gap of 31 endpoints and 116 cells. The
top is within 5% of the period (53.2 ps) after repair, with ideal clocks and placement parasitics.
``runs/dcoh.png`` shows its placement density.

Congestion
----------

``make congestion-dcoh NUM_CORES=3`` routed the last run's placed database globally with ten overflow
passes, and ``scripts/congestion_map.py`` drew ``runs/dcoh_congestion.png`` (the script's own picture
step stopped again at ``gui::load_drc``). The overflow grew from 194,854 to 349,370:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2014638        854753           42.43%             1 / 30 / 100390
   M5             1482749        710298           47.90%             1 / 125 / 120535
   M7              667975        290847           43.54%             0 / 91 / 108279
   Total          8221922       2735075           33.27%            36 / 249 / 349370

Two new places account for much of it: over the host channel unit's interim block and in the west
channel beside it, since that view is of the shorter core and its slice groups no longer face their
slices, and the vertical overflow in the east strip and over slices 1 and 2 is as before. Placement
for timing alone also packs the strip's merge more tightly than the routability-driven runs did.
The figure says little until the top is placed with the unit's own views; the east strip's
vertical demand still needs the merge spread by slice pair or a wider strip.

Not run
-------

The clock tree and routing of the top, the top with the partitions' own final views, and hold.
The host channel unit's interim view is of its shorter first core, so the unit sits 76.8 um lower
than its groups' partners here; the run must be repeated with the unit's final views.
