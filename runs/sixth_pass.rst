Sixth pass: the ECO stage on the routed slice, clock gate clones, the unit's port hold buffers
==============================================================================================

These runs start from the slice's routed database of :doc:`fifth_pass` (0ff23ec, detailed route
with no violations) and the placed databases of both partitions on 7d662d8 and 0ff23ec. The
commit named with each figure is the one the run was made over. Timing is at the slow corner
(SS) for setup and at the fast corner (FF) for hold; figures resting on the fakeram and
fakeregfile views are estimates, since those views are typical only.

The ECO stage on the routed slice
---------------------------------

``make eco-LEVEL`` now runs two sessions. ``scripts/route_eco_extract.tcl`` extracts the routed,
filled database and writes its SPEF, and discards the database. ``scripts/route_eco.tcl`` then
reads the database afresh and the SPEF at each corner; removes the fillers; buffers every input
port that meets logic with no buffer; repairs slew and capacitance with the functional SDC's case
analysis on ``scan_en`` lifted; repairs setup (no gate cloning, no buffer removal), and hold only
with ``ECO_HOLD=1``; legalizes only new and resized cells, with every other cell locked; takes the
wires off every net whose pins changed or whose cells moved; routes those nets globally, then in
detail; repairs antennas, fills and writes ``5_route.odb``. Nets that the repairs change are
estimated from placement (``est::set_parasitics_src placement``); the others keep their extracted
parasitics. The legalized database is written as ``5_4_eco_placed.odb`` before the reroute, and
``ECO_STOP_BEFORE_ROUTE=1`` stops the stage there. ``make final-LEVEL`` then runs the flow's
finish and GDS steps on it.

Figures on 0ff23ec's routed slice, with the stage of 3529aa3 (the landed run) and, for hold, of
4e9cf8c with ``ECO_HOLD=1`` (stopped before the reroute):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before (extracted)
     - setup WNS -108.8 ps, TNS -6,433.4 ps; hold WNS -61.0 ps, TNS -4,081.9 ps
   * - port buffers
     - ``scan_en`` and ``scan_in[2]``
   * - slew and capacitance
     - 87 nets repaired: 71 buffers, 2 cells resized
   * - setup
     - 229 endpoints; WNS +0.5 ps after 54 resized cells, 15 buffers, 15 pin swaps
   * - hold (``ECO_HOLD=1`` only)
     - 707 endpoints; 1,202 buffers, WNS +5.0 ps (the margin); 1,345 cells new or moved in all
   * - legalization, landed run
     - 143 cells new or moved
   * - reroute, landed run
     - 358 nets touched, 270 wires taken off; detailed route 5,950 violations after the first
       pass, 272 after the third, 16 after the fourth to sixth, none after the seventh; 58 minutes
       in the router (6 threads), 22.5 GB peak; antennas clean; 694,139 um of wire, 631,126 vias
   * - final database (GDS by ``make final-coherence_slice``)
     - die 224.64 x 116.928 um, core 25,895.0 um2; macros 10, 6,112.7 um2; 46,054 standard cells
       without taps and fill, 7,325.7 um2 with taps; cells and macros 51.9% of the core

Setup repair no longer stops: with the global routes as the estimate's source it had stopped with
RSZ-0074 (:doc:`fifth_pass`); with placement as the source for changed nets it ran to the end.
Free legalization had moved 2,480 cells in the previous run; locking moved only the new and
resized cells.

The first reroutes did not converge. The detailed route stood at 1,149,162 violations at 30% of
its first pass, as the previous run's (1,156,894) had, though that run had moved twice as many
cells. Two probes on the same routed database, each with the router's first pass alone
(``-droute_end_iter 1``), read no violation through 40% of that pass: the database as routed, and
the database after ``remove_fillers`` and an incremental global route with no change between its
start and end. A third probe on ``5_4_eco_placed.odb`` alone (the router with the flow's
arguments, nothing else) repeated the stage's figures: no violation at 10% and 20%, 1,149,162 at
30%, 2,575,354 at 80% and 3,021,296 at the end of the first pass (32 minutes, 25.8 GB). It then
reported nets whose pins it had left unconnected, among them nets that the ECO did not touch and
that kept their wires and guides (compared net by net with the routed database: the 45,818 nets
with wires kept the same guides), and a clock net, then zero-length segments, and stopped with a
segmentation fault while printing a via:

.. code-block:: text

       Completing 100% with 3021296 violations.
       elapsed time = 00:32:02, memory = 24811.09 (MB).
   Error2: bp.y() >= ep.y()( 92637 53577 ) ( 92637 53577 )
   ...                                          (270 such lines)
   Error: _00001_ 5 pin not visited #guides = 55
   Error: clknet_1_0__leaf_u_data.g_rsp_place\[22\].place_clk 3 pin not visited #guides = 43
   Error: net8665 23 pin not visited #guides = 199
   Error: checkConnectivity break, net _00001_
   frVia: ... Segmentation fault

A smaller ECO did no better: with hold left out (143 cells new or moved, 358 nets touched, 270
wires taken off) the reroute stood at 1,163,484 violations at 30% of its first pass (c469426).
What the ECO runs had and the probes had not was the extraction: the stage extracted the database
in its own session before repairing and rerouting it, and RCX rewrites the wires it extracts (its
log: 535,098 RC segments from 569,203 wires). With the extraction moved to a session of its own
that writes the SPEF and discards the database (``scripts/route_eco_extract.tcl``, 3529aa3), the
same 143-cell ECO stood at 2,101 violations at 30% of the first pass. The zero-length segments
and the crash are thus the in-session extraction's; the ECO's size was not the cause.

Earlier, bounds on the hold repair had been tried to keep the ECO small: ``-max_passes 60`` still
inserted 1,061 buffers (1,204 cells new or moved), and ``-max_buffer_percent 0.1`` stopped the
repair with an error (RSZ-0060, after 101 buffers, hold WNS -38.6 ps). The stage at c469426 and
3529aa3 repairs hold only with ``ECO_HOLD=1``.

With LD_PRELOAD of jemalloc (to see whether the router's 20 to 30 GB were the allocator's), the
stage stopped earlier, with a segmentation fault in the global router's ``startIncremental``,
inside ``dbWireDecoder::next`` reading the wires that the same session had just extracted; with
the standard allocator the same step passes.

The slice's first sign-off run on a GDS made by make
----------------------------------------------------

``signoff run signoff/coherence_slice.toml`` (all checks, ``-j 8``, 32 minutes) on the database and
GDS of ``make final-coherence_slice`` at 3529aa3 (0ff23ec's route with the landed ECO):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, grid, design, crossings, equiv, parasitics, corners, bench, macros, lvs, routing, power, drc, exceptions, constrained, sdc, rtl
     - pass (drc on 56 of 276 windows; 28,702 markers in 13 rules that stock blocks break too are
       not judged; lvs traces metal; power 55.3 mW at TT, an estimate since the macros' power is
       their views')
   * - structure
     - failed on ``scan_mode`` unread and ``dreq_entry[5]`` constant; both are now listed under
       ``[[allow]]`` with their reasons, and ``--only structure`` passes
   * - slack
     - setup -196.3 ps at SS (320 endpoints, -16.86 ns), outputs -37.3 ps, hold -61.1 ps at FF (434
       endpoints)
   * - electrical
     - 273 pins over the slew limit at SS (861 before the ECO), worst 0.570 ns at the scan enable's
       chain buffers
   * - clocks
     - port register skew 68.8 ps from the mean (79 of 2,396 over 53.2 ps); clock slew 154.7 ps at
       TT (169 pins over 60 ps)
   * - ir
     - 1.02% on VDD, 0.98% on VSS, against 0.5%
   * - coverage (through the top's bench)
     - 87.9% of lines, 83.6% of branches, against 90%
   * - mutants (through the top's bench)
     - 17 of 30 caught, against 85%
   * - gatesim
     - fails on both netlists from seed 2 and all ones: an assertion of the host channel unit fires
       at the first clock edge, before reset has acted
   * - record
     - no row in ``runs/signoff.csv`` yet (needs a full run with ``--record``)

Setup got worse through the ECO: -108.8 ps before, -196.3 ps after. The worst path now runs through
``wire13953``, a BUFx12f that the ECO's slew repair inserted at x 124 um, whose net reaches
``place6943`` (a BUFx2 at x 81.4 um, 7 loads), which then takes 122 ps at SS. The ECO's setup
repair had read +0.5 ps with those nets estimated from placement; routed, they came out slower.
An ECO on this database has to judge its changed nets from their routes: extract again in a
session of its own after the reroute and repair once more, or estimate changed nets from their
global routes.

A second reroute in a separate work area, with ``ECO_HOLD=1`` (1,202 hold buffers, 1,345 cells new
or moved) and the extraction in its own session, routed clean: 8,857 violations after its first
pass (against 3,021,296 when the extraction had run in the ECO's own session), then 937, 601, 44,
3, 3 and none after the seventh (75 minutes in the router, 21.3 GB). Hold repair on a routed database therefore fits the router;
the stage's default (no hold repair) was set before this was known and was not changed in this
pass, and that database was not signed off.

Clock gate clones on the slice
------------------------------

The routed slice's hold misses (-61.0 ps at FF) were scan-shift paths between neighbours in the
table's line registers, such as ``u_table.g_entry[19].line_q[28]`` to ``line_q[33]/SI``: the
launching flop hangs on the clone of the entry's field gate and the capturing one on the gate
itself, and their clock arrivals differ by 107 ps at FF. The last buffer before the capturing
flop (``clkbuf_2_3_0_u_table.g_entry[19].field_clk``) takes 75.9 ps there: its net spans 14 by 17
um, and one of the entry's other leaf nets spans 67 um, since an entry's register bits stand next
to their readers across the whole slice. Sign-off read 169 register clock pins over the 60 ps
clock slew limit at TT on that database.

``clone_clock_gates N`` (``flow/lib/gate_clones.tcl``) splits each gate's sinks by halves along
their longer spread until a group has at most N, and gives each group a clone. Trees built on
0ff23ec's placed slice with N of 64 (the committed setting), 32 and 16, judged with placement
parasitics at SS (``report_clock_skew``, register clock pin slew, register arrival spread) after
the step's own repairs:

.. list-table::
   :header-rows: 1

   * - clones of at most
     - clones
     - cells
     - area (um2)
     - clock pins over 60 ps
     - worst clock pin slew (ps)
     - register arrival p5 to p95 (ps)
     - leaf nets over 40 um
     - hold after the step (ps)
   * - 64 (0ff23ec)
     - 90
     - 45,799
     - 7,149.6
     - 26
     - 135.2 (way 0's clock pin)
     - 364.2 to 423.5
     - 148 of 1,105
     - +12.9
   * - 32
     - 210
     - 45,419
     - 7,187.7
     - 5
     - 125.3 (way 0's clock pin)
     - 367.4 to 409.0
     - 118 of 1,105
     - +5.4
   * - 16
     - 432
     - 48,024
     - 7,653.5
     - 0
     - 50.2
     - 367.0 to 425.1
     - 91 of 1,403
     - hold repair stopped at -16.4 (RSZ-0064)

At 32 the tree has a fifth of the slow clock pins and a narrower spread for 0.5% more area; at
16 the enables' fanout and the hold repair grew the slice by 7%. These are placement estimates:
the routed skew that failed hold is not measured on them, since each would take a new detailed
route (4.5 hours on this slice). The committed setting stays at 64 until the slice is routed
again.

The unit's hold buffers
-----------------------

After the tree the unit holds 11,621 hold buffers (7d662d8), 15% of its 75,667 cells. Classified
by what drives each buffer and what it drives: 1,720 hang on input ports and lead into chains
(1,703 buffer to buffer), 266 drive a flop's input straight from a port, 1,679 run from a flop's
output to the next flop's scan input. A typical port path after the step's repair, at FF in a
session of its own with the flow's fast libraries, placement parasitics and clock wires at M5's
resistance (``report_checks -path_delay min -from s0_ddata_data[142]``, clock buffers left out):

.. code-block:: text

     0.4  245.7 ^ u_data_pool.g_line[3].stored[133]$_DFF_P_/CLK   (the reference register, early)
     0.0  245.7 v input external delay
    13.9  261.0 v hold20217/Y (BUFx2_ASAP7_75t_R)
    16.8  277.8 v input1323/Y (BUFx2_ASAP7_75t_L)
    28.3  306.1 v hold20218/Y (BUFx2_ASAP7_75t_R)
          310.4   data arrival time
    19.3  255.0 ^ u_s0_ddata.u_port_gate.u_icg_clone11/GCLK (ICGx1_ASAP7_75t_R)
     0.4  294.8 ^ u_s0_ddata.port_data_q[142]$_DFF_P_/CLK         (the port register, late)
     8.0  302.8   clock uncertainty
     0.0  302.8   clock reconvergence pessimism
     2.9  305.7   library hold time
           4.7   slack (MET)

The input delay counts from a register near the mean arrival (265.5 ps at FF in that session),
which the hold check takes early (245.7 ps), while it takes the port register's clock late (294.8
ps), with no common path credited. The 5% derates on a clock insertion of about 280 ps at FF thus
cost about 28 ps, to which come 8 ps of uncertainty, the flow's 5 ps of margin and the flop's hold
time: about 45 ps of added delay on each input bit, two or three buffers. At SS the unit's
registers are clocked 391 to 492 ps after the clock port (median 461.5 ps at placement
parasitics). The hold buffers on the input ports follow from that insertion delay and the
derates on it; a shorter tree is what would save them. A tree with clones of at most 32 changed
little (10,688 hold buffers, 75,122 cells, setup -4.9 ps at
``u_tx.u_out_gate.u_icg_clone29/ENA``).
