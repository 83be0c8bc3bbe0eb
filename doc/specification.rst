Screech-DCOH specification
==========================

Screech-DCOH is the device coherence agent for one x16 port of a CXL accelerator attach controller. It sits between
the host's link layer on the west and the accelerator's 512 KB last-level cache on the east. Every cycle it takes one
68-byte flit from the host, turns it into snoops, responses and fill data, keeps an inclusive snoop filter over the
accelerator cache, runs the coherence protocol from one transition table, and packs device requests, snoop
responses and writeback data into outgoing flits. The process is ASAP7. A0 is signed off at 0.94 GHz (SS, 0.63 V,
100 C), and B0 is the same database closed at 0.98 GHz by a timing ECO.

What is seen at the ports and registers is in the interface document, and the ports between the partitions are in
the partition interfaces document. This page explains how the agent works and why it is sized as it is.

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
     - ``TABLE_ENTRIES`` = 24 device requests, two host snoops that hit, two victims
     - 24 + 4 = 28
   * - outstanding device requests
     - four slices of ``TABLE_ENTRIES``
     - 4 x 24 = 96
   * - agent tag
     - slice and entry, the entry field wide enough for 52 entries at ``TABLE_ENTRIES`` = 48 (its top bit is 0 at
       24)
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

The outline is a rectangle 411.264 um wide and 555.648 um tall (1.35 to 1), with the link ports on the west edge, the
accelerator ports on the east edge, and the AXI4-Lite port, clocks, resets and scan on the north edge. The four slices
stand in one column, ``u_slice0`` in the north, with 10 um channels between them. Each slice's buses cross straight
over at their own height to what lies beside them, so no bus turns in a channel.

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - contents
   * - slices
     - 224.64 x 116.928 each
     - snoop-filter ways along the north edge, fill and writeback macros along the south edge, pipeline and table
       between; host-side pins west, accelerator-side pins east, clock pin at the middle of the north edge
   * - host channel unit
     - 107.712 x 243.84, west column beside slices 0 and 1
     - link pins on its west edge, the slice 0 and slice 1 groups on its east edge facing their slices, the
       south-pair group on its south edge
   * - top, west column below the host channel unit
     - 107.712 x 254
     - crossing registers and the merge of slices 2 and 3 onto the south-pair group
   * - top, west strip
     - 5.184 wide
     - buffers for the link ports
   * - top, north strip
     - 57.408 tall
     - AXI4-Lite slave, registers, counters, clock muxes and clock entry; the scan pins share the west part with the
       AXI4-Lite pins, since every chain starts and ends on a flop there
   * - top, east strip
     - 63.36 wide
     - accelerator-side steering, merge and broadcast; accelerator pins over the height of slices 1 and 2
   * - channels
     - 10.368 wide beside the slices, 9.984 between them
     - crossing wires, clock taps, repeaters

A 10 um channel has about 467 usable horizontal tracks, so no 512-bit bus can turn in one. The east strip was planned
for about 1,200 wires north and south at its busiest, against about 1,770 usable tracks on M3, M5 and the free two
thirds of M7 at 40 um. The accelerator write data and request reach all four slices on one net a bit, and the first
global route of the top overflowed the strip vertically at mid-height by about 90 tracks a cut. The slices' own
accelerator-side buses go to the merge one net a bit each, so about 2,500 nets cross the strip at mid-height, and it is
63.36 um wide, with about 2,800 tracks that global routing counts. The north strip is as tall as the aspect ratio asks. One M7 track in three is blocked over the whole outline for the chip's fabric buses. The partitions route on M1
to M6 and the top on M1 to M7. The host channel unit sits beside slices 0 and 1 because the west channel could not
carry slices 0 and 3 past it; the top merges slices 2 and 3 below it.

Utilization counts standard cells and macros over the core, on the routed partition. The targets are 52% for a slice
and 54% for the host channel unit. The cores were first sized for 15% growth from scan, clock tree and repair over the
synthesized area. The hold buffers after the clock tree came to 2,500 in a slice and 8,000 in the host channel unit,
and the unit's core was made 76.8 um taller for them. The slice's first core (207.36 x 111.36 um) was 58.4% full after
its clock tree, and its global route overflowed, so the slice was made 17.28 um wider and 5.568 um taller. The unit's
part below slice 1 faced slice 2's host-side pins and its tall core overflowed M3 in global route, so the unit now
stands beside slices 0 and 1 alone with the same core area in a wider shape, and the north strip takes the height
that keeps the outline's aspect ratio.
The outline is fixed from the first full pass's routed areas at RTL freeze.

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
reset is low, so gated registers see the synchronous reset. A gate is clocked ahead of its registers
(about 84 ps in the unit's routed tree), and its enable fans out to the gate's clones, so a gate whose enable is an
input port's valid has that much less of the port's budget. The credited input queues' port registers therefore
take a beat on every edge on which they hold none that must stay, and the accelerator write data port's register on
every edge on which the port is ready; what such a register takes in a cycle without a beat is never read. The
slice's accelerator line register and the unit's link receive register still open on their port's valid. ASAP7's scan flop has no asynchronous reset, which is why
every reset is synchronous.

``rst_n`` is registered twice in the top. The first register sits at the clock entry, and the second is copied once
for each partition and once for each region of the top (north strip, east strip, west column), each copy placed beside
its loads, so that neither stage has to cross the outline and fan out in the same cycle. The copies hold one value,
and synthesis keeps them apart. The port-side readies and valids of the host channel unit and of the east strip also
take ``rst_n`` itself, so they drop at the first edge of a reset. Each slice registers its copy once more at its pin,
so that the fan-out inside the slice has a full cycle, while the host channel unit takes its copy straight from the top
register beside its pin. The top and the host channel unit leave reset two cycles after ``rst_n`` rises and the slices
three, and the ports stay closed until every filter is clear.

Scan covers every flop but the macros, in 32 chains of at most 2,400 flops. The chains are split by flop count: five
in each slice, six in the host channel unit and six for the top's own flops. The first figure of 1,500 flops a chain
assumed 48,000 flops, but the first synthesis gave 59,894. The 32 scan ports stay, so the chains grow to the unit's
2,376 flops, and a pattern shifts in 24 us at 100 MHz. Chains are stitched by location after placement, and no chain
ends on a synchronizer's first stage.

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

Protocol
--------

The agent speaks a CXL.cache-like message set of its own, listed with its codes in the interface document. The
decode is table-driven, in the manner of the protocol layer of the cache-coherent fabric described in
*A Reconfigurable Computing System Based on a Cache-Coherent Fabric* (section III, the QPI Link & Protocol Layer),
and the snoop filter is inclusive, as in that design. The link format is our own.

Every host-to-device channel is credited, and each credit stands for a place in a shared pool in the host channel
unit: 16 snoops, 16 responses and 8 data lines. An entry can leave its pool for any slice in any order, and its credit
goes back to the host in the next outgoing flit. The per-slice queues behind the pools never back a host credit,
which is why eight fills for one slice with ``acc_rsp_ready`` low are not lost (review finding 2). The device-to-host
channels are credited by the host in the same way.

Transient states
~~~~~~~~~~~~~~~~

Each slice's table has ``TABLE_ENTRIES`` entries for device requests, two for host snoops that hit and two for
victims. An entry holds its line (PA[47:8]), set and way, its transient state, the accelerator's tag and translation
tag, and its fill or writeback line.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - holds its way
     - parks snoops to its line
   * - ``RD_VIC``
     - read waiting for its victim's answer
     - yes
     - no
   * - ``RD_GO``
     - read sent to the host, waiting for GO (and data)
     - yes
     - no
   * - ``RD_DATA``
     - data arrived, waiting for GO
     - yes
     - no
   * - ``RD_FILL``
     - GO applied, waiting for data
     - yes
     - yes
   * - ``RD_RSP``
     - fill or grant sent, waiting for ``acc_rsp`` to be accepted
     - yes
     - yes
   * - ``CE_GO``
     - CleanEvict sent, waiting for GO-I
     - no
     - no
   * - ``DE_PULL``
     - DirtyEvict sent, waiting for GO-WritePull
     - no
     - yes
   * - ``DE_SENT``
     - writeback line queued, waiting for its data flit to leave
     - no
     - yes
   * - ``EV_RSP``
     - EvictDone sent, waiting for ``acc_rsp`` to be accepted
     - no
     - no
   * - ``SNP_ACC``
     - host snoop at the accelerator
     - yes
     - yes
   * - ``SNP_PARK``
     - host snoop parked behind another entry on its line
     - no
     - no
   * - ``VIC_SNP``
     - victim back-invalidation at the accelerator
     - no
     - yes
   * - ``VIC_PULL``
     - victim's DirtyEvict sent, waiting for GO-WritePull
     - no
     - yes
   * - ``VIC_SENT``
     - victim's line queued, waiting for its data flit to leave
     - no
     - yes

coherence_table
~~~~~~~~~~~~~~~

Every S2 pass is decoded by ``coherence_table`` from its message, the filter's state for its line (after the table
and update buffer have corrected the way data), the state of the line in the table (no live entry, a live entry, or
an entry that parks snoops), the room left in the set, and, for a completion, the state of the entry it names.

.. list-table::
   :header-rows: 1

   * - message
     - condition
     - next state
     - action
   * - RdShared, RdOwn, RdOwnNoData
     - a live entry on the line
     - (unchanged)
     - send back; the request keeps its place
   * -
     - filter hit (upgrade)
     - ``RD_GO``
     - take the hit way, request to the host
   * -
     - miss, a way free
     - ``RD_GO``
     - take the free way, request to the host
   * -
     - miss, set full but a way unheld
     - ``RD_VIC``
     - take the victim way, allocate a victim entry, SnpInv to the accelerator
   * -
     - miss, all eight ways held
     - (unchanged)
     - send back
   * - CleanEvict
     - a live entry on the line
     - (unchanged)
     - send back
   * -
     - filter miss
     - ``EV_RSP``
     - EvictDone
   * -
     - filter hit
     - ``CE_GO``
     - free the way (buffered write), CleanEvict to the host
   * - DirtyEvict
     - a live entry on the line
     - (unchanged)
     - send back
   * -
     - filter miss
     - ``EV_RSP``
     - EvictDone, discard the line
   * -
     - hit in S
     - ``CE_GO``
     - free the way, CleanEvict to the host, discard the line
   * -
     - hit in E or M
     - ``DE_PULL``
     - free the way, DirtyEvict to the host
   * - XlateDrop
     - any
     -
     - snapshot the live request entries with its translation tag
   * - SnpData, SnpCur, SnpInv
     - an entry on the line parks snoops
     - ``SNP_PARK``
     - wait for that entry to move on, then replay
   * -
     - filter miss
     -
     - RspIHitI
   * -
     - SnpData or SnpCur, hit in S
     -
     - RspSHitSE
   * -
     - otherwise (a hit)
     - ``SNP_ACC``
     - snoop to the accelerator with the host's opcode
   * - GO-S, GO-E, GO-M
     - ``RD_GO``, no data expected
     - ``RD_RSP``
     - GrantE or GrantM (the filter way was written in the GO's own S0 slot)
   * -
     - ``RD_GO``, data expected
     - ``RD_FILL``
     - record the fill opcode
   * -
     - ``RD_DATA``
     - ``RD_RSP``
     - FillS, FillE or FillM from the fill buffer
   * - fill line arrived
     - ``RD_GO``
     - ``RD_DATA``
     -
   * -
     - ``RD_FILL``
     - ``RD_RSP``
     - the fill from the buffer (or straight through, see below)
   * - GO-I
     - ``CE_GO``
     - ``EV_RSP``
     - EvictDone
   * - GO-WritePull
     - ``DE_PULL`` or ``VIC_PULL``
     - ``DE_SENT`` or ``VIC_SENT``
     - the writeback line to the host
   * - data flit sent
     - ``DE_SENT``
     - ``EV_RSP``
     - EvictDone
   * -
     - ``VIC_SENT``
     - free
     -
   * - RspI, RspS, RspIFwdM, RspSFwdM
     - ``SNP_ACC``
     - free
     - RspIHitSE, RspSHitSE, RspIFwdM or RspSFwdM to the host, with the line for FwdM; the filter takes I or S
   * -
     - ``VIC_SNP``
     - ``VIC_PULL`` if FwdM, else free
     - DirtyEvict for a dirty victim; the waiting read goes on and sends its request
   * - ``acc_rsp`` accepted
     - ``RD_RSP`` or ``EV_RSP``
     - free
     - the entry ends; snoops parked on it replay

A completion that does not match its entry's state changes nothing. GO-S for a RdOwnNoData is taken as GrantE, and
the filter way takes E with it. RspS to a victim's SnpInv is taken as clean.

The answer of a host snoop at the accelerator describes the line as the accelerator held it when it took the snoop.
So the filter follows the answer (I or S) unless a GO has written the snoop's set and way since the snoop's lookup
and the accelerator took the snoop on ``acc_snp`` before it took that GO's grant or fill on ``acc_rsp``. The answer
then describes the copy from before the grant and must not overwrite it. A GO written while the snoop is in S1 or S2
is caught as S2 writes the snoop's fields, and a later one marks the snoop's entry directly. The mark keeps the GO's
entry number, and when that entry's response is taken while the snoop still waits for ``acc_snp`` (or in the same
cycle as the snoop), the mark is dropped and the answer is written after all. For example, a SnpInv to a shared line
that meets the GO-E of its RdOwnNoData is answered RspI and leaves the line E when the accelerator takes it first,
but is answered from the granted line (RspIFwdM once the accelerator has written it) and leaves the line I when the
accelerator takes the GrantE first.

Slice pipeline
--------------

Each slice starts at most one lookup per cycle. The pipeline has three stages, and S2 never waits.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - pick one operation: an accelerator snoop response, a host snoop, a GO, a fill-arrival or data-sent event, a
       replay of a parked snoop, or a request, in that order; drive the eight way macros for a lookup, or write the
       filter for a completion that knows its set and way, or drain a buffered write in a slot that neither reads nor
       writes the filter
   * - S1
     - way data out; compare the eight tags; register hit, way and state; build the mask of ways that live entries
       hold; compare the operation's line and set against the table
   * - S2
     - correct the way data from the table and the update buffer, add the way that the previous operation took to
       the held mask, pick the highest-priority match, choose a free or victim way, decode ``coherence_table``, update
       the entry, queue the filter write, and emit messages
   
A host snoop is picked only when a snoop entry is free, and a request only when a request entry, a victim entry and
(for a read with data) a fill line are free, counting the operations already in S1 and S2, since S2 cannot wait for
an entry (the pipeline model's first finding). A snoop waits only for the GOs that reached the slice before it or in
the same cycle, which it counts when it is queued, and never for a later one. An accelerator snoop response frees
its snoop entry when S0 picks it, so a hitting snoop holds its entry for about ten cycles with an accelerator that
answers at once.

The table and the four-entry update buffer override the stale way data that S1 read. The update buffer holds only
the invalidations of evictions. A completion writes its own filter word in its S0 slot and cancels any buffered write
to the same set and way, so that an older invalidation can neither override the lookup of a line that the completion
has just installed nor erase it when it drains (review case 19). A write that reaches the macro stays searchable for
two more cycles, which covers the lookups already between S0 and S2. When all four places are taken, lookups stall.

The request queue is in order. A request that cannot go on at S2 (its line is held by a live entry, or every way of
its set is held) is sent back with the younger requests behind it and replayed in order, so it keeps its place and an
XlateDrop behind it cannot pass it (review case 21). A request leaves the queue, and returns its credit, only when S2
puts it in the table (the pipeline model's second finding).

The two ``fakeram7_64x256`` macros stand side by side as the low and high halves of every line, with fill lines in
rows 0 to 31 and writeback lines in rows 32 to 63, so that a line is read or written in one cycle. The architecture
had one macro for fill lines and one for writeback lines at two cycles per line, but ``acc_wdata`` has no flow
control and can bring a line every cycle, which one macro at two cycles a line cannot take. Accelerator lines have
the port first, then fill writes, then ``acc_rsp`` reads, then writeback reads toward the host. A fill goes straight
to ``acc_rsp`` when its GO has been applied and the response channel has a credit, and through the buffer otherwise.

Device requests leave each slice through an in-order queue of entry numbers, and responses to the accelerator
likewise, taking turns with fills that go straight through. A read that needs a victim sends its request only after
the victim's answer, ahead of the victim's DirtyEvict. A snoop entry is freed by the accelerator's answer, but its
number stays taken until the line of a FwdM answer has arrived, because ``acc_wdata`` names the line by it. After
``rst_n`` the slice writes every set of every way invalid, which takes 257 cycles, with ``init_busy`` high.

Host channel unit
-----------------

The unit registers each received flit and decodes its four slots in order through one table, from slot channel and
opcode to the pool and the fields to keep, as the protocol layer of the cache-coherent fabric reference does. Snoops go
to the snoop pool, GO and GO-WritePull to the response pool, and data headers to a queue that pairs each data flit
with the oldest unpaired header before the line enters the data pool. A slot of an unknown channel or opcode is
dropped, and so is a data flit with no header waiting. The credit fields of every flit, kind 3 included, feed the
counters of the device-to-host channels.

An entry leaves its pool when its slice's queue has room, which the unit knows from per-slice credit counters at the
slices' queue depths. Snoops for one slice leave in the order they arrived, and so do responses and data lines. A
snoop for slice s also waits until every response for slice s that arrived before it has left its pool. Both paths
from the pools to a slice, and the slice's own input queues, have the same register stages, and the slice's S0
always takes a GO that reached it earlier ahead of a snoop. So a snoop can never see the filter from before a GO that
the host sent ahead of it (review case 16). Slices 2 and 3 share the south-pair group, whose inbound channels carry a
slice bit and whose credits come back per slice through the top's crossing registers.

Outbound, each slice group has small input queues that return credits to the slice. An arbiter moves one device
request per cycle into the request queue (two fakeregfile_32x46 side by side), one snoop response per cycle into the
response queue (one fakeregfile_32x46), and one line per cycle into the data queue (eight fakeregfile_64x64, with the
kind and tag of each line in flops beside it). The header queues are bypassed when they are empty, which the snoop
latency needs. The packer fills a header flit with up to two responses, then at most one data header, then up to two
requests, each only against a credit from the host, and sends a line in a later data flit, lines in the order of
their headers. Header and data flits alternate when both are waiting. Every outgoing flit carries the credits of the
pool entries that have left since the last one, and a flit with nothing but credits is sent only when some are
waiting. After the data flit of a writeback line is taken by the link layer, the unit pulses ``dsent`` to its slice,
so that snoops parked behind that writeback can go on.

The top
-------

The top steers accelerator requests by PA[7:6] into the slices' request queues and sends XlateDrop to all four. Its
ready outputs are flops that open only when every slice has a credit to spare beyond a transfer that may be taken in
the same cycle, so ``acc_req_ready`` never depends on the request's own address. A DirtyEvict and a FwdM snoop
response also take a writeback credit of their slice, since their line will come on ``acc_wdata`` without any further
flow control. A table of accelerator tags, written when a DirtyEvict is accepted, tells ``acc_wdata`` which slice its
line belongs to. Only one XlateDrop is outstanding at a time, and ``acc_req_ready`` stays low until its XlateDone has
been taken.

``acc_rsp`` and ``acc_snp`` merge the four slices round robin, two places per slice, through an output register. A
slice gets its response credit back exactly when one of its responses is taken on ``acc_rsp``, which is how it knows
that a fill has reached the accelerator, and its snoop credit exactly when one of its snoops is taken on ``acc_snp``.
Both credits take the same two registers back to the slice, so the slice sees the two acceptances in the order the
accelerator made them. XlateDone, which the top makes when all four slices have reported the drop
done, goes ahead of the slices' responses.

The south pair's channels cross one register in the top each way. The top looks like a host channel unit to slices 2
and 3, with queues of the unit's depths, and merges their outbound channels onto the unit's south-pair group.

The AXI4-Lite slave runs on ``axi_clk``. ``ID``, ``CONFIG`` and ``STATUS`` are in its own domain. The counters and their
configuration are on ``clk``. Because ``axi_clk`` is ``clk`` divided by two with aligned edges, the two are timed
together and a write strobe from the AXI side is seen by two ``clk`` edges, so every main-domain write is idempotent.
A read of ``COUNT_LO[i]`` captures all 48 bits of counter i in one ``clk`` edge, so the following read of
``COUNT_HI[i]`` belongs to the same value. Each 48-bit counter is built from four 12-bit segments, so its carry never
limits the clock.
