Seventeenth pass: the slice on the third filter mend, with its register tree brought to the gated one
=====================================================================================================

The slice's RTL changed once more (0661b78) for a third fault of the filter's snoop mark, so the
slice went back through every stage from synthesis, and the top's RTL changed with it (its snoop
merge returns a slice's credit at the ``acc_snp`` transfer). The unit's RTL is as at 8f32c0e and its
fifteenth-pass database stands. Each level ran at its pinned thread count (slice 6). Figures that
rest on the fakeram and fakeregfile views are estimates.

The RTL change
--------------

A host snoop that the accelerator took on ``acc_snp`` after the grant of its line left the filter
holding the granted state, although the answer gave the line up. The bench run that shows it,
``+test=held_snoops``, holds ``acc_snp_ready`` low across the grants of RdOwnNoData and RdOwn
upgrades (GO-E and GO-M one to four cycles after the SnpInv), and once holds ``acc_rsp`` instead. On
f1894eb's RTL all 32 held-snoop cases failed (the later snoop reached ``acc_snp`` and was answered
RspIHitSE); on 0661b78 they pass, as do the other eleven runs of the top's bench list. The
specification (Coherence table, the paragraph on the answer of a host snoop) states the rule.

The mutation run of the top (``signoff run signoff/dcoh.toml --only lock,design,bench,coverage,mutants``,
0661b78, 13 minutes at ``-j 4``) passed, with one survivor in the new logic: the compare of the
taken response's entry with the marking GO's entry, stuck at 1 (mutant 17, slice 2's entry 24). A
case was added to ``+test=held_snoops`` for it (56931cf): in one slice, another line's response is
taken while a marked SnpInv waits on ``acc_snp``, then the SnpInv, then the line's own grant, and the
filter must keep the grant. It passes on the RTL and fails on a copy with that mutation. In the
mutation run of the CI trial on 66ebdf1 the same draw left mutants 14, 20, 97 and 100, which the
README's table explains, and no longer 17.

The slice's tree
----------------

The sixteenth pass's routed setup misses were read path by path (1,244 endpoints of its extracted
database): the clock of the launching register came on average 160.5 ps after that of the capturing
one, and with that skew taken away 221 endpoints would still fail, the worst at -197.2 ps. The
misses are the filter stages (``s2_way_hit``, ``s2_way_valid``) into the table entries' fields and
into their clock gates' enables. On that database's tree the builder had delayed the plain
registers' tree by a chain of seven buffers at its root, to meet the gates' estimated insertion
delay: the plain registers' mean arrival was 413.6 ps against 335.7 ps for the gated ones at
placement parasitics.

``flow/lib/tree_balance.tcl`` now takes links of that chain out right after the tree, before the
scan reorder, while the plain mean stays more than half a link above the gated mean. On the
sixteenth pass's tree it took three links out (413.6 to 333.7 ps). The new RTL's tree came out
closer: 354.4 against 337.6 ps, and one link went. Both trees were taken to global route from the
same placement:

.. list-table::
   :header-rows: 1

   * - 0661b78's RTL, 6 threads
     - stock tree
     - root chain shortened by one link
   * - cells after the tree
     - 49,121
     - 48,658 (5,257 hold buffers)
   * - placed timing after the tree
     - -1.0 ps, 390 endpoints short of B0
     - -1.8 ps, 259 endpoints short of B0
   * - global route, before repair
     - -203.8 ps, 989 endpoints
     - -174.1 ps, 727 endpoints
   * - global route, after repair
     - -37.0 ps, TNS -438 ps (25 endpoints)
     - -35.9 ps, TNS -207 ps (9 endpoints)
   * - overflow
     - none
     - none

The sixteenth pass read -441.5 ps before its repair at global route and -290.5 ps after it. The
slice's detailed route went on from the second run.

The slice's detailed route came clean: 31,872 violations after the first pass, 732 after the sixth,
41 after the tenth and none after the fourteenth, in 1 h 25 min on 6 threads (22.4 GB), with the
top's placement running beside it. The sixteenth pass's route had ended at its 24th pass with 6
left at the high line-buffer half's pin corner. Extracted in a session of its own, the routed slice
read setup -100.9 ps (TNS -20.35 ns) and hold -36.1 ps (TNS -1.05 ns), against -402.9 and -155.5 ps
on the sixteenth pass's route.

The top, to global route on the old views
-----------------------------------------

The top's RTL changed in its snoop merge, and its global-route step gained a repair
(``flow/dcoh/post_global_route.tcl``) and a second CUGR route of the whole design in a session of its
own (``flow/dcoh/reroute.tcl``), since the flow's incremental routes are FastRoute's and a second
CUGR route in one session left 365,701 overflow on an unchanged design. On the sixteenth pass's tree
database that took the global-route estimate from -787.4 to -308.2 ps; the 969 ps net to
``u_slice3/areq_xtag[9]`` had been routed 728 um for 196 um of half-perimeter by CUGR itself, and
now has a repeater.

The top was then built from synthesis with ``make global-route-dcoh`` on the sixteenth pass's views
(the slice's global-route views and the unit's final views, both with the same pins as now), to try
the whole step before the slice's final views exist. Its tree step first stopped: hold repair put in
17,709 buffers and ran out (RSZ-0060). The new placement had put two ``axi_clk`` write-data flops of
the AXI slave next to the unit's north ``scan_in`` pins, so two chains began there, and the tap
search for the unit's clock counted those hops while ``axi_clk``'s tree was still some 600 ps early
(-208.4 ps of hold into the unit). It moved the unit two stages early, and every crossing out of the
unit then missed hold. The tap searches now count only ``clk``'s registers and the partitions' clock
pins (``flow/dcoh/clock.tcl``); ``axi_clk`` keeps its own search after its delay. With that the step
moved the unit 7 stages later (worst crossing hold 22.7 ps), met hold with 13,976 buffers and read
-108.2 ps after the tree (107 endpoints short of B0). The slices' crossings read -24.8 ps against the
sixteenth pass's -13.6 ps, which is where most of the extra hold buffers went.

.. list-table::
   :header-rows: 1

   * - top, old partition views, 6 threads
     - sixteenth pass
     - this pass
   * - after the tree
     - -68.6 ps, 54,149 cells
     - -108.2 ps, 57,784 cells
   * - first CUGR route
     - 5,325 overflow
     - 6,463 overflow
   * - repair on the routes
     - none
     - 358 buffers on 511 nets (slew, capacitance, long wires), 13 for setup
   * - second CUGR route
     - none
     - 6,935 overflow; setup -398.5 ps, TNS -3.38 ns, hold -58.8 ps on global-route parasitics

The step took 4 min 35 s (4.2 GB) and its second route another 5 minutes. The second route takes
other nets the long way through the east strip, so a further round of repair and route is the next
thing to try; the top's detailed route waits for the slice's final views.

The slice's ECO stage
---------------------

The stage's stock round on that route buffered and resized for setup, slew and hold: 783 cells new
or moved, 1,695 nets touched, 1,152 wires removed, setup +22.3 ps and hold +5.0 ps on placement
estimates of the changed nets. Its reroute stopped three times on DRT-1231 (a pin with no access
point, on nets it had not changed), began again from 17,994 violations after the third stop, and
ended its 16 passes with 4,888 (2,340 shorts, 1,786 end-of-line keep-outs, spread over the middle of
the slice). Extracted it read -397.7 ps, so ``scripts/eco_keep.sh`` dropped it, and make took the
detailed route on to GDS with no ECO cells. A round of Vt swaps alone (``scripts/route_swap_eco.tcl``
with a 25 ps margin, 4 threads, on the same extraction) kept 453 swaps, undid 206, and took setup
from -100.9 to -82.2 ps and TNS from -20.35 to -1.59 ns with no wire changed (SLVT 3,265 cells).

The stage now takes a script and settings for each round (``ECO_SCRIPT_LEVEL_N``,
``ECO_ARGS_LEVEL_N``). The slice's first round swaps Vt alone, and its second repairs ports, slew and
hold without setup repair (``ECO_SETUP=0``), so that its reroute carries only those cells.

Sign-off of the slice with no ECO
---------------------------------

``make verdict-coherence_slice`` on that GDS (22 minutes at ``-j 8``):

.. code-block:: text

   SIGNOFF FAIL coherence_slice (not signed off): 21 passed; failed: routing, drc, lvs; open: ir,
   slack, clocks, electrical, record
   fail setup/func/SS: -0.10094 ns, s2_valid to u_table.g_entry[15].g_request_fields.u_field_gate.u_icg/ENA; 642 of 18529
   fail output_setup/func/SS: -0.053348 ns, u_data.arsp_data[355] to arsp_data[355]; 8 of 1181
   fail hold/func/FF: -0.036129 ns, s2_way_tag[180] to s2_line[21]/SI; 121 of 18529 (SS -0.0117, TT -0.0301)
   fail slew/func/SS: 232 pins over; worst scan_enable_2_52/A 0.4525 ns (at most 0.32)
   fail port_buffers: scan_en, scan_in[1], scan_in[2], scan_in[3]
   fail port_skew/func/SS/clk: 0.10639 ns, u_channels.dreq_addr[4] at 0.4629, mean 0.3565; 154 of 2393
   fail drop/VSS: 0.53614 % (at most 0.5), 3.75 mV at clkbuf_4_10_0_clk (136.89, 88.02)
   fail pending/*: nothing fails under the pending row coherence_slice:routing: remove the row

Routing, DRC and LVS fail only on their pending rows, which described the sixteenth pass's shorts:
the checks themselves pass, and the rows are gone. Against the sixteenth pass, setup went from -402.9
to -100.9 ps (1,224 to 642 endpoints), hold from -155.5 to -36.1 ps, slew pins from 481 to 232, port
skew from 132.5 to 106.4 ps. VDD's drop passes now; VSS reads 0.536%. Equivalence, gatesim (24 of
24), bench, coverage, mutants, crossings, sdc, constrained, exceptions and the rest pass.

The new ECO stage through make
------------------------------

``make views-coherence_slice`` on the same route (66ebdf1, then 181d715): round 1, Vt swaps alone,
read -82.2 ps and TNS -1.59 ns extracted, exactly as the trial, and was kept. Round 2 first stopped in
``repair_design`` with RSZ-3006: the swap round had held the clock tree with ``dont_touch`` and wrote
its database that way, so a clock gate's enable could not be buffered. The swap round now releases
the tree before it writes (181d715), and the stage ran again from round 1 with the same result. Round
2 then added buffers at four input ports, repaired slew and hold (hold +5.0 ps on placement
estimates; setup untouched at -82.2 ps), and moved or added 487 cells on 953 nets. Its reroute
stopped on DRT-1231 (a pin with no access point, each time on a net it had not changed) three times,
after first passes of 5,848 and 1,751 violations, and was still running its last allowed attempt when
the pass ended; it was not read. The stock round's reroute behaved the same way, so the next thing to
look at is why pin access fails after these ECO placements, before more passes are given to the
router.
