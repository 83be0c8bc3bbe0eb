Seventh pass: the ECO's second round, the unit's first full detailed route, the top's trunk
==========================================================================================

These runs start from the slice's routed database of :doc:`fifth_pass` and :doc:`sixth_pass`
(0ff23ec's route), the unit's global route of 7d662d8 and the top's synthesized netlist of
2437dba. The commit named with each figure is the one the run was made over. Timing is at the slow
corner (SS) for setup and at the fast corner (FF) for hold; figures resting on the fakeram and
fakeregfile views are estimates, since those views are typical only.

The ECO's second round
----------------------

The slice's reroute of :doc:`sixth_pass` with ``ECO_HOLD=1`` (1,202 hold buffers, 1,345 cells new
or moved; routed clean in a separate work area) was extracted again in a session of its own and
read by the ECO script once more, stopped before its reroute (``ECO_STOP_BEFORE_ROUTE=1``, script
of 49f9c8f):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before the first round (0ff23ec's route, extracted)
     - setup WNS -108.8 ps, TNS -6,433.4 ps; hold WNS -61.0 ps, TNS -4,081.9 ps
   * - first round, on placement estimates for changed nets
     - setup WNS +0.5 ps; hold WNS +5.0 ps (slew: 71 buffers in 87 nets; setup: 15 buffers, 54 resized; 1,202
       hold buffers)
   * - first round's reroute, extracted
     - setup WNS -240.8 ps, TNS -32,535.6 ps; hold WNS -0.7 ps, TNS -0.7 ps
   * - second round, on placement estimates for changed nets
     - setup WNS +0.4 ps, hold WNS +5.0 ps: 6 slew buffers, 28 setup buffers, 69 cells resized, 14
       hold buffers; 114 cells new or moved, 327 nets touched, 279 wires removed

The worst path after the first reroute is the one that sign-off read at -196.3 ps on the landed
ECO (``fix_line_eq`` to ``last_fields[12]``), now at -240.8 ps. It runs through ``wire13953``, a
BUFx12f that the slew repair put at x 124 um beside its driver (``_47635_`` at x 135.5 um), and
the 43 um wire from it to ``place6943`` (x 81.4 um). Both cells stand where the repair put them
(the legalized database has them there); what differs is the wire. On placement estimates the
BUFx12f's net carries 16.0 fF and the next stage takes 63.5 ps; routed, 28.4 fF and 121.8 ps.
Hold, which the first round repaired, stayed within 1 ps once routed; setup, which the repairs
estimate, did not.

``make eco-LEVEL`` (49f9c8f) therefore runs the stage twice, each round after an extraction in a
session of its own: the second round reads the first one's extracted result, so every net it
judges by an estimate is one that it changes itself (114 cells on this database, against 1,345 in
the first). A round that changes nothing leaves out the reroute. Hold repair is on by default
(``ECO_HOLD=0`` turns it off), since the 1,345-cell reroute routed clean. The full two-round stage
has not run on the committed slice yet: both detailed routes need the machine's memory beside the
unit's route of this pass.

A check that the stage's loop of repairing again after each legalization (tried first) would help
found nothing to do: legalization moved no new buffer away from where the repair put it, and the
timing read after legalization equalled the repair's own (+0.5 ps). It was not kept.

Coverage and mutants of the partitions
--------------------------------------

Each partition is judged through the top's bench, as it stands in the top. Its configuration ran
only the workload (``+test=workload``), while the top's ran all ten of its runs. With the same ten
runs in ``designs/coherence_slice.json`` and ``designs/host_channel.json``:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants (all)
     - mutants (control)
   * - slice, workload only (:doc:`sixth_pass`)
     - 87.9%
     - 83.6%
     - 17 of 30
     - not reported
   * - slice, ten runs
     - 99.3%
     - 98.1%
     - 26 of 30
     - 18 of 20
   * - unit, ten runs
     - passes
     - passes
     - 24 of 30 (bar 85%)
     - passes
   * - unit, ten runs with the new cases
     - 100%
     - 100%
     - 30 of 30
     - 19 of 20
   * - top, ten runs with the new cases
     - 99.6%
     - 98.9%
     - 27 of 30
     - 18 of 20

(``signoff run signoff/LEVEL.toml --only coverage,mutants``, tree of 49f9c8f.) The slice's
survivors are ``sr_arrive`` stuck at 0 in ``snoop_fwd``, bit 27 of ``fill_returned``, the way-select
compare of ``way_ce`` stuck at 1 and a tag-compare bit of entry 9; in control, ``dreq_send`` and
``ddata_wait`` stuck at 1. The unit's six survivors are in ``hc_pool`` (a reset in the response
pool's pair turn, the snoop pool's single-slot packing and one bit of its head data),
``hc_packer`` (one bit of ``response_after``), ``hc_snoop_pool`` (the barrier's slice select) and
``hc_header_queue`` (a bit of the head count). The unit's configuration also needed the slices'
SRAM models, since its bench is the top's.

Three new cases in the bench catch them. ``case_pair_turns`` (run ``races``) times a snoop miss of
slice 3 behind its GO, alone and among a burst of slice 2's GOs, and allows the burst two cycles
(13 and 14 cycles; with the pair turn stuck, 28). ``case_credits_held`` (run ``limits``) now grants
8 response credits beyond the first 32 and checks that the agent spends every credit while
responses wait, and that a backlog of requests leaves two to a flit once credits return.
``case_snoop_pool_full`` (run ``limits``, each slice) keeps the snoop pool full with snoops to
lines with the high address bits set, hits behind GOs and then misses arriving alone after GOs.
The one survivor left, a lost reset of the request merge's ``first_q``, only changes which slice
group the merge serves first after reset; the interface leaves the order between slices free, so
no test pins it. The ten runs take 20.7 s of simulation together (``limits`` grew from 8,083 to
11,175 cycles), and the workload's figures are unchanged.

The assertions' reset guard
---------------------------

Gate-level simulation of the slice failed because an assertion of the host channel unit fires at
the first clock edge, before reset has acted: its guard is the unit's own reset register, which
starts random. A guard that only reset can set (a bit cleared by its initializer and set while
reset is low, read by the assertions alone) was written for the unit's five asserting modules.
Synthesis leaves no trace of that bit, but the netlist still changed: 56,210 cells against 57,141,
since the new code moves the numbering of Yosys's internal objects and ABC's mapping with it. The
original RTL synthesized again gave the committed netlist exactly (the same hash with source
positions stripped), and the thread count made no difference. Any edit of the unit's RTL therefore
redoes its layout from synthesis, so the guard waits for the RTL freeze, where it goes in with the
other last changes; the unit's detailed route of this pass was kept.

Views with a built tree
-----------------------

The top's tree is balanced against the partitions' latency, so it needs views that carry it. The
slice's views now come from its final database (3529aa3): max_clock_tree_path 432.2 ps at SS and a
min_clock_tree_path of 182.7 ps at FF, one corner a session. The unit has no final database, so
``scripts/block_views.tcl`` takes ``STAGE=5_1_grt`` and writes views with the built tree's latency
from placement estimates (491.99 ps at SS), which are estimates of the final ones. The top was
placed with these views (``VIEWS_coherence_slice`` and ``VIEWS_host_channel`` on make's command line,
6 threads): placed timing +73.7 ps after repair, as with the interim views.

The top's clock tree
--------------------

With the real views, the stock tree builder put the partitions' five clock pins and the 612 clock
gates on one macro tree over the whole die. Its figures, from the tree step's database before
repair (``CTS_SNAPSHOTS=1``, placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - tree
     - slices' clock pins
     - top's registers (median)
     - worst setup
     - worst hold
   * - stock builder
     - 739.5 to 815.3 ps, slew 233.6 to 451.3 ps
     - 1,274.1 ps (p5 1,237.9, max 1,478.7)
     - -735.1 ps
     - -1,225.6 ps (axi_clk to clk)
   * - own trunk, tree ahead of the muxes (first try)
     - 1,173.5 to 1,187.8 ps
     - 957.5 ps
     - not read
     - not read
   * - own trunk, root buffers after the muxes
     - 514.4 to 538.0 ps; the unit 437.3 ps
     - 957.1 ps (772.0 before the root's delay)
     - -485.3 ps before repair
     - -229 ps before repair (7,680 endpoints)

The slices' pins came so late because nothing can stand over the column, so the builder's wires
ran across the slices unbuffered. ``flow/dcoh/clock.tcl`` now takes the partitions' clock pins off
the clock before the tree is built and hangs them afterwards on chains of its own: a repeater above
slice 0 and one in each channel below it, a tap from each repeater to its slice's pin with delay
stages that bring the four pins within 23.6 ps of each other, and a line of two repeaters along the
north strip to the unit's pin. Each partition's pin is then delayed, or the top's root is, so that
the partition's registers (its view's max_clock_tree_path after the pin) are clocked with the top's
median register: the slices' registers came within -10.5 to +13.2 ps of it and the unit's -27.8 ps.
axi_clk's root is delayed to clk's median (946.4 against 957.1 ps).

Two things in the root had to change first. Placement's repairs had cloned the clock mux and
buffered the clk port's net; the muxes and the clock ports' nets are now marked untouched after
global placement. The tree builder then cloned the mux itself and built a tree ahead of it, with 18
of its delay buffers, so that the mux's own output came 695 ps after the port; each mux now drives
one root buffer, and the builder starts after it.

The top's own tree is still too slow and uneven. The builder balances the 363 registers on the root
against the 612 clock gates' subtrees with 150 delay buffers, which puts the median at 772 ps, and
the root's registers on long nets got its wire buffers: ``u_registers.write_seen`` is clocked 749 ps
after the port at FF through ``wire16987`` (92.5 ps), where its axi_clk launch comes at 518 ps, hence
-207 ps of hold. Hold repair after the tree was stopped after inserting 14,686 buffers (-152.4 ps
left); setup was -485.3 ps on clock gate enables of ``u_south_ddata`` before repair. The top's tree
needs its registers off the root net (behind a gate or a local buffer) and less latency before it
goes on to routing; it was left at the tree step. Clock gate clones of at most 32 sinks in place of
64 (the 612 gated nets hold 2 to 64 sinks) made it no better: 164 delay buffers and a median of
788.6 ps, so 64 stays. Building each net alone (``-clk_nets`` with the root, every gate's output and
a three-stage chain ahead of the root's registers) took the builder's delay buffers away and the
median to 669.9 ps before the root's delay, but the gated branches were then not balanced: clock
arrival at the top's registers spread from 647.0 to 1,047.5 ps (p5 to p95, SS) and hold read -305
ps at SS and -251 ps at FF before repair, worse than with the builder's balancing. It was not kept.

What sets the latency is visible in the trunk's own figures: the repeater line down the column
takes 60 to 79 ps a stage on placement estimates (127 um crossings estimated on M5's resistance),
so slice 3's pin comes 297 ps after slice 0's, and every tap waits for it. Partitions' registers
then come about 865 ps after the port, and the top's registers are delayed to meet them. A star
from the north strip (one driver a channel, the short branches delayed) would take most of those
297 ps off every clock in the top.

The slice's supply drop
-----------------------

The sign-off run of :doc:`sixth_pass` read 1.02% of drop on VDD and 0.98% on VSS against the
partition's 0.5%. Its node voltages (``ir/VDD.voltage.csv``) put only 93 of 121,746 VDD nodes and
94 VSS nodes beyond 0.5%, in six spots between y 70 and 110 um, each at the tree's BUFx24 buffers
and dummy loads:

.. code-block:: text

   clkbuf_3_3_0_clk_regs  VDD  7.17 mV   (47.3, 77.5)
   clkbuf_3_2_0_clk_regs  VDD  7.17 mV
   delaybuf_22_clk        VSS  6.85 mV
   clkbuf_leaf_33_clk     VSS  6.85 mV

The rest of the slice stays well inside the budget (0.15 mV on average). The fix is local: more
strap or via capacity where the clock buffers stand, or weaker clock buffers there. It changes the
slice's grid and so waits for the slice's next run from its floorplan.

The unit's detailed route
-------------------------

``make route-host_channel`` on 7d662d8's global route (8 threads, alone on the machine's memory
with the top's smaller runs beside it; the router counted a peak of 29.25 GB). Violations after each pass:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 16
     - 22
     - 29
     - 34
     - 42
     - 43
   * - violations
     - 42,258
     - 10,239
     - 8,628
     - 1,126
     - 500
     - 390
     - 209
     - 128
     - 100
     - 72
     - 25
     - 9
     - 8
     - 1
     - 0

The first three passes took 39, 41 and 34 minutes on eight threads; from the fifth on, each took 3
to 11 minutes at little more than one thread's load, since every violation left lies in one spot:
x 20 to 40 um, y 0 to 10 um, where 387 of the unit's south-pair data inputs (``sp_ddata_data``)
enter over 30 um of the bottom edge and 2,114 cells stand, 1,272 of them BUFx2 hold buffers on
those inputs. The last one, after pass 42, is a short between VDD and ``data_in[522]`` on M3 at
(27.99, 6.19). Spreading those pins along the edge, and fewer hold buffers on input ports (a
shorter tree in the unit), would take the load off that corner.
The 43rd pass cleared it after about 40 minutes: no violations, 4 h 34 min in the router (16,989
s), 29.95 GB at the step's peak, no antenna violation after the flow's repair (``5_route.odb`` of
7d662d8's global route, ``route.done``).

Its first extraction, in a session of its own as the ECO stage makes it (``5_3_fillcell.spef``), read
by an own STA session with the functional SDC, each corner alone:

.. code-block:: text

   HC SS: setup WNS -55.0 ps TNS -4215.0 ps; hold WNS -0.7 ps TNS -0.7 ps
   HC FF: setup WNS 146.3 ps TNS 0.0 ps; hold WNS -13.5 ps TNS -268.8 ps
   worst setup  u_tx.out_flit_q[29]$_DFF_P_/D   -55.02
   worst hold   u_s0_ddata.fifo_q[312]$_DFF_P_/SI  -13.53 (FF)

These are the figures that the unit's ECO stage starts from; it has not run yet, and the unit has no
GDS or sign-off run.
