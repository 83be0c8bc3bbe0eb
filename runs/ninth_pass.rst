Ninth pass: the top's global route by CUGR, the unit's reset-aware checks
========================================================================

These runs start from the top's tree-step database made at the end of :doc:`eighth_pass` (a4c6453's
flow, from its floorplan with both partitions' final views: the slices' views of 8856414's ECO
stage and the unit's of 8856414 on 7d662d8's route). Timing is at the slow corner (SS) for setup;
the hold figures are the worst over the loaded corners. Figures resting on the fakeram and
fakeregfile views are estimates, since those views are typical only.

Why the top's global routes went round the slice column
-------------------------------------------------------

A probe of the tree-step database in a work area of its own (FastRoute, the partitions' capacity
0.10 on M2 to M7, 10% of nets taken as critical, 6 threads) ended with no overflow after 18 extra
passes (13 min 13 s, 1,545,856 um of wire), and read setup -1,819.2 ps (TNS -101,962.3 ps) and hold
-435.6 ps on the global routes. The worst path is a slice chain's end,
``u_slice3/scan_out[2]`` into ``u_registers.g_counter[3].u_counter.count[44]/SI`` in the north
strip. Its three repeater nets have pins 135 to 172 um apart straight up the column (from slice 3's
north edge at y 117 um to the channel at y 252 um, to y 378 um, to the north strip), and read
520, 838 and 590 ps of wire delay. Their guides lie on M2 to M5 only, from x 239.97 to 352.83 um,
235.41 to 352.83 um and 122.55 to 237.12 um: each went through the east strip or the west channel
and back. No M7 guide of any net lies between x 150 and 300 um.

The global router's own gcell grid, read from the probe's database (``dbGCellGrid``, M7 has 9
tracks a gcell):

.. list-table::
   :header-rows: 1

   * - place
     - M7 tracks in use, of 9
   * - over slice 3 (200, 180 um) and (240, 180 um), over slice 1 (240, 310 um)
     - 9
   * - over the unit (60, 310 um)
     - 9
   * - east strip (370, 310 um)
     - 8
   * - channel between slices 1 and 2 (240, 249 um)
     - 4

The three nets were then routed alone (every other signal net taken out of a copy of the
database), FastRoute on M2 to M7:

.. list-table::
   :header-rows: 1

   * - case
     - M7 in use over slice 3, of 9
     - the three nets
   * - as placed
     - 9
     - round the column on M2 and M3
   * - fabric's M7 obstructions removed
     - 9
     - round the column
   * - the grid's supply wires removed
     - 9
     - round the column
   * - slice abstract without its M6 obstruction (a copy read for this case only)
     - 4
     - straight, one M7 guide each
   * - slice abstract without M5 and M6
     - 3
     - straight
   * - M8 allowed as well
     - 9
     - straight, on M8
   * - CUGR (``global_route -use_cugr``), abstract as made
     - 3 (capacity 6 left after the fabric's third)
     - straight, one M7 guide each

So FastRoute counts the routing layer above a partition's topmost obstruction as blocked when that
layer is the highest it may use: M7, the only layer the top has over the partitions, is closed to
it there, and every net between two rows of the slice column goes round the column. The column
feeds of :doc:`fourth_pass`, which lead such nets along a side channel, were the answer to the same
behaviour, before its cause was known. CUGR models the partitions as their abstracts describe them.

CUGR on the whole top
---------------------

Two probes of CUGR on the same database:

.. list-table::
   :header-rows: 1

   * - capacity
     - time
     - overflow left
     - wire (um)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
   * - 0.10 (the partitions')
     - 1 min 21 s
     - 6,237
     - 1,559,946
     - -765.8
     - -12,491.3
     - -33.6
   * - 0.25 (the top's placement setting)
     - 1 min 38 s
     - 24,367
     - 1,888,456
     - -5,504.8
     - -849,145.1
     - -32.9

The overflow at 0.10 is horizontal, on M4 (1,495 of the sampled units) and M6 (380), in the east
strip from x 340 to 400 um and y 200 to 300 um, where the merge and the accelerator pins are. The
worst path at 0.10 is the write data broadcast, ``u_wdata_steer.awdata_data[39]`` to
``u_slice0/awdata_data[39]``: an INVx4 driving 183.2 fF, 1,311.3 ps on the wire; the next ones are
the accelerator request fields to slices 2 and 3. Six nets were reported with a pin that the
routes do not reach (EST-0026: four counter bits in the north strip and one scan output's
repeater).

CUGR's incremental routes are FastRoute's: with the first route by CUGR, a repeater moved by 20 um
had its net routed again round the column (to x 348.27 um), with and without ``-use_cugr`` on
``-end_incremental``. The step's own repairs and antenna repair, which route incrementally, are
therefore left out at the top (``flow/dcoh/route.tcl``, 32368f7), and so is the port budgets'
correction that the repairs would judge. The ECO stage's incremental routes have the same limit.

The tree step's database read -19.3 ps in the step's own report and -121.5 ps when read again with
its SDC (``rst_n`` into the unit's ``port_rst_n``, whose view asks 207.9 ps of setup); the probes,
which read the level's SDC again after loading, start from -164.0 ps. The difference between the
step's report and a fresh read is not explained yet.

The top's global and detailed route in the flow
------------------------------------------------

``make route-dcoh`` on 32368f7 (6 threads) repeated the 0.10 probe's global route to the figure
(6,237 overflow left, same EST-0026 warnings). Its detailed route reached half of the first pass
after 25 minutes with 8,723 violations at 19.4 GB, and then stopped with the machine, so the top
has no detailed route yet.

The unit's checks and the reset
-------------------------------

The checks in five of the unit's queues were guarded by the unit's own reset, which starts random
in a gate-level run, so that the slice's gate-level runs failed at the first clock edge. A guard
that only a reset can set, as a register that synthesis sees, changed the unit's synthesized
netlist from 48,962 to 47,100 cells (the removed register shifts Yosys's numbering). With the guard
and the checks under ```ifndef SYNTHESIS``` (the flow's own define) and no line above them moved,
the netlist is byte for byte the committed one, synthesized both in a separate checkout and in
the project's own (822b040). The layout stages are now keyed by the synthesized netlist rather than
by the RTL, so that such an edit redoes synthesis only.

``signoff run signoff/coherence_slice.toml --only gatesim`` then passed 19 of 20 items: the final
netlist passes every test; the synthesized netlist fails ``reset_axi`` from all four starts ("main
traffic stopped during axi_rst_n", cycle 952). The equivalence check of the two netlists passed in
:doc:`eighth_pass`, so a difference in how the two simulate (the synthesized netlist has no tree
behind its clock gates) is suspected; it has not been shown.

Own checks on the slice's final database
----------------------------------------

``scripts/check_floorplan.tcl`` with ``DATABASE=`` the slice's ``6_final.odb``: utilization 52.3%
against the routed target of 52%, SLVT 7.1% (3,354 of 47,305 cells), five chains of 1,677 to 1,680
flops. ``scripts/b0_gap.tcl``: 901 endpoints under 43.4 ps (355 failing at A0), with 2,747 distinct
cells on their paths against the 1,892 (4%) that B0 may disturb.
