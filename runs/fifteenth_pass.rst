Fifteenth pass: two filter faults in the slice, make signoff, and the unit's setup met
======================================================================================

The build folder was empty again (a new machine), so both partitions were rebuilt from synthesis on
the RTL and flow of this pass, each at its pinned thread count (slice 6, unit 8, top 6). The top was
taken to global route on interim views of the slice. Figures resting on the fakeram and fakeregfile views are estimates, since those
views are typical only.

Two filter faults
-----------------

Both faults leave the filter below the state that the accelerator holds, so that a later host snoop
is answered from the filter without reaching the accelerator and a DirtyEvict of the line ends
locally with its data dropped.

The first is a race between a host snoop and the GO of an upgrade (RdOwnNoData, or RdOwn with its
line sent first) of a line that the accelerator holds shared. The snoop looks the filter up before
the GO writes E or M, reaches the accelerator, and the accelerator's RspI then writes I. A GO picked
in S0 after the snoop's entry is written marked the entry (``no_write``) and kept that answer out of
the filter, but a GO picked while the snoop was in S1 or S2 found no entry to mark, and S2's field
write cleared the mark. S2 now sets the mark as it writes the snoop's fields when a GO wrote the
snoop's set and hit way in the snoop's S1 or S2 cycle (``snoop_no_write`` in
``rtl/coherence_slice.sv``, loaded by ``rtl/slice_table.sv``).

The second is GO-S for a RdOwnNoData. The accelerator got GrantE, as the specification asks, but the
GO wrote the way with its own state, S. The GO stage now registers the state to write
(``go_grant_q``): E for GO-S of a RdOwnNoData, the GO's own state otherwise.

The testbench has a new run, ``+test=grant_races``, written from the specification. It sweeps the
spacing between the snoop's flit and the GO's flit from six cycles before to ten after, for
RdOwnNoData and RdOwn with GO-E and GO-M and SnpInv or SnpData, again with both snoop entries held by
slow snoops so that the racing snoop waits inside the slice, and sends GO-S for RdOwnNoData from I
and from S. After each race a SnpInv must reach ``acc_snp`` and a DirtyEvict must bring its line to
the host. The reference model now takes GO-S for RdOwnNoData as E and lets a grant stand over the
answer of a snoop that was live when the GO was sent.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=grant_races``
   * - before (e45f534's slice)
     - fails at spacing -1 (GO picked while the snoop is in S2), at -23 (S2) and -22 to -20 (S1) with
       the snoop entries held, and for GO-S from I and from S
   * - after (f1894eb)
     - passes; all 16 bench items pass

On f1894eb the top's function group (``signoff run signoff/dcoh.toml --only
lock,design,bench,coverage,mutants -j 4``) passes: bench 16 of 16, lines 99.74% (1,906 of 1,911),
branches 99.07% (638 of 644), mutants 28 of 30 and 18 of 20 in control with the four survivors that
the README lists. ``make reset-xcheck`` passes. The testbench still has gaps here: random traffic
never sends a GO while a snoop of its line is live, and whether a snoop that reached the accelerator
saw the filter before or after a GO of the same cycle is not judged.

Sign-off target and the top's crossing waiver
---------------------------------------------

``make signoff`` now builds every level to GDS with its ECO rounds, runs the sign-off command on the
slice, the unit and then the top, the own checks, and B0's ECO, sign-off and flat timing. Each part
writes one line to ``build/signoff/summary.txt``, and the target fails unless every line is a pass,
so SIGNOFF OPEN fails a level. ``make check-signoff-case`` (in CI) shows the summary failing on a part
whose make fails and on a part that wrote no line. Only the unit's part (``make
verdict-host_channel``) ran in this pass.

The top's static crossing waiver named the whole ``dreq_entry`` of each slice and the unit's whole
``lnk_tx_flit``, though only ``dreq_entry[5]``, ``lnk_tx_flit[15:14]`` and ``lnk_tx_flit[543:528]``
are tied. It now names those bits alone, in ``signoff/dcoh.toml`` and ``signoff/dcoh_b0.toml``. The
top has no final database of this pass, so the crossings check has not run on the new entry.

The unit
--------

The ECO stage's output-port buffers now stand beside their drivers instead of at the pin. At the
pin, the chain's last flop drove the whole wire to the buffer: 0.407 ns of slew at the buffer and
-54.6 ps of output setup at ``scan_out[1]`` in the fourteenth pass. Apart from that and the slice's
RTL, the unit's flow is the fourteenth pass's, and its figures up to the detailed route repeat
exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - fourteenth pass (d78cd84)
     - fifteenth pass (143f852)
   * - placed, SS
     - +12.8 ps
     - +12.8 ps
   * - tree
     - +1.8 ps, 7,704 hold buffers
     - +1.8 ps, 7,704 hold buffers, 712 clones
   * - global route
     - no overflow, +0.8 ps
     - no overflow, +0.8 ps (FLW-0009 0.779)
   * - detailed route
     - clean, 2 h 05
     - clean after 8 passes (38,928 after the first), 1 h 08 min, 29.9 GB
   * - ECO round 1 (extracted)
     - setup -49.5 to -40.8 ps, hold -21.0 to +0.1 ps
     - setup -49.5 to -27.6 ps, hold -21.0 to +0.5 ps; 435 cells new or moved
   * - ECO round 2 (extracted)
     - not run
     - setup +10.2 ps, hold +1.1 ps; 49 cells
   * - sign-off setup, SS
     - output setup -54.6 ps
     - +10.0 ps (TT +101.9, FF +149.7)
   * - sign-off hold
     - -12.9 ps SS (``rst_n`` to ``u_rx.ev_rx_snoop``)
     - -7.8 ps SS (9 endpoints), -2.2 ps TT (3), -2.5 ps FF (16), all from input ports
   * - slew pins over 320 ps, SS
     - 11, worst 0.407 ns
     - 10, worst 0.373 ns at ``u_snoop_pool.u_pool.out_data[161]/D``

``make verdict-host_channel`` (``signoff run signoff/host_channel.toml -j 8``) on this GDS:

.. code-block:: text

   SIGNOFF OPEN host_channel (not signed off): 24 passed; open: ir, slack, clocks, electrical,
   record; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  slack     hold/func/SS: -0.007838 ns, scan_in[0] to u_data_queue.write_q[3]/SI; 9 of 30123
   OPEN  clocks    port_skew/func/SS/clk: 0.10251 ns (at most 0.05319),
                   u_snoop_pool.u_pool.out_data[103]/CLK at 0.489, mean 0.3865; 908 of 4343 over
   OPEN  ir        drop/VDD 0.536 %, 3.75 mV at delaybuf_20_clk; drop/VSS 0.574 % at delaybuf_31_clk

Routing, DRC, LVS, equivalence, gatesim, bench, coverage (100% lines and branches through the top's
bench), mutants, power (97.2 mW at TT, an estimate), crossings, structure, sdc, constrained,
exceptions and the rest pass. ``make check-floorplan-host_channel`` passes (SLVT 7.9%), and ``make
scan-shift-host_channel`` passes on this GDS (6 chains).

Every hold miss starts at an input port, and the ECO's session read hold +1.1 ps on its own
extraction. The SDC times the ports from a register clock pin near the mean clock arrival, which
``at_mean_arrival`` picks in each session from the corners loaded. A flow session with SS and FF
loaded, as the ECO's is, picked ``u_s1_dreq.port_data_q[16]`` on this GDS (read back with
``write_sdc``); sign-off loads one corner a run and picked
``u_s0_ddata.port_data_q[431]`` at SS (0.3575 ns on the early path). A hold margin for input ports in
the ECO would cover that, but OpenSTA can neither replace nor unset an input delay with a reference
pin once set, so the stage cannot tighten the ports' budget for its repair and restore it before it
writes the SDC. Not changed in this pass.

The port skew is new in this form: 908 port registers over 53.2 ps, the worst of them late, not
early, at the snoop pool's output data registers (489 ps against a mean of 386.5 ps). The tree step
counts 3,590 port registers where sign-off counts 4,343, and delays early leaf nets only, so these
late output registers are left as the tree built them. The fourteenth pass's sign-off run never
reached this check, so when this began is not known.

The slice
---------

The slice was synthesized with the fixed RTL and rebuilt on the fourteenth pass's flow.

.. list-table::
   :header-rows: 1

   * - stage
     - fourteenth pass
     - fifteenth pass (f1894eb)
   * - placed, SS
     - +57.7 ps
     - +18.7 ps, 14 endpoints short of B0
   * - tree
     - -11.7 ps (``u_aw_gate``), 555 clones, 3,165 hold buffers
     - -0.0 ps, 478 clones, 3,803 hold buffers, 64 delay links made BUFx4, 25 leaf nets delayed
   * - global route
     - 117 overflow, oscillating
     - 39 overflow after 30 passes (31 after 20, 24 after 15), 17 min
   * - detailed route
     - stopped after 3 passes (14,387)
     - 35,706, 12,359, 11,122, 2,640, 1,704 ... 38 after pass 15, 5 from pass 30 on

The 39 overflow and the last 5 route violations sit where they sat before: at the high line-buffer
half's pin corner, x 64 to 66 um, where its read data leaves the pins and crosses the M5 strap pair
in front of the pin edge (66.204 um), and one M3 spacing at the macro's obstruction at (60.19, 47.38)
um. The detailed route had not ended when this pass closed (pass 39 of at most 64, 5 violations, two
shorts on M2 and M4 and three M3 spacings at x 65.7 um, y 62.4 to 63.4 um), so the slice has no ECO,
GDS or sign-off run of this pass.

The global-route step's repair again acted on an estimate that a fresh session does not show. After
``repair_design`` (239 buffers on 153 nets) and the incremental route, the step read setup
-441.5 ps on 1,054 endpoints (``u_table.g_entry[26].line_q[17]``), its ``repair_timing`` ended at
-318.1 ps (909 cells resized, 50 buffers), and its last figure was -290.5 ps. The written database
with its guides (``read_guides``, ``estimate_parasitics -global_routing``) in a session of its own
reads +18.6 ps and TNS 0. A try to repeat the step's sequence from the first route's guides stopped
at once: ``repair_design`` found no complete route tree in read guides (RSZ-0074 on
``u_table.victim_line[9]``), so the in-session state could not be rebuilt and the cause is still
not found.

The top on interim views
------------------------

With the unit's final views and the slice's views from its global route of this pass (``STAGE=5_1_grt``,
one corner a session; the Liberty has the global route's parasitics, so the top's figures are
estimates), the top was taken to global route on its flow of this pass (``make global-route-dcoh
VIEWS_coherence_slice=...``). Placed: +118.4 ps, no endpoint short of B0, 92 hold buffers. After the
tree: -68.7 ps and TNS -57.4 ns before its repair ran out (15 endpoints, worst
``u_host_channel/lnk_tx_ready``), 543 gate clones, 43 output ports buffered, 62 leaf nets delayed,
6,035 hold buffers with -13.1 ps left at ``u_wdata_steer.held_data``, 255 endpoints short of B0; the
balance step moved the slices by +3 stages (crossing hold -13.6 ps), the unit by +5 (+31.0 ps) and
``axi_clk`` by -1 (-78.4 ps). Global route (CUGR): 5,325 overflow, against 4,861 in the eleventh
pass. Nothing after the global route was run.

What is still open
------------------

- The slice: the end of its detailed route, its ECO rounds, GDS, sign-off run and views, with the
  pin corner's crowding.
- The unit: hold on input ports against sign-off's reference pin, ten slew pins, port skew at the
  snoop pool's late output registers, and IR drop at the tree's delay buffers.
- The top on both partitions' new views, its crossings check on the narrowed waiver, flat timing,
  B0 and a whole ``make signoff`` run.
