Eighteenth pass: the tree's delay links keep their delay; the slice and the unit from the tree again
=====================================================================================================

No RTL changed: every level's RTL is as at 0661b78. The slice and the host channel unit were taken
again from their placed databases (the tree step changed), and the top to global route on the
seventeenth pass's slice views (no ECO cells) and the fifteenth pass's unit views. Each level ran at
its pinned thread count (slice 6, unit 8, top 6). Figures that rest on the fakeram and fakeregfile
views are estimates.

Why the register tree's balance did not hold
--------------------------------------------

The slice's seventeenth-pass sign-off had 194 port registers late against the mean (up to +106 ps),
all of them plain registers (the request-address, snoop-address and tag registers of the channels).
Read on its final database and extraction, the plain registers' mean clock arrival at the slow
corner was 444.9 ps against 370.9 ps for the registers behind clock gates, and already 411.0 against
342.6 ps on its tree database at placement parasitics, although ``flow/lib/tree_balance.tcl`` had
logged 337.7 against 337.6 ps right after the tree. The step in between was the tree step's own
resizing of the builder's delay links (single-load ``delaybuf_*`` cells) from BUFx12f to BUFx4, for
the static drop at such links: 65 links so resized put the plain registers' root chain of seven
links some 70 ps later. On the fifteenth pass's unit, which had no balance step, the routed plain
registers read 482.0 ps against 410.5 ps for the gated ones.

``flow/lib/delay_links.tcl`` (a41ab69) now does the resizing: it times each chain of links at the pin
that it drives, before and after, and takes links out from the chain's head while the chain is more
than half a link late. The unit's tree step now runs the register tree's balance too (its clock.tcl).

.. list-table::
   :header-rows: 1

   * - tree step, placement parasitics, slow corner
     - seventeenth pass
     - this pass
   * - slice: plain / gated registers' mean arrival
     - 411.0 / 342.6 ps
     - 357.7 / 340.2 ps
   * - slice: links
     - 65 made BUFx4
     - 65 made BUFx4 in 28 chains, 29 taken out; largest change at a chain's end -28.1 ps
   * - slice: placed timing after the tree
     - -1.8 ps, 259 endpoints short of B0
     - +1.0 ps, 270 endpoints short of B0
   * - unit: balance
     - none
     - plain 392.4 ps against gated 400.0 ps, no link taken out
   * - unit: links
     - 111 made BUFx4
     - 111 made BUFx4 in 43 chains, 33 taken out; largest change -30.6 ps
   * - unit: placed timing after the tree
     - +1.8 ps
     - +1.8 ps, 104 endpoints short of B0

At the top the same rule went wrong: 217 links in 108 chains, 172 taken out, and one chain's end
came 202.2 ps earlier than before. Replayed on the top's tree database as the builder left it (a
scratch run of the tree step that saved it before the resizing, 1 thread), the worst chains were
single links that the builder had used as repeaters on long wires: as a BUFx4 such a link is far
slower, and taking it out leaves the strong driver ahead of it on the wire, which is faster than
either. Timing each removal in rounds, with every chain timed again after each round, gave -83.0 ps;
keeping only removals that bring the chain's end closer gave -152.3 ps; and giving a chain that
stays more than 10 ps off its links back with their own masters gave -33.0 ps (33 links made BUFx4,
27 taken out, 157 kept at their masters). That last rule is not in the flow yet: the partitions of
this pass were built with a41ab69's rule, and a change to the shared file redoes their trees.

The slice's critical paths after the tree
-----------------------------------------

The tree's balance did not move the slice's global-route timing: -200.9 ps before repair and
-37.9 ps after it (712 endpoints), against -174.1 and -35.9 ps on the seventeenth pass. The worst
paths run from plain registers (``fix_line_eq``, ``s2_way_hit``, the queues' ``fifo_count``) into the
enables of the table entries' and queues' clock gates. A gate is clocked ahead of the registers
behind it by its own delay and the tree below it: on the worst path at the tree step the launching
register is clocked at 364 ps and the capturing gate at 216 ps, and the gate's setup time is 70 ps.
Clocking those launching registers earlier, or the gates later, is the next thing to try; the
balance of the two trees' means does not reach it.

The slice, from the tree on
---------------------------

``make views-coherence_slice`` from the tree step (a41ab69; the first global route was stopped by
mistake with the top's and run again).

.. list-table::
   :header-rows: 1

   * - slice, 6 threads
     - seventeenth pass
     - this pass
   * - after the tree
     - 48,658 cells, 5,257 hold buffers
     - 45,536 cells, 2,232 hold buffers
   * - global route
     - -174.1 ps before repair, -35.9 ps after (TNS -207 ps); no overflow
     - -200.9 ps before repair, -37.9 ps after (TNS -2.90 ns, 712 endpoints); no overflow
   * - detailed route
     - clean after 14 passes, 1 h 25 min, 22.4 GB
     - clean after 18 passes (31,416 after the first, 232 after the tenth, 3 after the 15th),
       2 h 15 min, 22.1 GB, beside the unit's route and ECO (the machine swapped up to 4.5 GB)
   * - extracted (own session)
     - setup -100.9 ps (TNS -20.35 ns), hold -36.1 ps
     - setup -78.5 ps (TNS -12.84 ns), hold -41.1 ps
   * - ECO round 1, Vt swaps
     - -82.2 ps, TNS -1.59 ns
     - -45.1 ps, TNS -0.49 ns (758 endpoints under 25 ps), kept

The unit, from the tree on
--------------------------

``make views-host_channel`` from the tree step (177146c), 8 threads.

.. list-table::
   :header-rows: 1

   * - unit
     - fifteenth pass
     - this pass
   * - after the tree
     - 77,822 cells, 7,704 hold buffers
     - 70,490 cells, 6,112 hold buffers; +1.8 ps, 104 endpoints short of B0
   * - global route
     - +0.8 ps after repair, no overflow
     - -40.2 ps before repair, +1.5 ps after, no overflow
   * - detailed route
     - clean after 8 passes, 1 h 08 min, 29.9 GB
     - clean after 6 passes (38,766 after the first), 1 h 15 min, 28.9 GB
   * - extracted (own session)
     - setup -49.5 ps, hold -21.0 ps
     - setup -62.5 ps (TNS -0.84 ns), hold -29.2 ps (TNS -4.97 ns)
   * - ECO round 1 (stock: ports, slew, setup, hold)
     - 435 cells, rerouted clean
     - 2,133 cells new or moved, 4,269 nets touched; +25.1 ps and hold +5.0 ps on placement
       estimates of the changed nets; its reroute stopped once on DRT-1231 (``u_s1_drsp`` FIFO data
       D pin) and went on, at 10,183 violations after its fifth pass when it was paused

The top, to global route
------------------------

``make global-route-dcoh`` on the seventeenth pass's slice views (no ECO cells) and the fifteenth
pass's unit views, from the placement of this pass (a41ab69's tree step; a first run on 8f69e8f's
tree step was stopped at global route).

.. list-table::
   :header-rows: 1

   * - top, 6 threads
     - seventeenth pass (sixteenth pass's views)
     - this pass
   * - tap search
     - unit +7 stages, slices +3
     - unit +7 stages (worst crossing hold 8.2 ps), slices +4 (-42.5 ps), ``axi_clk`` -1 (-78.6 ps)
   * - after the tree
     - -108.2 ps, 57,784 cells, 13,976 hold buffers, 107 endpoints short of B0
     - -14.8 ps (TNS -59.2 ps), 53,089 cells, 6,354 hold buffers, 100 endpoints short of B0
   * - first CUGR route
     - 6,463 overflow
     - 5,220 overflow
   * - repair on the routes
     - 358 buffers on 511 nets, 13 for setup
     - 398 buffers on 511 nets, 1 for setup
   * - second CUGR route
     - 6,935 overflow; -398.5 ps, TNS -3.38 ns, hold -58.8 ps
     - 5,453 overflow; -293.8 ps, TNS -0.95 ns, hold -73.2 ps (global-route parasitics)

The worst setup paths are three nets of ``awdata_data`` into slice 0 (-293.8, -266.6, -204.8 ps):
``place15908``, a BUFx5, drives 120.6 fF with 2.07 ns of slew at the slice's pin and 691 ps of wire
delay. The repair on the routes judges the nets that it changes by placement estimates, and a
placement estimate of this net is far shorter than CUGR's route of it, so it was not repaired; the
second route then routed it long again. The rest of the setup misses are within -90 ps
(``u_events.seen``). Hold misses are at the response merge's places fed from the slices (-73.2 ps)
and at ``axi_clk`` registers of the AXI slave (-14.1 ps). The top's detailed route waits for the
partitions' final views.

The slice's second ECO round
----------------------------

Round 2 (ports, slew and hold, no setup repair) on the swapped database: 741 cells new or moved,
1,419 nets touched, 678 wires removed; setup -45.1 ps and hold +5.0 ps on placement estimates of
the changed nets. Its reroute stopped three times on DRT-1231, on pins of cells whose nets it had not
changed (``u_table.g_entry[11].line_q[3]`` SE, ``u_channels.asnp_addr[36]`` SI, which also stopped
the seventeenth pass's round, and ``u_table.g_entry[3].line_q[28]`` D), each time after pin access
and one to three passes; each time those cells' nets lost their wires and the route began again. The
fourth attempt ended its 16 passes with 1,169 violations, unchanged over its last six passes.
Extracted, the round read hold +3.2 ps but setup -346.1 ps (TNS -14.25 ns), so ``scripts/eco_keep.sh``
dropped it and make took the first round's database on to GDS. The stage keeps or drops a round on
its extracted timing alone, so a round that leaves route violations but better timing would be kept;
that is open. Why pins lose their access points after
these placements was not found: both flop masters' pins have the same shapes in every Vt, the
pin-access step reports no pin without an access point, and the first cell named in the
seventeenth pass's round (``u_table.g_entry[15]``'s ``fill_q[4]``) had no new cell beside it or in
the rows next to it (``asnp_addr[36]`` had new hold buffers in the rows above and below).

Sign-off of the slice after the swap round
------------------------------------------

While the second round was still rerouting, the first round's database was taken to GDS and views
by the commands of a one-round ECO stage (``do-finish``, ``do-gds``, ``scripts/block_views.tcl`` one
corner a session) in a scratch tree at 177146c, and ``signoff run signoff/coherence_slice.toml -j 8``
ran on it there (17 minutes; outside the project's folder the lock is not compared, so it read N/A).
The second round was then dropped, so make took the same database through the same commands: its final database and views are byte for byte the scratch tree's (the GDS files differ in their bytes and were not compared further).

.. code-block:: text

   SIGNOFF OPEN coherence_slice (not signed off): 23 passed; open: ir, slack, clocks, electrical, record
   fail setup/func/SS: -0.045129 ns, u_data.u_fill_queue.fifo_count to u_data.u_fill_queue.g_place[0].u_gate.u_icg_clone23/ENA; 25 of 18529
   fail output_setup/func/SS: -0.024717 ns, u_data.arsp_data[258] to arsp_data[258]; 1 of 1181
   fail hold/func/FF: -0.04113 ns, u_channels.g_dreq_place[6].place_q[4] to entry_nodata/SI; 281 of 18529 (SS -0.0174, TT -0.0325)
   fail slew/func/SS: 364 pins over; worst scan_enable_2_52/A 0.5015 ns (at most 0.32)
   fail port_buffers: scan_en, scan_in[1], scan_in[2], scan_in[3]
   fail port_skew/func/SS/clk: 0.072203 ns, u_channels.dreq_addr[6] at 0.4149, mean 0.3427; 41 of 2393 (TT 0.0628, FF 0.0562)
   fail drop/VDD: 0.50243 %, 3.52 mV at clkbuf_4_10_0_clk;  drop/VSS: 0.55429 %, 3.88 mV there

Against the seventeenth pass's sign-off (no ECO cells): setup from -100.9 ps on 642 endpoints to
-45.1 ps on 25, output setup from -53.3 to -24.7 ps, port skew from 106.4 ps (154 registers) to
72.2 ps (41); routing, DRC, LVS, equivalence, gatesim (24 of 24), bench, coverage, mutants, crossings,
sdc, constrained and exceptions pass. Hold, slew and the port buffers are what the second round
repairs. The drop at ``clkbuf_4_10_0_clk`` rose a little (VSS 0.536 to 0.554%) and VDD now misses
too (0.502%). The late port registers are still plain registers of the channels, now 72 ps late
against a mean that the gated registers set.

The unit's rebuild
------------------

The unit's first ECO round's reroute was paused when the slice's second round began rerouting (the
two need about 29 and 20 GB on a 47 GB machine), and was stopped when it was clear it could not end
in this pass. The unit's GDS and views are still the fifteenth pass's.

What is next
------------

* The slice: the second ECO round (DRT-1231 stops, 1,169 violations left, -346.1 ps); ``eco_keep.sh``
  to drop a round that leaves route violations; the clock gate enables (launch earlier or gate
  later); the drop at ``clkbuf_4_10_0_clk``; the late channel registers.
* The delay links' rule at the top (this record, the first section), which changes the
  partitions' trees too.
* The unit's ECO rounds on its new route, then its sign-off.
* The top on both partitions' new views: the long CUGR routes of ``awdata_data`` into slice 0, then
  its detailed route, ECO and sign-off.
