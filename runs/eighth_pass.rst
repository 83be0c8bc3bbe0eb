Eighth pass: the top's tree by hold at both corners, the unit's ECO stage
=========================================================================

These runs start from the top's placed database of :doc:`seventh_pass` (slice final views, the
unit's views from its global route, b0c53d5's placement), the unit's detailed route of
:doc:`seventh_pass` (7d662d8's global route) and the slice's routed database of
:doc:`fifth_pass`. The commit named with each figure is the one the run was made over. Timing is at
the slow corner (SS) for setup and at the fast corner (FF) for hold; figures resting on the fakeram
and fakeregfile views are estimates, since those views are typical only.

The top's tree, read from its pre-repair database
-------------------------------------------------

The tree step of b0c53d5 was run again with ``CTS_SNAPSHOTS=1`` in a work area of its own, and its
database before repair was read with placement parasitics, the clock nets estimated on M5, one
corner a session:

.. list-table::
   :header-rows: 1

   * - sinks
     - clock arrival at SS (ps)
   * - 12,130 registers behind clock gates
     - 892.1 to 1,003.8 (p5 928.3, median 961.3, p95 986.6)
   * - 363 registers on the root net
     - 909.5 (p5) to 1,133.0; median 955.3, p95 1,117.6
   * - 618 clock gates' clock pins
     - 705.3 to 909.7, median 862.3
   * - the slices' pins, the unit's pin
     - 514.8 to 538.3; 437.7

The gated registers were balanced; the root's registers were not. The builder gives the registers
of a net that also drives clock gates a tree of their own (``clkbuf_regs``), and balanced it
against the gates' subtrees with twelve delay buffers at its root. The top's 363 root registers lie
all over the outline, so that tree had long leaf nets and the flow's wire buffers on them
(``wire16987``, 92.5 ps; a leaf buffer at 82.7 ps). The latest of them were the reset
synchronizers, counter flags and ``u_registers.write_seen``, whose hold from ``axi_clk`` read
-207.2 ps at FF. Its other hold misses at FF, by kind:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - top to top, clk
     - 2,295
     - -161.9 (a counter's scan input, clocked on the root's tree)
   * - slice 2, 1, 0, 3 to top
     - 1,637, 652, 187, 565
     - -86.3, -85.3, -39.8, -33.6
   * - ports to top
     - 627
     - -86.4 (``rst_n``)
   * - unit to top; slices to unit
     - 44; 123
     - -109.2; -26.9
   * - axi_clk to clk
     - 66
     - -207.2

The slices' misses come from the balance. It was made at SS, where the slices' registers (the
view's max_clock_tree_path after the pin) came within -10.5 to +13.2 ps of the top's median; at FF
the slices' pins came 262 to 292 ps after the port and the top's median register 528.5 ps, so their
registers (the FF view's min_clock_tree_path, 182.7 ps, after the pin) came 54 to 84 ps early. The
slice's own tree is mostly cells, and the top's has long wires, so the two scale differently between
the corners. Read from the slice's final database with its SPEF, its registers' latency runs from
303.5 to 426.3 ps (early) and 352.9 to 493.1 ps (late) at SS, and from 185.0 to 284.5 and 213.4
to 329.3 ps at FF.

What changed (eee7f48)
----------------------

``flow/dcoh/clock.tcl``:

- The registers on each root net are grouped, at most 16 within 40 um, behind a local buffer
  (``clk_group_N``, BUFx4f) at their middle before the tree is built. The builder then takes each
  group's buffer as it takes a clock gate, a subtree balanced with the others: 363 registers on
  ``clk_root_0_net`` behind 53 buffers, 12 on ``axi_clk_root_0_net`` behind 2.
- After the balance at SS, the slice taps move together, stage by stage, to where the worse of the
  worst hold slacks of the paths out of the slices and into them (from registers and partitions;
  ports are left out, since their input delays count from the ideal clock until the SDC is read
  again after the tree) is best over both corners; then the unit's tap, and then ``axi_clk``'s root
  delay against the crossings between the two clocks.

The tree step's own lines (make's run; a run in a work area of its own gave an identical
database):

.. code-block:: text

   clock: tree built, median arrival of the top's registers on clk 730.9 ps
   clock: slices +0 stages: hold out -76.3 ps, in 13.6 ps
   clock: slices +1 stages: hold out -59.8 ps, in -2.2 ps
   clock: slices +2 stages: hold out -45.6 ps, in -18.1 ps
   clock: slices +3 stages: hold out -31.4 ps, in -34.0 ps
   clock: slices +4 stages: hold out -17.3 ps, in -49.9 ps
   clock: slices moved by +3 stages, worst crossing hold -34.0 ps
   clock: unit +0 stages: hold out -47.0 ps, in 16.4 ps
   clock: unit +1 stages: hold out -32.7 ps, in 0.4 ps
   clock: unit +2 stages: hold out -18.4 ps, in -15.7 ps
   clock: unit +3 stages: hold out -4.0 ps, in -31.8 ps
   clock: unit moved by +2 stages, worst crossing hold -18.4 ps
   clock: slice taps 15/12/10/7 stages, unit tap 8 stages
   clock: axi_clk +0 stages: hold out -79.3 ps, in -56.3 ps
   clock: axi_clk +1 stages: hold out -65.3 ps, in -81.7 ps
   clock: axi_clk -1 stages: hold out -98.1 ps, in -30.9 ps
   clock: medians clk 941.4 ps, axi_clk 919.4 ps (253.6 before the delay)

The top's median before the partitions' delay fell from 772.0 to 730.9 ps. Before repair the
crossings' worst hold is -34.0 ps (slices) and -18.4 ps (unit), against -86.3 and -109.2 ps. After
the step's repair (11,739 hold buffers; 67,659 instances in all), read by an own script one corner a
session:

.. list-table::
   :header-rows: 1

   * - figure
     - this tree (eee7f48)
     - b0c53d5's tree
   * - setup, SS
     - WNS -23.3 ps, TNS -86.3 ps (``rst_n`` into the unit's ``port_rst_n``)
     - -485.3 ps before repair; repair stopped
   * - hold, FF
     - -70.5 ps on 617 endpoints: 428 top to top (scan inputs), 156 from ports
       (``acc_wdata_data`` into ``u_wdata_steer.held_data``), 29 from ``axi_*`` ports, 4 axi_clk to clk
     - -152.4 ps after 14,686 buffers, when it was stopped
   * - hold, SS
     - -69.0 ps on 165 endpoints (scan inputs, 124 top to top, 40 from ports)
     - not read
   * - crossings with the partitions
     - no hold miss at either corner
     - 3,308 endpoints at FF before repair

The flow's own report after the step reads setup WNS -8.4 ps, TNS -14.4 ps, with 137 endpoints
short of B0. The port misses are a matter of the port budgets: an input with 0 ps of minimum
delay from the mean clock arrival reaches a register clocked after the mean, with the late derate
on its clock. ``u_wdata_steer.held_data[0]``, at the bottom of the east strip, is clocked 53 ps
after the median at FF (576.0 against 523.0 ps), on a branch of the builder's tree that crosses
the slice column in its channels. Traced back through buffers to what drives them, the step's
11,739 hold buffers sit 4,503 on paths from ports, 6,197 on paths from the top's cells (scan
inputs among them), 999 on paths from the slices and 40 from the unit.

Scan chains by the built tree (a4c6453)
---------------------------------------

Of the 11,739 hold buffers above, traced forward to the pin that they feed, 4,773 end on a scan
input (SI) of an SDFH: the chains are stitched by place after global placement, before the tree
exists, so neighbours in a chain hang on different leaves, and with the launching flop on an earlier
leaf than the capturing one an SI pin, which has no logic ahead of it, fails hold. The tree step now
keeps each run of flops joined QN to SI between its first and last flop (the chain ends beside the
pins stay where ``post_global_place.tcl`` put them), cuts it into windows of 128 flops in its own
order, and within a window puts the flops of one leaf clock net together, leaves from the latest
clock arrival to the earliest. Read on the pre-repair database of the tree of eee7f48 (FF, one
corner):

.. list-table::
   :header-rows: 1

   * - window
     - hops between leaf nets (of 12,521)
     - scan inputs failing hold
     - scan wires' span
   * - stitched by place (before)
     - 9,358
     - 2,253 (worst -105.3 ps)
     - 138.6 mm
   * - 16
     - 5,773
     - 835
     - 95.9 mm
   * - 32
     - 4,280
     - 520
     - not read
   * - 64
     - 3,368
     - 332
     - 77.2 mm
   * - 128 (kept)
     - 2,960
     - 227
     - 76.5 mm
   * - 256
     - 2,693
     - 192
     - 77.8 mm

Within a window the leaves are compact, so the span falls as well. With the reorder in the tree
step (a4c6453, a work area of its own, same placement and views as above), the step's repair
inserts 7,304 hold buffers in place of 11,739, 588 of them on scan inputs; the flow's report after
the step reads setup -8.4 ps, TNS -14.1 ps (141 endpoints short of B0). The worst hold left,
-49.7 ps at FF, is a chain's start flop (``u_registers.g_counter[0].u_counter.count[43]``) clocked
69 ps after the mean that the port budget counts from: its clock gate, an ICGx1, drives a BUFx24
with 105.6 ps of slew. Registers on port paths are to stand within 30 ps of that mean at sign-off.

The unit's ECO stage
--------------------

``make eco-host_channel`` on the unit's detailed route of :doc:`seventh_pass` (8 threads), each
round after an extraction in a session of its own:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before the first round (route, extracted)
     - setup WNS -55.0 ps, TNS -4,288.4 ps; hold WNS -13.5 ps, TNS -273.7 ps
   * - first round, placement estimates on changed nets
     - setup -3.6 ps, hold +5.0 ps: 27 slew misses, 5 buffers and 24 cells resized for setup (247
       endpoints), 551 hold buffers (544 endpoints), a buffer after ``scan_en``; 622 cells new or
       moved, 624 wires removed
   * - first round's reroute
     - 4,912 violations after the first pass, none after the seventh; 44 min 32 s, 31.3 GB peak
   * - first round's reroute, extracted (second round's start)
     - setup WNS -30.9 ps, TNS -348.9 ps; hold WNS +0.7 ps, TNS 0
   * - second round
     - setup -3.8 ps on estimates: 6 slew misses, 2 buffers, 12 cells resized (35 endpoints), 11
       hold buffers; 31 cells new or moved, 43 wires removed
   * - second round's reroute
     - 666 violations after the first pass, none after the fourth; 37 min 25 s, 31.5 GB peak

``make final-host_channel`` then wrote the unit's first GDS (8 minutes), and ``make
views-host_channel`` its views from the final database, one corner a session: max_clock_tree_path
431.4 ps at SS, min_clock_tree_path 205.3 ps at FF (the estimate from its global route read 492.0
ps at SS).

The unit's first full sign-off run
----------------------------------

``signoff run signoff/host_channel.toml -j 4`` on the GDS and final database above (8856414's
configuration; 95 minutes): 19 checks pass, among them placement, size, grid, design, crossings,
LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), macros, equiv, rtl,
parasitics, corners, routing, bench, coverage, power, gatesim (20 of 20), drc (55 of 275 windows
drawn) and mutants. The rest:

.. list-table::
   :header-rows: 1

   * - check
     - figure and cause
   * - slack
     - setup -29.4 ps at SS in ``func`` (10 of 29,632 endpoints, -181.8 ps in all;
       ``u_s0_drsp.count_q[2]`` to ``u_tx.out_flit_q[399]``), outputs -8.6 ps (8 of 2,325,
       ``u_data_pool.out_line`` to ``sp_hdata_data``); hold met at every corner (+1.1 ps). The ECO's
       second round read -3.8 ps on placement estimates and found no move for these paths.
   * - electrical
     - 41 pins over the slew limit at SS (40 at FF), worst 397.9 ps against 320 ps at the SE pins of
       ``u_sp_ddata.u_port_gate``'s clones, which ``scan_en`` reaches through the chains' enable
       buffers; ``scan_out[3]`` meets logic with no port buffer.
   * - ir
     - static drop 3.07% on VDD (21.5 mV at ``u_request_queue.u_ram.g_macro[1].u_regfile``) and 1.88%
       on VSS against the partition's 0.5%, over the 44 M6 pin shapes of each supply: the request
       queue's register files, at the architecture's 2 mW each, sit on a grid that does not reach
       them densely enough.
   * - structure
     - 18 constant outputs and 20 unread inputs: the flit's bits [15:14] and CRC field [543:528]
       (Interface, link flits), ``scan_mode`` and ``sp_drsp_slice``. Listed under ``[[allow]]`` with
       their reasons afterwards; ``--only structure`` then passes (7 of 7).
   * - sdc, exceptions, clocks, constrained
     - not judged: the timing audit had not ended after 60 minutes. ``patience = 3`` is now set for
       the unit, and the four checks were run again on their own (below).
   * - record
     - no full run with ``--record`` yet, since the level fails.

The run's figures: 57,141 cells synthesized, die 26,264 um2, core 25,874 um2, cell area 11,701 um2,
wire 945.3 mm, power 93.9 mW (the activity of the top's bench), setup slack -0.0294 ns, hold
+0.0011 ns. The own floorplan check on the final database (``DATABASE=...6_final.odb``) reads
54.2% utilization against the routed target of 54% and 7.0% SLVT (5,412 of 77,062 cells); the B0
gap (``scripts/b0_gap.tcl``, the flow's final SPEF, SS) is 689 endpoints under 43.4 ps, 18 failing
at A0, with 2,509 distinct cells on their paths against the 3,082 (4%) that B0 may disturb.

The top with the unit's final views
-----------------------------------

With the unit's final views (and the slice's of 3529aa3, named on make's command line as
``VIEWS_coherence_slice``), ``make global-route-dcoh`` ran the top from its floorplan (a4c6453,
6 threads): placed timing +78.1 ps after repair. The tree step moved the slice taps by four stages
(worst crossing hold -27.1 ps before repair) and the unit's by three (+2.1 ps); the unit's pin came
at 566.7 ps, the slices' at 616.3 to 639.9 ps, and the top's median register at 951.9 ps (axi_clk
943.2 ps). The scan ordering left 2,923 of 12,521 hops between leaf nets (9,324 before) and
75.0 mm of scan wire (139.0 mm before).

Global routing then took 22 extra passes and 33 min 40 s to end with no overflow (usage 18.5%:
M3 26.7%, M5 22.3%, M7 11.7%). The overflow had stood at 16,899 after five passes, 9,898 after
ten, 7,769 after fifteen and 2,686 after twenty on the tree of eee7f48 (run stopped there), almost
all of it vertical, in the east strip at mid-height (x 320 to 400 um, y 250 to 350 um) and over
the slice column's centre (x 200 to 240 um, y 250 to 500 um). Counted from pin boxes on the tree
step's database, about 2,050 nets with a pin in the east strip cross its mid-height.

The routes that removed the overflow are long: timing on the global route read setup -905.1 ps at
SS on 791 endpoints (TNS -63.1 ns), where the tree step had read -8.4 ps. The worst is the end of a
slice chain, ``u_slice3/scan_out[3]`` into ``u_registers.g_counter[0].u_counter.count[42]/SI`` beside
its port in the north strip, which met with +261.8 ps on placement parasitics: its 370 um across
the slice column were routed round. The step's setup repair made no progress on the worst path (-693.2 ps
after its first 47 passes and still after 2,290, TNS -62.4 ns), and the run was stopped there.

The slice's ECO stage, two rounds
---------------------------------

``make eco-coherence_slice`` on the slice's route of :doc:`fifth_pass` (0ff23ec), with the stage
as committed (two rounds, hold repair on; 6 threads), run while no other detailed route ran. The
first round repeated the separate work area's run of :doc:`seventh_pass` to the cell:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before the first round (route, extracted)
     - setup WNS -108.8 ps, TNS -6,433.4 ps; hold WNS -61.0 ps, TNS -4,081.9 ps
   * - first round, placement estimates on changed nets
     - setup +0.5 ps, hold +5.0 ps: 1,202 hold buffers (707 endpoints), buffers after ``scan_en``
       and ``scan_in[2]``; 1,345 cells new or moved, 1,372 wires removed
   * - first round's reroute
     - 10,326 violations after the first pass, 939, 601, 45, 3, 3, none after the seventh;
       1 h 12 min, 22.7 GB peak
   * - first round's reroute, extracted (second round's start)
     - setup WNS -240.8 ps, TNS -32,535.6 ps; hold WNS -0.7 ps
   * - second round, placement estimates on changed nets
     - setup +0.4 ps, hold +5.0 ps; 114 cells new or moved, 279 wires removed
   * - second round's reroute
     - 3,090 violations after the first pass, 235, 162, 3, 1, 1, none after the seventh; 41 min,
       22.7 GB peak

``make final-coherence_slice`` wrote its GDS, and ``make views-coherence_slice`` its views, one
corner a session.

The slice's sign-off after the two-round stage
----------------------------------------------

``signoff run signoff/coherence_slice.toml -j 6`` on the new GDS (44 minutes): 22 checks pass
(structure, design, crossings, LVS, parasitics, corners, equiv, bench, coverage, power, routing,
macros, exceptions, constrained, sdc, drc, mutants, rtl among them); open, each on its row of
``signoff/pending``: slack, clocks, electrical, ir, gatesim and record.

.. list-table::
   :header-rows: 1

   * - check
     - first GDS (3529aa3, one round, no hold repair)
     - after the two-round stage (8856414's flow)
   * - setup, SS
     - -196.3 ps, 320 endpoints, -16.86 ns
     - -152.7 ps, 353 endpoints, -13.07 ns (``u_channels.drsp_used[2]`` to ``s1_line[32]``)
   * - outputs, SS
     - -37.3 ps, 3 endpoints
     - -100.6 ps, 2 endpoints (``arsp_data[339]``)
   * - hold, FF
     - -61.1 ps, 434 endpoints
     - met in ``func``; -21.3 ps on 28 scan enable pins in ``shift``
   * - slew, SS
     - 273 pins, worst 570 ps
     - 403 pins, worst 830.3 ps at ``scan_enable_4_34/A``
   * - port registers' arrival, SS
     - 68.8 ps from the mean (79 of 2,396)
     - 69.4 ps (75 of 2,396)
   * - IR drop
     - 1.02% VDD, 0.98% VSS
     - 1.03% VDD, 0.98% VSS

Hold repair on the routed database works; setup does not close by ECO: each round's repairs are
judged by placement estimates on the nets that they change, and the slice's misses are on paths
whose routed wires read far slower than those estimates. The scan enable's slew grew because the
ECO's buffer after the ``scan_en`` port, a BUFx4f, now drives the chains' enable buffers across the
slice. The slice's views from this database: max_clock_tree_path 435.0 ps at SS, min_clock_tree_path
185.6 ps at FF.

The unit's four timing-audit checks, run again on their own with ``patience = 3`` (``--only
sdc,exceptions,clocks,constrained``, 94 minutes): sdc (20 of 20), exceptions and constrained pass;
clocks fails one item of ten, the port registers' clock arrival, up to 66.6 ps from the mean at SS
(33 of 4,339 over 53.2 ps; worst ``u_s0_ddata.port_data_q[238]``, early), a row of
``signoff/pending``.

The top is being run again from its floorplan with both partitions' final views; its tree step
moved the slice taps by four stages (worst crossing hold -30.5 ps), the unit's by four (0.0 ps) and
axi_clk's root by two (-77.1 ps). Its later steps are not part of this record.
