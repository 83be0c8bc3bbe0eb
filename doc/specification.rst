Screech-DCOH specification
==========================

Screech-DCOH is the device coherence agent for one x16 port of a CXL accelerator attach controller. It sits between
the host's link layer on the west and the accelerator's 512 KB last-level cache on the east. Every cycle it takes one
68-byte flit from the host, turns it into snoops, responses and fill data, keeps an inclusive snoop filter over the
accelerator cache, runs the coherence protocol from one transition table, and packs device requests, snoop
responses and writeback data into outgoing flits. The process is ASAP7. A0 is signed off at 0.94 GHz (SS, 0.63 V,
100 C), and B0 is the same database closed at 0.98 GHz by a timing ECO.

What is seen at the ports and registers is in the interface document (``doc/interface.rst``), and the ports between
the partitions are in ``doc/partitions.rst``. This page explains how the agent works and why it is sized as it is.

Derived sizes
-------------

The clock is the flit rate. A x16 link at 32 GT/s moves 64 GB/s each way, which is 0.941 G flits of 68 bytes per
second, so the main clock is 0.94 GHz (1.0638 ns). B0's link layer needs the agent to drain 4% faster than flits
arrive, 0.978 GHz, which rounds to 0.98 GHz (1.0204 ns). The gap between the two periods is 43.4 ps.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - accelerator cache
     - 512 KB of 64-byte lines
     - 8,192 lines, 1,024 sets of 8 ways
   * - snoop filter per slice
     - four slices interleaved on PA[7:6], same geometry as the cache
     - 256 sets (PA[15:8]) by 8 ways, one fakeram7_256x34 per way
   * - filter word
     - tag PA[47:16] and a state of I, S, E or M
     - 32 + 2 = 34 bits
   * - table entries per slice
     - ``TABLE_ENTRIES`` device requests, two host snoops that hit, two victims
     - 32 + 4 = 36
   * - outstanding device requests
     - four slices of ``TABLE_ENTRIES``
     - 128
   * - agent tag
     - slice and entry, 52 entries at ``TABLE_ENTRIES`` = 48
     - 2 + 6 = 8 bits
   * - fill and writeback buffers per slice
     - 32 lines of 512 bits each, as two 256-bit rows
     - one fakeram7_64x256 each
   * - outgoing device request queue
     - opcode, agent tag and line address: 3 + 8 + 42 = 53 bits, 32 entries
     - two fakeregfile_32x46 side by side
   * - outgoing snoop response queue
     - opcode and host tag: 3 + 12 = 15 bits, 32 entries
     - one fakeregfile_32x46
   * - outgoing data queue
     - 64 lines of 512 bits, one macro per 64 bits
     - eight fakeregfile_64x64
   * - inbound pools
     - credits the host holds; any entry can leave for any slice
     - 16 snoops, 16 responses, 8 data lines

That gives 51 macros: 40 in the slices and 11 in the host channel unit.

The sustained workload needs one device request and one host snoop per cycle. Spread over four slices that is
0.25 of each per slice per cycle. A request costs two S2 passes (the request and its GO), a snoop that misses one,
and a snoop that hits two (the lookup and the accelerator's answer). With half the snoops hitting, a slice needs
0.25 x 2 + 0.25 x 1.5 = 0.875 of its one S2 slot per cycle. With every snoop hitting it needs exactly one, so the
update buffer never drains and acceptance falls below one per cycle.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - period, A0
     - 1,063.8 ps
   * - setup uncertainty
     - 30 ps
   * - on-chip variation
     - 5% on cells and nets, early and late; 10% on the SRAM macros, whose Liberty is typical only
   * - snoop filter read, clock to data
     - 218 ps typical, 240 ps with the 10% derate
   * - left for tag compare and hit register in S1
     - 1,063.8 - 30 - 240 = 794 ps, less the flop setup
   * - link ports
     - 420 ps outside, so 614 ps inside for the port flop's path
   * - accelerator ports
     - 500 ps outside, 534 ps inside
   * - AXI4-Lite ports
     - 900 ps outside against a 2,127.7 ps period
   * - B0 margin on paths repeated bit by bit
     - at least 45 ps of slack at A0, by structure: registers at both ends of each crossing and no logic between

B0 may disturb at most 4% of each level's cells (about 920 in a slice, 800 in the host channel unit and 440 in the
top). A fix on a 512-bit bus costs one cell per bit, so every such path must already pass at 1.0204 ns. A0 keeps SLVT
at or below 24% of cells, so B0 can swap up to four points more within the 28% limit.

Floorplan
---------

The outline is a rectangle about 316 um wide and 445 um tall (1.41 to 1), with the link ports on the west edge, the
accelerator ports on the east edge, and the AXI4-Lite port, clocks, resets and scan on the north edge. The four slices
stand in one column, ``u_slice0`` in the north, with 10 um channels between them. Each slice's buses cross straight
over at their own height to what lies beside them, so no bus turns in a channel.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - slices
     - 205 x 99 each
     - snoop-filter ways along the north edge, fill and writeback macros along the south edge, pipeline and table
       between; host-side pins west, accelerator-side pins east, clock pin at the middle of the north edge
   * - host channel unit
     - 56 x 208, west column beside slices 0 and 1
     - link pins on its west edge, the slice 0 and slice 1 groups on its east edge, the south-pair group on its south
       edge
   * - top, west column below the host channel unit
     - 56 x 222
     - crossing registers and the merge of slices 2 and 3 onto the south-pair group
   * - top, west strip
     - 5 wide
     - buffers for the link ports
   * - top, north strip
     - 15 tall
     - AXI4-Lite slave, registers, counters, clock muxes and clock entry
   * - top, east strip
     - 40 wide
     - accelerator-side steering, merge and broadcast; accelerator pins at mid-height
   * - channels
     - 10 wide
     - crossing wires, clock taps, repeaters

A 10 um channel has about 467 usable horizontal tracks, so no 512-bit bus can turn in one. The east strip carries
about 1,200 wires north and south at its busiest, against about 1,770 usable tracks on M3, M5 and the free two thirds
of M7. One M7 track in three is blocked over the whole outline for the chip's fabric buses. The partitions route on M1
to M6 and the top on M1 to M7. The host channel unit sits beside slices 0 and 1 because the west channel could not
carry slices 0 and 3 past it; the top merges slices 2 and 3 below it.

Utilization counts standard cells and macros over the core, on the routed partition. The targets are 52% for a slice
and 54% for the host channel unit, and the core sizes allow 15% growth from scan, clock tree and repair over the
synthesized area. The outline is fixed from the first full pass's routed areas at RTL freeze.

Clocks, resets and scan
-----------------------

``clk`` enters at the middle of the north edge. The top's tree is a trunk down the slice column's centre line on M7,
with a balanced tap in each horizontal channel for the slice below, and branches to the host channel unit and the
top's registers. Each partition builds its own tree from its ``clk`` pin, and the top's taps are balanced against the
partitions' insertion delays from their timing views. ``axi_clk`` is half of ``clk`` from the same source with rising
edges aligned, and the two domains are timed together with no synchronizers, so the ``axi_clk`` tree is balanced to
the ``clk`` tree at the registers where they meet.

A clock mux at each root selects ``scan_clk`` when ``scan_mode`` is 1. Every register group with an enable is behind
a clock gate (the kit's ICG, with its test enable on ``scan_en``). The gate's wrapper forces it open while its domain's
reset is low, so gated registers see the synchronous reset. ASAP7's scan flop has no asynchronous reset, which is why
every reset is synchronous.

Scan covers every flop but the macros, in 32 chains of at most 1,500 flops. The chains are split by flop count: five
in each slice, six in the host channel unit and six for the top's own flops. Chains are stitched by location after
placement, and no chain ends on a synchronizer's first stage.

A reset of ``rst_n`` alone is a reset of the port. The link layer, the host and the accelerator reset their state for
this agent with it, so no stale credit, tag or data line can meet a new request after it. The agent clears every
snoop filter before it takes a transfer on any accelerator port or returns a credit to the host, because the macros
power up with random contents. A reset of ``axi_rst_n`` alone resets the AXI4-Lite slave only; the main domain keeps
its configuration and its counters.

Power
-----

M8 and M9 carry the top's mesh, fed from bumps on a 50 um pitch per rail, with feed points spread across each 16 um
bump pad on M9. M7 takes only the via stacks between M8 and the partitions' M6 straps, off the fabric tracks. The
partitions have M1 and M2 rails with M5 and M6 straps, and their supply pins are on M6. The 3% static drop per rail is
shared, 2.5% for the top's mesh and cells and 0.5% inside each partition, because the drops add. Macro power for the
analysis is 1.5 mW per fakeram7_256x34, 3 mW per fakeram7_64x256, 2 mW per fakeregfile_64x64 and 1 mW per
fakeregfile_32x46.
