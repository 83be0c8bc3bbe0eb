Runs
====

Placed timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, the RTL's clock gates, 5%
derates, 10% on the typical-only macros and 30 ps of setup uncertainty, with ideal clocks and
placement parasitics. The B0 gap counts the endpoints, and the distinct cells on their paths, that
have less than 43.4 ps of slack and so fail at 1.0204 ns. Figures that rest on the fakeram and
fakeregfile views are estimates, since those views are typical only. The commit is the one that
the runs were made over, with the RTL and flow files of the working tree.

.. list-table::
   :header-rows: 1

   * - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - utilization
     - cells
     - B0 gap (endpoints, cells)
     - commit
     - record
   * - ``coherence_slice``
     - global placement
     - -128.7
     - -11,399
     - not timed
     - not run
     - not run
     - 62.8%
     - 42,350
     - 699, 1,644
     - f91edfd
     - :doc:`slice_first_placement`
   * - ``coherence_slice``
     - placement, after repair
     - +3.1
     - 0
     - not timed
     - not run
     - not run
     - 62.8%
     - 42,350
     - 183, 585
     - f91edfd
     - :doc:`slice_first_placement`
   * - ``coherence_slice`` (24 entries, 207 x 111 um)
     - global placement
     - -55.6
     - -4,478
     - not timed
     - not run
     - not run
     - 53.2%
     - 38,999
     - 449, 1,285
     - 8ada0b9 and working tree
     - :doc:`slice_resized_placement`
   * - ``coherence_slice`` (24 entries, 207 x 111 um)
     - placement, after repair
     - +2.6
     - 0
     - not timed
     - not run
     - not run
     - 53.3%
     - 39,010
     - 281, 784
     - 8ada0b9 and working tree
     - :doc:`slice_resized_placement`
   * - ``host_channel``
     - floorplan, grid failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 42,098 (synthesis)
     - 
     - f91edfd
     - :doc:`host_channel_floorplan`
   * - ``host_channel`` (82 x 233 um)
     - floorplan, grid passes with ties unplaced
     - 
     - 
     - not timed
     - not run
     - not run
     - 
     - 44,783 (synthesis)
     - 
     - b497a36 and working tree
     - :doc:`host_channel_grid`
   * - ``host_channel`` (82 x 233 um)
     - global placement, columns 10 um up
     - -58.9
     - -289
     - not timed
     - not run
     - not run
     - 56.4%
     - 49,536
     - 210, 538
     - b497a36 and working tree
     - :doc:`host_channel_placement`
   * - ``host_channel`` (82 x 233 um)
     - placement, after repair, columns 10 um up
     - +1.1
     - 0
     - not timed
     - 6,461 (global route)
     - not run
     - 56.6%
     - 49,639
     - 137, 330
     - b497a36 and working tree
     - :doc:`host_channel_placement`
   * - ``host_channel`` (82 x 233 um)
     - placement, after repair, columns 28 um up
     - +0.2
     - 0
     - not timed
     - 6,076 (global route)
     - not run
     - 56.5%
     - 49,468
     - 163, 392
     - b497a36 and working tree
     - :doc:`host_channel_placement`
   * - ``host_channel`` (82 x 233 um)
     - placement, after repair, columns 28 um up
     - +8.7
     - 0
     - not timed
     - not run
     - not run
     - 62.1%
     - 58,721
     - 111, 416
     - b5d7718
     - :doc:`host_channel_placement`
   * - ``dcoh``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 29,717 (synthesis)
     - 
     - f91edfd
     - :doc:`cell_counts`
   * - ``dcoh`` (interim host channel unit views)
     - placement, after repair
     - -53.8
     - -94
     - not timed
     - 177,584 (global route)
     - not run
     - 
     - 34,980
     - 38, 131
     - b497a36 and working tree
     - :doc:`top_first_placement`
   * - ``dcoh`` (interim host channel unit views, channels blocked)
     - placement, after resize (repair stopped)
     - -432.9
     - -34,104
     - not timed
     - 194,854 (global route)
     - not run
     - 10.7 to 19.3% by region
     - 35,842
     - 526, 1,346
     - 1752b96 and working tree
     - :doc:`top_second_placement`
   * - ``coherence_slice`` (24 entries, slice reset register)
     - placement, after repair
     - +65.9
     - 0
     - not timed
     - not run
     - not run
     - 53.6%
     - 39,166
     - 0, 0
     - b3c74eb
     - placed report ``placed_repair.txt``
   * - ``coherence_slice``
     - clock tree, after repair
     - -0.3
     - -0.3
     - 2,472 hold buffers, not all repaired
     - GRT-0229 at 25% adjustment
     - not run
     - 58.4%
     - 45,320
     - 150, 593
     - 051833f
     - :doc:`partition_trees`
   * - ``host_channel`` (82 x 233 um)
     - clock tree, repair
     - not reached
     - 
     - 13,919 hold buffers, RSZ-0060
     - not run
     - not run
     - 64.0% placed
     - 61,457 placed
     - 8, 53 placed
     - 35be743
     - :doc:`partition_trees`
   * - ``host_channel`` (82 x 310 um)
     - clock tree, after repair
     - -15.4
     - -69.3
     - 7,828 hold buffers
     - not run
     - not run
     - 56.6%
     - 75,063
     - 575, 2,583
     - 051833f
     - :doc:`partition_trees`
   * - ``dcoh`` (interim partition views, reset copies, chains started at their pins)
     - placement, after repair
     - +6.0
     - 0
     - not timed
     - see record
     - not run
     - not judged
     - 35,412
     - 31, 116
     - 051833f
     - :doc:`top_third_placement`
   * - ``coherence_slice`` (225 x 117 um)
     - clock tree, after repair
     - +0.2
     - 0
     - 3,481 hold buffers
     - 229 at global route (15% held back); 45 at 10%
     - not run
     - 51.4%
     - 44,819
     - 165 after the tree
     - ece43c7
     - :doc:`second_outline`
   * - ``host_channel`` (82 x 321 um, density 0.62)
     - global route
     - +0.1 after the tree
     - 0
     - 6,836 hold buffers
     - 77,856
     - not run
     - 53.9%
     - 73,340
     - 486 after the tree
     - ece43c7
     - :doc:`second_outline`
   * - ``dcoh`` (374 x 513 um, interim partition views)
     - placement, after repair; global route
     - +128.5
     - 0
     - not timed
     - 49,828 (ten passes)
     - not run
     - not judged
     - 36,525
     - 0, 0
     - ece43c7
     - :doc:`second_outline`
   * - ``host_channel`` (108 x 244 um, density 0.54)
     - clock tree, after repair
     - +2.9
     - 0
     - 2,645 hold buffers
     - not run
     - not run
     - 53.1%
     - 72,921
     - 133 after the tree
     - f53272a
     - :doc:`second_outline`
   * - ``host_channel`` (108 x 244 um, density 0.54)
     - global route, after repair
     - +0.9
     - not read
     - -21.8 ps, TNS -149.6 ps (scan inputs)
     - 0
     - not run
     - not measured
     - not counted
     - not measured
     - f53272a
     - :doc:`second_outline`
   * - ``dcoh`` (400 x 544 um, interim partition views)
     - placement, after repair; global route
     - +43.2
     - 0
     - not timed
     - 38,269 (ten passes)
     - not run
     - not judged
     - 36,715
     - 1, 6
     - f53272a
     - :doc:`second_outline`
   * - ``coherence_slice`` (225 x 117 um, hold repaired to the end)
     - global route, setup repair (stopped in hold repair)
     - -51.4 at global route, +0.2 after the tree
     - not read
     - 5,191 hold buffers after the tree, met
     - 33 (10% held back)
     - not run
     - 51.9%
     - 46,529
     - 165 after the tree
     - 5217b89
     - :doc:`third_pass`
   * - ``host_channel`` (108 x 244 um, hold repaired to the end)
     - detailed route, stopped in its first pass (DRT-0255)
     - +0.5 at global route, +2.9 after the tree
     - not read
     - -77.7 ps, TNS -1,532 ps at global route (scan inputs); 6,985 hold buffers after the tree
     - 0 (30 passes)
     - not reached
     - 54.3%
     - 77,261
     - 133 after the tree
     - d131b68
     - :doc:`third_pass`
   * - ``dcoh`` (411 x 556 um, interim partition views)
     - global route; clock tree stopped in legalization (DPL-0036)
     - not read
     - not read
     - not timed
     - 13,686 (ten passes)
     - not run
     - not judged
     - not counted
     - not measured
     - 5217b89
     - :doc:`third_pass`
   * - ``host_channel`` (513918a placement)
     - global route, 10% held back, setup repair
     - +1.0 (FLW-0009)
     - not read
     - left to the ECO stage
     - 0
     - not run
     - not measured
     - not counted
     - not measured
     - 2804352
     - :doc:`fourth_pass`
   * - ``coherence_slice`` (513918a placement)
     - detailed route, stopped in pass 12
     - not read
     - not read
     - not timed
     - 84 at global route
     - 536 after pass 11
     - not measured
     - not counted
     - not measured
     - f5d694c
     - :doc:`fourth_pass`
   * - ``dcoh`` (411 x 556 um, interim partition views)
     - global route (ten passes), nets across the slice column split by row
     - +41.8 placed
     - 0 placed
     - not timed
     - 2,411
     - not run
     - 61.0% placed
     - 36,905 placed
     - 1 endpoint placed
     - 2437dba
     - :doc:`fourth_pass`
   * - ``coherence_slice`` (line buffer clear of the straps)
     - global route, setup repair
     - +0.5 after the tree
     - 0 after the tree
     - met after the tree (+5.0)
     - 0
     - not run
     - 51.5% after the tree
     - 45,291 after the tree
     - 129, 452 after the tree
     - 0974b83
     - :doc:`fourth_pass`
   * - ``coherence_slice`` (writeback pins level with the line buffer)
     - detailed route (28 passes), before the ECO stage
     - -108.8 extracted
     - -6,433.4 extracted
     - -61.0 extracted
     - 0
     - 0 (router)
     - 51.7% after the tree
     - 45,800 after the tree
     - 219, 808 after the tree
     - 0ff23ec
     - :doc:`fifth_pass`
   * - ``host_channel`` (pin groups clear of the south corners)
     - global route, setup repair
     - +0.1 (FLW-0009)
     - not read
     - met after the tree
     - 0
     - not run
     - 54.0% after the tree
     - 76,405 after the tree
     - 221, 712 after the tree
     - 7d662d8
     - :doc:`fifth_pass`
   * - ``coherence_slice`` (ECO stage on 0ff23ec's routed database)
     - ECO repairs and legalization; reroute stopped (3,021,296 violations after its first pass)
     - +0.5 (changed nets from placement, the rest extracted)
     - 0
     - +5.0 after 1,202 buffers
     - not read
     - not converged
     - not measured
     - 47,256 (45,966 before), 1,345 new or moved
     - not measured
     - 4e9cf8c
     - :doc:`sixth_pass`
   * - ``coherence_slice`` (clock gate clones of at most 32, not committed)
     - clock tree
     - +0.6
     - 0
     - +5.4
     - not run
     - not run
     - not measured
     - 45,419
     - 240 endpoints
     - 0ff23ec and working tree
     - :doc:`sixth_pass`
   * - ``coherence_slice`` (clock gate clones of at most 16, not committed)
     - clock tree
     - +0.0
     - 0
     - -16.4 (RSZ-0064)
     - not run
     - not run
     - not measured
     - 48,024
     - 261 endpoints
     - 0ff23ec and working tree
     - :doc:`sixth_pass`
   * - ``host_channel`` (clock gate clones of at most 32, not committed)
     - clock tree
     - -4.9
     - -6.3
     - met (10,688 hold buffers)
     - not run
     - not run
     - not measured
     - 75,122
     - 177 endpoints
     - 7d662d8 and working tree
     - :doc:`sixth_pass`
   * - ``coherence_slice`` (ECO stage with its own extraction session, no hold repair)
     - ECO, reroute (7 passes, 58 min) and GDS by make; full sign-off run
     - -196.3 (sign-off, SS)
     - -16,860 (sign-off, SS)
     - -61.1 at FF (sign-off)
     - not read
     - 0 (router); sign-off drc passes on 56 of 276 windows
     - 51.9% (cells and macros over the core)
     - 46,054
     - not measured
     - 3529aa3
     - :doc:`sixth_pass`
   * - ``coherence_slice`` (ECO with hold repair, rerouted and extracted; second round, not rerouted)
     - ECO, second round before its reroute (separate work area)
     - -240.8 extracted; +0.4 on estimates after the second round
     - -32,536 extracted
     - -0.7 extracted; +5.0 on estimates
     - not read
     - 0 after the first round's reroute
     - not measured
     - 114 cells changed by the second round
     - not measured
     - 49f9c8f
     - :doc:`seventh_pass`
   * - ``dcoh`` (slice's final views, unit's views from its global route, own partition trunk)
     - clock tree, before repair (repair stopped)
     - -485.3 (placement parasitics)
     - -60,943
     - -229 (7,680 endpoints)
     - not run
     - not run
     - not measured
     - not counted
     - not measured
     - b0c53d5
     - :doc:`seventh_pass`
   * - ``host_channel``
     - detailed route (43 passes, 4 h 34 min), before the ECO stage
     - -55.0 extracted (SS)
     - -4,215 extracted
     - -13.5 at FF extracted
     - 0 (global route)
     - 0 after pass 43 (42,258 after pass 0)
     - not measured
     - 76,405 after the tree
     - not measured
     - 7d662d8's global route, a7a11dd
     - :doc:`seventh_pass`
   * - ``dcoh`` (slice's final views, unit's views from its global route; roots grouped, taps by hold)
     - clock tree and its repair
     - -23.3 (SS, own read); -8.4 (flow's report)
     - -86.3
     - -70.5 at FF (617 endpoints), 11,739 hold buffers
     - not run
     - not run
     - not measured
     - 67,659 instances
     - 137 endpoints
     - eee7f48
     - :doc:`eighth_pass`
   * - ``dcoh`` (as above, scan chains reordered by the tree)
     - clock tree and its repair (separate work area)
     - -8.4 (flow's report)
     - -14.1
     - -49.7 at FF (a chain's start flop from its port), 7,304 hold buffers
     - not run
     - not run
     - not measured
     - 63,127 instances
     - 141 endpoints
     - a4c6453
     - :doc:`eighth_pass`
   * - ``host_channel``
     - ECO stage (two rounds, 44 and 37 min in the router, 31.5 GB), GDS by make
     - -30.9 extracted after the first round; -3.8 on estimates after the second
     - -348.9 after the first round
     - +0.7 at FF after the first round
     - 0 (global route)
     - 0 after each reroute
     - 54.2% (cells and macros over the core)
     - 77,062
     - 689 endpoints, 2,509 cells (18 failing at A0)
     - 7d662d8's global route, 8856414
     - :doc:`eighth_pass`
   * - ``coherence_slice``
     - ECO stage (two rounds, 1 h 12 min and 41 min in the router, 22.7 GB), GDS by make; full sign-off run
     - -152.7 (sign-off, SS)
     - -13,070 (sign-off, SS)
     - met in func; -21.3 at FF in shift (sign-off)
     - not read
     - 0 after each reroute; sign-off drc passes on its windows
     - not measured
     - not counted
     - not measured
     - 0ff23ec's route, 8856414
     - :doc:`eighth_pass`
   * - ``dcoh`` (tree-step database of a4c6453; FastRoute, capacity 0.10, separate work area)
     - global route probe
     - -1,819.2 (global routes)
     - -101,962
     - -435.6
     - 0 after 18 extra passes (13 min)
     - not run
     - not measured
     - not counted
     - not measured
     - a4c6453
     - :doc:`ninth_pass`
   * - ``dcoh`` (as above, CUGR, capacity 0.10)
     - global route probe
     - -765.8 (global routes)
     - -12,491
     - -33.6
     - 6,237 (M4 and M6 in the east strip), 1 min 21 s
     - not run
     - not measured
     - not counted
     - not measured
     - a4c6453
     - :doc:`ninth_pass`
   * - ``dcoh`` (as above, CUGR, capacity 0.25)
     - global route probe
     - -5,504.8 (global routes)
     - -849,145
     - -32.9
     - 24,367
     - not run
     - not measured
     - not counted
     - not measured
     - a4c6453
     - :doc:`ninth_pass`
   * - ``dcoh``
     - global route by CUGR in the flow; detailed route stopped at half of its first pass (8,723 violations)
     - not read
     - not read
     - not read
     - 6,237
     - not finished
     - not measured
     - not counted
     - not measured
     - 32368f7
     - :doc:`ninth_pass`
   * - ``dcoh`` (interim views, pins 139.4 to 359.4 um, density 0.50, CUGR probe on the placed database)
     - global route probe
     - not timed
     - not timed
     - not timed
     - 5,158
     - not run
     - not measured
     - not counted
     - not measured
     - d593606
     - :doc:`eleventh_pass`
   * - ``dcoh`` (interim views, pins 9.4 to 489.4 um, density 0.40, as above)
     - global route probe
     - not timed
     - not timed
     - not timed
     - 882
     - not run
     - not measured
     - not counted
     - not measured
     - 56c66ca
     - :doc:`eleventh_pass`
   * - ``dcoh`` (as above, tree on the partitions' tree-step views)
     - detailed route probe, stopped by the kernel (31.1 GB) during its eighth pass
     - -401.4 (global routes, estimate)
     - -36,543
     - -73.0
     - 3,008
     - 15,379 after the first pass, 64 in the eighth
     - not measured
     - not counted
     - not measured
     - 56c66ca
     - :doc:`eleventh_pass`
   * - ``dcoh`` (slice's final views, unit's tree-step views, slew limit and scan_en repair)
     - global route
     - -445.9 (global routes, estimate)
     - -16,263
     - -29.2
     - 4,761
     - not run
     - not measured
     - not counted
     - 0 at placement
     - 65be21e
     - :doc:`eleventh_pass`
   * - ``dcoh`` (both partitions' final views, ``make global-route-dcoh``)
     - global route
     - -151.9 (global routes)
     - -8,359
     - -33.3
     - 4,861
     - not run
     - not measured
     - not counted
     - 0 at placement
     - 65be21e
     - :doc:`eleventh_pass`
   * - ``dcoh`` (both partitions' final views, ``make route-dcoh``, ``make final-dcoh``)
     - GDS, sign-off (SS setup, hold at SS and FF)
     - -191.7
     - -17,652
     - -124.7 (SS), -54.9 (FF)
     - (CUGR 4,861)
     - 12 after detailed route
     - 62.1%
     - 53,104
     - 900, 6,853
     - f90d55c
     - :doc:`twelfth_pass`
   * - ``dcoh`` flat (``make flat-timing``, all five partition copies with their own parasitics)
     - GDS, flat timing (func SS setup, hold at SS and FF)
     - -216.0
     - -86,055
     - -124.7 (SS), -66.2 (FF)
     - as above
     - as above
     - as above
     - as above
     - not counted
     - f90d55c
     - :doc:`twelfth_pass`
   * - ``host_channel`` (small-buffer tree, clones of 32 within 40 um, chains by the tree, macro grids)
     - GDS after the two-round ECO stage, sign-off (SS setup, hold at SS and FF)
     - -36.2
     - -275
     - +1.1 (SS), +2.8 (FF)
     - 0
     - 0 after detailed route (9 passes, 1 h 03 min); drc passes
     - 52.4%
     - 77,502
     - 202, 961
     - 01b162b
     - :doc:`thirteenth_pass`
   * - ``coherence_slice`` (the same flow)
     - global route, setup repair; detailed route not ended
     - -67.9 at global route
     - -2,569 at global route
     - met after the tree
     - 29
     - 37,081 after the first pass, 20 after the 22nd
     - 51.6% after the tree
     - 45,179 after the tree
     - 153, 567 after the tree
     - 581aeba
     - :doc:`thirteenth_pass`
   * - ``dcoh`` (the partitions' previous views, grid and clone changes)
     - global route
     - -138.6 after the tree
     - -4,905 after the tree
     - 8,256 hold buffers after the tree
     - not read
     - not run
     - 61.9% after the tree
     - 52,771 after the tree
     - 191, 726 after the tree
     - 581aeba
     - :doc:`thirteenth_pass`
   * - ``host_channel``
     - GDS, two ECO rounds, sign-off (OPEN)
     - +10.0 at sign-off
     - 0
     - -7.8 ps at SS on 9 input-port paths (sign-off)
     - 0
     - 0 (router), drc passes
     - 52.5%
     - 72,506
     - not run
     - 143f852
     - :doc:`fifteenth_pass`
   * - ``coherence_slice`` (fixed filter RTL)
     - detailed route, not ended (pass 39)
     - -0.0 after the tree; +18.6 at global route, fresh session
     - 0 at global route, fresh session
     - 3,803 hold buffers after the tree
     - 39
     - 5 after pass 30 to 39
     - not read
     - not read
     - 14 placed
     - f1894eb
     - :doc:`fifteenth_pass`
   * - ``dcoh`` (unit's final views, slice's global-route views)
     - global route
     - -68.7 after the tree
     - -57,357 after the tree
     - 6,035 hold buffers after the tree, -13.1 ps left
     - 5,325 (CUGR)
     - not run
     - not read
     - not read
     - 255 after the tree
     - 4e22d4e
     - :doc:`fifteenth_pass`
   * - ``coherence_slice`` (fixed filter RTL)
     - GDS, ECO round dropped, sign-off (FAIL)
     - -402.9 at sign-off
     - -135,500 at sign-off
     - -155.5 ps at SS on 32 endpoints (sign-off)
     - 39
     - 6 after pass 23 (the last)
     - 52.5%
     - 48,944
     - 1,224 failing at sign-off
     - 37c4e6e
     - :doc:`sixteenth_pass`
   * - ``dcoh`` (unit's final views, slice's global-route views)
     - GDS, Vt-swap ECO round, crossings, structure and placement checks
     - -573.9 extracted after the swaps (-631.3 before)
     - -1,856 extracted after the swaps
     - -92.6 ps extracted, TNS -30.5 ns
     - 5,325 (CUGR)
     - 2 after pass 64
     - not read
     - 383,437 with fill and taps
     - not read
     - 763591c
     - :doc:`sixteenth_pass`
   * - ``coherence_slice`` (third filter mend, register tree balanced)
     - GDS with no ECO (stock round dropped), sign-off (FAIL)
     - -100.9 at sign-off; -174.1 at global route before repair, -35.9 after
     - -20,210 at sign-off
     - -36.1 ps at FF on 121 endpoints (sign-off)
     - 0
     - 0 after pass 14
     - not read
     - 48,658 after the tree
     - 642 failing at sign-off
     - 5f9a6c1
     - :doc:`seventeenth_pass`
   * - ``dcoh`` (sixteenth pass's partition views)
     - global route with its repair and second CUGR route
     - -108.2 after the tree; -398.5 at global route
     - -1,111 after the tree; -3,377 at global route
     - met after the tree (13,976 buffers); -58.8 ps at global route
     - 6,935 (CUGR)
     - not run
     - 62.1% after the tree
     - 57,784 after the tree
     - 107 after the tree
     - 5f9a6c1
     - :doc:`seventeenth_pass`
   * - ``coherence_slice`` (delay links keep their delay)
     - GDS by make, first ECO round (Vt swaps) kept, second dropped; sign-off (OPEN)
     - -45.1 at sign-off; -200.9 at global route before repair, -37.9 after
     - -480 at sign-off
     - -41.1 ps at FF on 281 endpoints (sign-off)
     - 0
     - 0 after pass 18
     - not read
     - 45,536 after the tree
     - 25 failing at sign-off
     - 177146c
     - :doc:`eighteenth_pass`
   * - ``host_channel`` (register tree balanced, delay links)
     - tree, global and detailed route; ECO round 1 stopped in its reroute
     - +1.8 after the tree; +1.5 at global route; -62.5 extracted
     - -838 extracted
     - -29.2 ps extracted
     - 0
     - 0 after pass 6
     - not read
     - 70,490 after the tree
     - 104 after the tree
     - 177146c
     - :doc:`eighteenth_pass`
   * - ``dcoh`` (slice's seventeenth-pass views, unit's fifteenth-pass views)
     - global route with its repair and second CUGR route
     - -14.8 after the tree; -293.8 at global route
     - -59 after the tree; -952 at global route
     - met after the tree (6,354 buffers); -73.2 ps at global route
     - 5,453 (CUGR)
     - not run
     - 61.9% after the tree
     - 53,089 after the tree
     - 100 after the tree
     - a41ab69
     - :doc:`eighteenth_pass`
