Twelfth pass: the top routed, to GDS and sign-off
================================================

Every level now has a routed database and a GDS made by ``make``. The partitions' final databases
and views are those of :doc:`tenth_pass` and :doc:`eleventh_pass` (the same content, rebuilt from an
empty build folder); the top went on from its global route of 65be21e (:doc:`eleventh_pass`) with
``make route-dcoh`` and ``make final-dcoh`` at 6 threads, over 5c8ff10 with the working tree's
Makefile. Figures resting on the fakeram and fakeregfile views are estimates, since those views are
typical only, and the top's own timing is through the partitions' Liberty views, not flat.

The top's detailed route
------------------------

``make route-dcoh`` took 1 h 40 min (31.2 GB peak, alone on the machine). The router read 16,371
violations after its first pass, 3,002 after the second and 104 after the fourth, and 12 remained
after its 64 passes; antenna repair found none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12.
   Viol/Layer          M5     M6
   EOL                  3      0
   Metal Spacing        6      0
   Short                0      1
   eolKeepOut           2      0
   Total wire length = 1515915 um.

Eleven of the twelve are M5 spacing and end-of-line rules between a signal wire and the end of one
of the top's M5 VSS straps, where the straps stop at slice 0's and slice 1's top and bottom edges
(y 371.5 and 498.4 um, x 233 to 244 um; ``slice_rst_n[0]``, ``slice_rst_n[1]`` and three nets of
the same pin group). The twelfth is an M6 short between a net and slice 1's obstruction at
(347.8, 331.8) um. The route uses M3 for 580 mm, M4 373 mm, M5 306 mm, M6 168 mm, M7 64 mm and
M2 24 mm, with 696,515 vias.

The first ``make final-dcoh`` stopped in the GDS merge, since the top's flow call gave KLayout no
GDS for the two partitions (``LEF Cell 'host_channel' has no matching GDS/OAS cell``). The project's
Makefile now passes both partitions' final GDS as ``ADDITIONAL_GDS`` to the top's flow, and the
second call made ``6_final.gds`` with both partitions in it.

Areas
-----

From each level's final database (standard cells include taps; fill and decaps apart):

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um2)
     - standard cells (um2)
     - macros (um2)
     - utilization
   * - ``coherence_slice``
     - 224.640 x 116.928
     - 25,895.0
     - 7,419.2 (51,654 cells)
     - 6,112.7 (10)
     - 52.3%
   * - ``host_channel``
     - 107.712 x 243.840
     - 25,874.0
     - 11,847.3 (82,078 cells)
     - 2,179.1 (11)
     - 54.2%
   * - ``dcoh``
     - 411.264 x 555.648
     - 227,369.1
     - 9,882.4 (68,322 cells)
     - 131,331.3 (5 partitions)
     - 62.1%

The top's outline is 1.351 to 1, its SLVT share 7.3% (3,887 of 53,104 cells), and
``check_floorplan`` on its final database passes but for the chain lengths (six of the top's chains
hold 2,032 to 2,099 flops).

The top's sign-off run
----------------------

``signoff run signoff/dcoh.toml -j 4`` ran on the GDS. Its DRC, at four windows at a time, had done
70 of 471 windows after 38 min, which would have taken it past the working day, so the run was
stopped there and its remaining checks were run with ``--only`` in runs of their own: ``drc`` at
11 windows at a time, ``routing,mutants,levels,goals,faults,record``, and ``bench,goals``. So every
check has run on this GDS, but in parts, and no one run has judged them all. The stopped run's
results for the checks it finished:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, grid, parasitics, corners, power, coverage, macros, bench,
       exceptions, constrained, sdc, gatesim, lvs
     - pass (LVS: 7 of 7; gatesim: 20 of 20)
   * - structure
     - failed on 31 unread inputs (``axi_wdata[31:5]``, ``axi_wstrb``) and on the 36 names of the
       link ports' allowances, which match nothing at the top, where the host channel unit is a
       block; passes with the configuration below
   * - crossings
     - failed on 34 unlisted crossings from partition outputs that the partitions tie to 0
       (``dreq_entry[5]`` of each slice, ``lnk_tx_flit[15:14]`` and ``[543:528]`` of the unit),
       whose views give them a constant function; passes with the configuration below
   * - equiv, rtl
     - failed on the 26 partition scan inputs, which the top's chains drive from their own flops
       where the RTL takes them from the ports; pass with the configuration below
   * - electrical
     - 0 of 13: slew 1,902 pins over at SS, worst 1.965 ns at the response merge's clock gates'
       SE pins; capacitance 12 pins, worst 69.0 fF against 46.08 fF at
       ``u_registers.g_counter[0].u_counter.count_high[10]``; 26 ``scan_out`` ports meet logic with
       no buffer (the thirteenth item, from ``--only electrical`` again, since the stopped run wrote
       no report)
   * - slack
     - 16 of 30, figures below
   * - clocks
     - 8 of 13: port registers' clock arrival up to 120.7 ps from the mean at SS (297 of 1,301
       over 53.2 ps), 90.4 ps at TT, 72.6 ps at FF; clock slew 83.5 ps at TT on 8 register clock
       pins (``u_wdata_steer.held_data[508]``) against 60 ps
   * - ir
     - 3.71% on VDD and on VSS against 2.5%, all 4,098 nodes beyond 2.5% in the 5 um strip west of
       the host channel unit (x 0 to 20 um, y 280 to 440 um). Beside the unit (y 254.4 to 498.2 um) the
       strip has one M5 strap of each supply (VDD at x 0.97 um) and no M6 strap or via up to M8, so
       its rails are fed along that strap from the unit's ends

The configuration changes, each from a finding of this run: the RTL keeps bits [4:0] of a register
write and takes every write strobe as 4'hF (interface document, Registers), so those 31 inputs are
listed as unread; the link ports' allowances are dropped, since the top reads the unit as a block;
the tied partition outputs are a ``static`` crossing with their reason; and a partition's scan
inputs are held at 0 in the comparison beside ``scan_en``, since with ``scan_en`` at 0 they reach
only the deselected scan inputs of its chains' first flops. ``--only structure,crossings`` then
passed 7 of 7 and 5 of 5, and ``--only equiv,rtl`` 6 of 6 each (``ports`` of ``[[inserted]]``
takes only the top's ports: ``u_slice*/scan_in*`` there was refused).

The checks run apart, on the same GDS:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - drc (``--only drc -j 11``, 55 min)
     - 3 of 4: M5.S.2 (vertical M5 spacing, 40 nm) at 4 places at (238.43, 371.47) and
       (243.89, 371.47) um, the router's violations at slice 1's edge; the deck ran on 471 of the
       die's 2,352 windows, and 184,053 markers of 16 rules that stock blocks break too are not judged
   * - routing
     - 5 of 9: the router's 12 violations, by rule (EolKeepOut 2, SpacingEndOfLine 3, spacing 6 on
       M5; one M6 short at slice 1)
   * - mutants
     - pass; survivors at ``hc_snoop_pool.sv`` line 55, ``top_counter.sv`` line 41,
       ``hc_packer.sv`` line 111, and, in control logic, ``dreq_send`` stuck at 1 in slice 3's
       channels and slice 3's ``reset_n`` stuck at 1 at ``snoop_ahead``
   * - bench, goals
     - pass (goals need the bench's figures, so they ran with it)
   * - levels
     - fails: neither partition has a passing run of its own on its GDS
   * - record
     - fails: ``runs/signoff.csv`` has no row for the top
   * - faults
     - N/A, none listed

Slack by mode and corner, from the run's timing tables (worst, total negative, failing endpoints):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - output hold
   * - func, SS
     - -191.7 ps, -17.65 ns, 364 of 32,867
     - -124.7 ps, -4.89 ns, 95
     - -34.1 ps, 11 of 1,180
   * - func, TT
     - -7.7 ps, -0.01 ns, 2
     - -77.9 ps, -3.68 ns, 129
     - -31.0 ps, 19
   * - func, FF
     - +73.0 ps
     - -54.9 ps, -5.25 ns, 555
     - -29.6 ps, 58
   * - shift, SS
     - +4,731.9 ps
     - -203.7 ps, -12.18 ns, 153 of 46,064
     - -35.7 ps, 12
   * - shift, TT
     - +5,078.9 ps
     - -131.5 ps, -8.26 ns, 190
     - -31.5 ps, 22
   * - shift, FF
     - +5,310.3 ps
     - -93.9 ps, -10.23 ns, 840
     - -29.0 ps, 57

The partitions' own slack on their final databases, from ``--only slack`` runs of this pass
(``signoff/coherence_slice.toml`` and ``signoff/host_channel.toml``; setup WNS and TNS, hold WNS;
shift setup has over 4.7 ns everywhere):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - slice setup
     - slice hold
     - unit setup
     - unit hold
   * - func, SS
     - -152.7 ps, -13.07 ns (353 of 17,995); outputs -100.6 ps (2)
     - +7.0 ps
     - -29.4 ps, -0.18 ns (10 of 29,632); outputs -8.6 ps (8)
     - +4.3 ps
   * - func, TT
     - +43.0 ps; outputs -17.6 ps (1)
     - +8.3 ps
     - +107.2 ps
     - +7.2 ps
   * - func, FF
     - +153.5 ps
     - +0.9 ps
     - +153.7 ps
     - +1.1 ps
   * - shift, SS
     - met
     - +7.0 ps
     - met
     - +4.3 ps
   * - shift, TT
     - met
     - -5.3 ps, -18.2 ps in all (9 of 26,713)
     - met
     - +7.2 ps
   * - shift, FF
     - met
     - -21.3 ps, -305.9 ps in all (28)
     - met
     - +1.1 ps

Output setup is met at the top in every mode and corner. The worst setup path runs from the response merge's
place flag of slice 2 to an accelerator response data register, through two long nets in the east
strip, each driven by a small buffer (``place16761``, BUFx5, 212.6 ps; ``place16430``, BUFx2 on
42.3 fF, 264.0 ps into the next gate). The top repairs nothing after global routing and has no ECO
rounds, so its drivers are sized on placement estimates. The worst hold paths cross from ``clk`` to
``axi_clk`` along the scan chain (``u_registers.g_counter[12].u_counter.count[16]`` to
``u_axi_slave.awaddr_held[2]/SI``), and the output hold misses are at ``scan_out`` ports. By
endpoint, the functional hold misses at SS are the read data crossing from the registers (``clk``)
to the AXI slave (``axi_clk``; 32 D pins and 7 SI pins), the response merge's own registers (23 D,
10 SI) and scan hops in the south data queue and the write data steer; at FF the response merge's
registers lead (79 D, 26 SI), then the same crossing (32 D). The tree step left the ``axi_clk``
crossing at -101.9 ps before its hold buffers (:doc:`eleventh_pass`); why the routed crossing
misses again has not been traced.

Of the 1,902 slew misses at SS, 488 are the response merge's place registers' D pins, 341 the
input pins of placement's buffers, 267 the slices' ``awdata_data`` pins and 260 clock gate SE pins:
long routed nets that the top repairs nowhere after global route. The worst are on ``scan_en``'s
net. Placement repaired it into a buffer chain, but its last buffer (``load_slew23943``, BUFx16f)
now drives 117 SE pins over 244 um of the east strip (y 151 to 395 um), 97 of them the tree step's
clock gate clones (``flow/lib/gate_clones.tcl``), which join their originals' SE and ENA nets after
that repair. ``scan_mode``'s net reaches 1.445 ns at ``column_feed_16_3/A``, unrepaired since it
ends on the dont_touch clock muxes.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl`` in OpenSTA, both partitions' final netlists under
the top's, each of the five copies with its own SPEF) was run for the first time here. Its first
version stopped before any timing (OpenROAD's ``read_verilog`` wants a technology), so it runs in
``sta`` now. It then counted 5,461 unannotated drivers in every run: all of them drive nothing (the
tree's dummy loads, the register files' unused read bits, the unread AXI inputs). The check now
counts only drivers with loads, and partly annotated ones, and fails on any; ``make
flat-timing-case``, which leaves slice 0's parasitics out, fails it on 48,528 drivers.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (WNS, TNS)
     - hold (WNS)
   * - func, SS
     - -216.0 ps, -86.06 ns
     - -124.7 ps
   * - func, FF
     - +38.2 ps, 0
     - -66.2 ps
   * - shift, SS
     - +4,254.7 ps, 0
     - -203.7 ps
   * - shift, FF
     - +4,923.6 ps, 0
     - -93.9 ps

The flat worst setup paths are the enables of the top's write data port clock gate
(``acc_wdata_valid`` to ``u_wdata_steer.u_port_gate.u_icg/ENA``, -216.0 ps; the B0 gap run through
the views reads -148.6 ps for the same path at SS) and the response merge (-191.7 ps, as through the
views); the flat TNS adds the partitions' own misses (the slice's -13.17 ns four times). On the
flat path the input arrives 500 ps after a clock latency of 988.8 ps, while the clock gate, which
feeds a subtree of the port's 512 data registers, is clocked at 672.1 ps and asks 61.2 ps of setup:
the enable has 140 ps for its logic. The views give the path 67 ps more than the flat netlist
since the SDC's input budget is counted from the register whose clock arrives nearest the mean of
the linked design's registers (``at_mean_arrival`` of the sign-off command's SDC helpers): through
the views those are the top's own registers, and the reference pin's clock arrives at 923.0 ps;
flat, the partitions' registers are among them, and it arrives at 988.8 ps.

.. code-block:: text

                        988.75  988.75   clock network delay (propagated)
                        500.00 1488.75 v input external delay
     1   24.77   88.66   62.19 1550.95 v acc_wdata_valid (in)
     ...
                 59.81   18.72 1860.72 v u_wdata_steer.u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                        672.10 1735.90   clock network delay (propagated)
                        -61.22 1644.68   library setup time
                               -216.04   slack (VIOLATED)

The slice's worst path at sign-off, read again on its final database (SS, its own SPEF), shows what
limits it: its launch clock arrives 88.8 ps after its capture clock (459.7 against 370.9 ps, 31.8 ps
of it given back as reconvergence pessimism), and two nets take 195.5 ps (a BUFx3 on 50.7 fF,
588.9 ps of slew) and 120.3 ps (a BUFx16f on 44.8 fF, 361.7 ps) of wire delay:

.. code-block:: text

   place8813/Y (BUFx3_ASAP7_75t_L)         2   50.7  141.1   49.4  599.2 v
   _40511_/B (AND2x2_ASAP7_75t_SL)                  588.9  195.5  794.7 v
   wire13951/Y (BUFx16f_ASAP7_75t_R)       1   44.8   15.6   38.8 1364.1 v
   _46014_/B (OR3x1_ASAP7_75t_SL)                   361.7  120.3 1484.4 v
                                                           -152.7   slack (VIOLATED)

B0 gap and scan
---------------

``make b0-gap-dcoh`` on the top's final database: 900 endpoints under 43.4 ps (364 failing at A0),
6,853 distinct cells on their paths, against 2,124 (4% of 53,104). ``make scan-shift-dcoh`` shifts
a pattern through all 32 chains flat, through the partitions' own netlists, on the global-route
database and on the final one.
