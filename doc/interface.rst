Screech-DCOH interface
======================

Screech-DCOH is the device coherence agent of one x16 port. Flits from the host's link layer enter on the west side,
the accelerator's last-level cache is on the east side, and a 32-bit AXI4-Lite port on the north side gives software
the configuration and the performance counters. This page gives everything that is seen at those ports and
registers. The numeric codes are also in ``rtl/dcoh_pkg.sv``, which the RTL and the testbench both import.

Ports
-----

Every port is sampled or driven on the rising edge of its clock. Valid/ready channels follow the usual rules: a
transfer happens in a cycle where both are high, the sender holds its fields while valid is high and ready is low,
and the sender never waits for ready before raising valid. No ready depends combinationally on a valid.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.0638 ns (0.94 GHz)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - main reset, active low, synchronous
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, half of ``clk`` from the same source, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI4-Lite reset, active low, synchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - both 0 in functional mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32 each
     - ``scan_clk``
     - scan chains; in functional mode ``scan_out`` carries the chains' last flops and is not specified
   * - ``lnk_rx_valid``, ``lnk_rx_flit``
     - in
     - 1, 544
     - ``clk``
     - flit from the host; there is no ready
   * - ``lnk_tx_valid``, ``lnk_tx_flit``
     - out
     - 1, 544
     - ``clk``
     - flit to the host
   * - ``lnk_tx_ready``
     - in
     - 1
     - ``clk``
     - the link layer takes the flit
   * - ``acc_req_valid``, ``acc_req_ready``
     - in, out
     - 1 each
     - ``clk``
     - accelerator request
   * - ``acc_req_opcode``, ``acc_req_addr``, ``acc_req_tag``, ``acc_req_xtag``
     - in
     - 3, 42 (PA[47:6]), 8, 10
     - ``clk``
     - request fields
   * - ``acc_wdata_valid``, ``acc_wdata_ready``
     - in, out
     - 1 each
     - ``clk``
     - dirty line from the accelerator
   * - ``acc_wdata_tag``, ``acc_wdata_data``
     - in
     - 9, 512
     - ``clk``
     - data fields
   * - ``acc_rsp_valid``, ``acc_rsp_ready``
     - out, in
     - 1 each
     - ``clk``
     - response to the accelerator
   * - ``acc_rsp_opcode``, ``acc_rsp_tag``, ``acc_rsp_data``
     - out
     - 3, 8, 512
     - ``clk``
     - response fields
   * - ``acc_snp_valid``, ``acc_snp_ready``
     - out, in
     - 1 each
     - ``clk``
     - snoop to the accelerator
   * - ``acc_snp_opcode``, ``acc_snp_addr``, ``acc_snp_tag``
     - out
     - 2, 42, 8
     - ``clk``
     - snoop fields
   * - ``acc_snprsp_valid``, ``acc_snprsp_ready``
     - in, out
     - 1 each
     - ``clk``
     - snoop response from the accelerator
   * - ``acc_snprsp_opcode``, ``acc_snprsp_tag``
     - in
     - 2, 8
     - ``clk``
     - snoop response fields
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``axi_clk``
     - write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
     - ``axi_clk``
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data

A line address is PA[47:6]. The slice that owns a line is PA[7:6], its snoop-filter set is PA[15:8] and the tag
stored in the filter is PA[47:16].

Clocks, resets and modes
------------------------

``axi_clk`` is ``clk`` divided by two outside the block, and the two are timed together. In shift mode
(``scan_mode`` = 1, ``scan_en`` = 1) both internal clock roots take ``scan_clk`` and every flop but the macros is on one
of the 32 chains. Functional behaviour is only defined with ``scan_mode`` and ``scan_en`` at 0.

A reset of ``rst_n`` is a reset of the port. The link layer, the host and the accelerator reset their state for this
agent with it. ``rst_n`` must stay low for at least two ``clk`` cycles.

* The host forgets every credit that it held and every request, tag and data line that it had in flight for this
  agent. It starts again with no credits of the agent.
* The link layer sends no flit while ``rst_n`` is low or at the first two ``clk`` edges that sample it high. The
  agent ignores flits received then, credit fields included.
* The accelerator invalidates its whole cache and drops every outstanding request and snoop.
* While ``rst_n`` is low no accelerator port accepts a transfer (``acc_req_ready``, ``acc_wdata_ready`` and
  ``acc_snprsp_ready`` are 0), and ``acc_rsp_valid``, ``acc_snp_valid`` and ``lnk_tx_valid`` are 0. Accesses to
  main-domain registers end SLVERR as the Registers section describes.
* After ``rst_n`` rises the agent clears all 256 sets of every snoop filter, which takes 265 cycles or fewer.
  ``STATUS.INIT_BUSY`` is 1 meanwhile. Until the clear is done no accelerator port accepts a transfer and no credit is
  returned to the host.
* The main-domain registers (``COUNT_CTRL``, ``EVENT_SEL``, the counters) return to their reset values.

A reset of ``axi_rst_n`` alone resets the AXI4-Lite port only. While it is low the port accepts nothing
(``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0, ``axi_bvalid`` and ``axi_rvalid`` are 0). The main domain
keeps running, keeps its configuration registers (``COUNT_CTRL``, ``EVENT_SEL``) and keeps counting.

Link flits
----------

A flit is 544 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - kind: 0 idle (credit returns only), 1 header flit (four slots), 2 data flit (one line)
   * - [5:2]
     - credit return, channel 0
   * - [9:6]
     - credit return, channel 1
   * - [13:10]
     - credit return, channel 2
   * - [15:14]
     - 0
   * - [527:16]
     - payload: four 128-bit slots (slot k in [16+128k+127 : 16+128k]) or one 64-byte line
   * - [543:528]
     - CRC, filled and checked by the link layer; the agent sends 0 and ignores it on receive

Kind 3 is not sent. A received flit of kind 3 is dropped, but its credit fields are still taken.

In flits from the host the credit fields return credits for the agent's channels (0: device requests,
1: device responses, 2: device data). In flits from the agent they return credits for the host's channels
(0: snoops, 1: responses, 2: data). A field holds 0 to 15 credits.

Slots are read in order from slot 0 to slot 3.

.. list-table::
   :header-rows: 1

   * - bits of the slot
     - field
   * - [3:0]
     - channel: 0 empty, 1 request, 2 response, 3 data header
   * - [7:4]
     - opcode
   * - [19:8]
     - tag: a host tag (12 bits), or an agent tag in [15:8] with [19:16] at 0
   * - [61:20]
     - line address PA[47:6], for requests only, else 0
   * - [127:62]
     - 0

An agent tag is {slice[1:0], entry[5:0]}. A slot with an unknown channel or opcode is dropped and counts no credit.

Messages from the host
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - opcode
     - message
     - tag
     - costs one credit of
   * - request
     - 0, 1, 2
     - SnpData, SnpInv, SnpCur
     - host tag
     - snoops
   * - response
     - 0, 1, 2, 3
     - GO-I, GO-S, GO-E, GO-M
     - agent tag
     - responses
   * - response
     - 4
     - GO-WritePull
     - agent tag
     - responses
   * - data header
     - 0
     - the line for a read
     - agent tag
     - data

The line that belongs to a data header comes in a later data flit. Data flits carry lines in the order of their
headers and may be interleaved with header flits.

The host answers each device request exactly once. It answers a read of a line only after it has received the
answer (and, for a FwdM answer, the line) of every snoop of that line that it sent before the read arrived.

.. list-table::
   :header-rows: 1

   * - device request
     - host answer
   * - RdShared
     - GO-S or GO-E, and one data line
   * - RdOwn
     - GO-E or GO-M, and one data line
   * - RdOwnNoData
     - GO-E or GO-M
   * - CleanEvict
     - GO-I
   * - DirtyEvict
     - GO-WritePull, after which the agent sends the line

The GO and the line of a read may arrive in either order. The host answers a DirtyEvict with GO-WritePull without
waiting for a snoop response on that line. The host sends a message only against a credit that the agent has
returned, and the agent returns credits as the entries leave its pools (16 snoops, 16 responses, 8 data lines). After
a reset the agent returns all 40 credits in its first flits, once the filter clear is done. For each device channel,
the host keeps at most 255 credits outstanding at the agent.

Messages from the agent
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - channel
     - opcode
     - message
     - tag
   * - request
     - 0 to 4
     - RdShared, RdOwn, RdOwnNoData, CleanEvict, DirtyEvict (with the line address)
     - agent tag
   * - response
     - 0 to 4
     - RspIHitI, RspSHitSE, RspIHitSE, RspIFwdM, RspSFwdM
     - host tag
   * - data header
     - 0
     - writeback line of a DirtyEvict
     - agent tag
   * - data header
     - 1
     - dirty line of a snoop answered RspIFwdM or RspSFwdM
     - host tag

The agent sends a slot of a channel only against a credit from the host; a data header costs one data credit, and its
line follows in a later data flit, lines in the order of their headers. A header flit may hold any mix of slots, and
empty slots come last. ``lnk_tx_valid`` is high for every flit that holds a slot, a line or a nonzero credit field.
While ``lnk_tx_valid`` is high and ``lnk_tx_ready`` is low, ``lnk_tx_flit`` holds.

Accelerator channels
--------------------

.. list-table::
   :header-rows: 1

   * - channel
     - opcode
     - meaning
   * - ``acc_req``
     - 0 RdShared, 1 RdOwn, 2 RdOwnNoData, 3 CleanEvict, 4 DirtyEvict, 5 XlateDrop
     - the accelerator's request; ``acc_req_tag`` is its own tag and comes back on ``acc_rsp``. XlateDrop does not
       use ``acc_req_addr``.
   * - ``acc_rsp``
     - 0 FillS, 1 FillE, 2 FillM (with data); 3 GrantE, 4 GrantM (no data); 5 EvictDone; 6 XlateDone
     - the answer to a request, with ``acc_rsp_tag`` equal to its ``acc_req_tag``; data is only valid for fills
   * - ``acc_snp``
     - 0 SnpData, 1 SnpInv, 2 SnpCur
     - a snoop to the accelerator; ``acc_snp_tag`` is the agent's tag {slice, entry}
   * - ``acc_snprsp``
     - 0 RspI, 1 RspS (no data); 2 RspIFwdM, 3 RspSFwdM (dirty line follows on ``acc_wdata``)
     - the answer to a snoop, with ``acc_snprsp_tag`` equal to its ``acc_snp_tag``
   * - ``acc_wdata``
     - ``acc_wdata_tag[8]`` 0: line of a DirtyEvict, ``[7:0]`` is its ``acc_req_tag``; 1: line of a snoop
       response, ``[7:0]`` is its ``acc_snp_tag``
     - one line per DirtyEvict and per FwdM snoop response

Fill and grant answer the read requests with the state that the host granted: RdShared gets FillS or FillE, RdOwn
FillE or FillM, RdOwnNoData GrantE or GrantM. Both evictions are answered EvictDone, and XlateDrop XlateDone.

What the accelerator must do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* It keeps at most one request per line outstanding, from the ``acc_req`` transfer until its ``acc_rsp`` transfer.
* It sends a read only for a line that it holds invalid (RdShared, RdOwn or RdOwnNoData) or shared (RdOwn or
  RdOwnNoData). After RdOwnNoData it holds the line without valid data until it has written the line whole, and
  never reads it before then, since a snoop may take its shared copy before the grant arrives. A line that it has
  written is modified. A line that it never wrote may go out by CleanEvict, as in the sustained workload.
* It sends CleanEvict for a line that it holds S or E unmodified and DirtyEvict for a line that it holds modified,
  and it may drop a line only by one of these. A line received with FillM or GrantM counts as modified even if it
  was never written, because the host gave away its only copy with it.
* Its ``acc_req_tag`` values are unique among its outstanding requests.
* The line of a DirtyEvict or of a FwdM snoop response goes on ``acc_wdata`` in a later cycle than its header
  transfer on ``acc_req`` or ``acc_snprsp``. It sends the line of a DirtyEvict even when EvictDone has come first
  (the eviction ended locally), and uses that tag again only after the line has gone. ``acc_wdata_ready`` is 1 whenever ``rst_n`` is high and the filter clear
  is done.
* It applies an ``acc_rsp`` that it has accepted before any ``acc_snp`` that it accepts later or in the same cycle.
* Until it has accepted the EvictDone for an eviction, it still answers snoops to that line: with RspIFwdM and the
  line for a DirtyEvict, with RspI for a CleanEvict.
* It answers every snoop, and never waits for ``acc_rsp`` or for ``acc_req_ready`` to do so.
* A SnpInv leaves the line invalid. A SnpData or SnpCur leaves it shared or invalid. A line held modified is answered
  with a FwdM response and its data.

What the agent does
~~~~~~~~~~~~~~~~~~~

The agent keeps an inclusive snoop filter of 1,024 sets by 8 ways (256 sets in each of four slices), one way for
every line that the accelerator may hold, with the state that the host granted.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - read request, line not in the filter, a way of its set invalid and not held by a live entry
     - the request goes to the host; the fill or grant goes to the accelerator and the way holds the line in the
       granted state
   * - read request, line not in the filter, every way of its set valid or held by a live entry, and at least one
       not held
     - a victim way is chosen (the rotating pointer of the slice, skipping held ways). The victim line is
       back-invalidated with SnpInv on ``acc_snp``. A dirty answer (RspIFwdM) is written back to the host as a
       DirtyEvict with its line. The request then proceeds in the freed way.
   * - read request, all eight ways of its set held by live entries, or its line held by a live entry
     - the request waits; it keeps its place in the request order of its slice
   * - RdOwn or RdOwnNoData, line in the filter as S (upgrade)
     - the request goes to the host in the same way
   * - CleanEvict, line in the filter
     - the way is freed at once; CleanEvict goes to the host; EvictDone after GO-I
   * - DirtyEvict, line in the filter as E or M
     - the way is freed at once; DirtyEvict goes to the host; the line goes after GO-WritePull; EvictDone after the
       line has left in a flit
   * - eviction, line no longer in the filter (a snoop or victim took it first)
     - EvictDone at once, nothing goes to the host, the line of a DirtyEvict is discarded
   * - DirtyEvict, line in the filter as S (a snoop left it shared)
     - CleanEvict goes to the host instead; the line is discarded; EvictDone after GO-I
   * - host snoop, filter miss
     - RspIHitI, without touching the accelerator
   * - SnpData or SnpCur, filter hit in S
     - RspSHitSE, without touching the accelerator
   * - SnpInv hit, or SnpData or SnpCur hit in E or M
     - the snoop goes to the accelerator with the host's opcode; RspI gives RspIHitSE, RspS gives RspSHitSE, and
       RspIFwdM and RspSFwdM are passed on with the line. The filter follows the answer (I or S).
   * - XlateDrop
     - XlateDone once no request with the same ``acc_req_xtag`` that was accepted before the XlateDrop is
       outstanding in any slice. A request is outstanding until its ``acc_rsp`` transfer.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one set, one cycle apart
     - they take different ways; a way held by a live entry is never chosen
   * - host snoop to a line whose read is waiting for GO
     - the snoop is answered from the filter as it was before the read (RspIHitI for a new line). A GO received
       before the snoop, in an earlier flit or an earlier slot, is always applied first, so a snoop never overtakes
       an earlier GO for its slice. Data lines are not ordered against snoops; a snoop to a line whose GO has been
       applied waits for the fill, as the next row says.
   * - host snoop to a line whose fill is waiting to be accepted on ``acc_rsp``
     - the snoop waits until the accelerator has accepted the fill, and then sees the new state
   * - host snoop to a line with a live writeback (DirtyEvict or victim)
     - the snoop waits until the line has left in a flit, and is then answered RspIHitI. A snoop answered before the
       writeback began may still leave after the DirtyEvict.
   * - host snoop to a line with a live CleanEvict
     - RspIHitI
   * - host snoop to a line with a live snoop or victim snoop at the accelerator
     - the snoop waits for that one's answer, but not for the line of a FwdM answer. A dirty answer to a victim
       snoop starts a writeback, which the snoop then waits for as above.
   * - eviction to a line with a live snoop or victim snoop
     - the eviction waits, then follows the filter
   * - XlateDrop with requests in flight
     - see above; requests that wait for a free way still count
   * - acc_rsp and a later acc_snp of the same line
     - the snoop is sent only after the response was accepted

Device requests of one slice reach the host in the order in which the agent accepted them, except a read that
waits for a victim: its request goes out once the victim has answered, ahead of the victim's DirtyEvict. The order
in which two transfers on different channels or to different lines are answered is otherwise free. Responses on
``acc_rsp`` for different slices may come in any order. An ``acc_snp_tag`` is not used again until the line of its
FwdM answer has arrived.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The agent accepts one device request and one host snoop in every cycle when the lines are spread over the slices
and half the snoops or fewer hit the filter. With every snoop hitting, acceptance falls below one per cycle. A snoop
that misses the filter, with nothing else in flight, is answered in a flit at most 14 cycles after its own flit.

Registers
---------

Addresses are byte addresses on ``axi_awaddr`` and ``axi_araddr``, and every register is 32 bits wide. Write strobes
other than 4'hF are taken as 4'hF. One read and one write are handled at a time. An address that is not in the
table gives DECERR. An access to a main-domain register ends SLVERR when the main domain is in reset at the first
``axi_clk`` edge after the slave has taken its address (and data). The main domain's reset, which ``STATUS.RESET``
shows, follows ``rst_n`` two ``clk`` cycles late.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - AXI
     - RO
     - 0x44434F48
     - identifier
   * - 0x004
     - ``CONFIG``
     - AXI
     - RO
     - see fields
     - [7:0] table entries per slice (``TABLE_ENTRIES``), [11:8] slices (4), [15:12] ways (8), [31:16] 0
   * - 0x008
     - ``STATUS``
     - AXI
     - RO
     - see fields
     - [0] ``RESET``: the main domain is in reset; [1] ``INIT_BUSY``: the filter clear is running
   * - 0x010
     - ``COUNT_CTRL``
     - main
     - RW
     - 0x1
     - [0] ``ENABLE``: counters count; [1] ``CLEAR``: write 1 to clear every counter, reads 0
   * - 0x040 + 4i, i = 0 to 15
     - ``EVENT_SEL[i]``
     - main
     - RW
     - i + 1
     - [4:0] event that counter i counts
   * - 0x100 + 8i, i = 0 to 15
     - ``COUNT_LO[i]``
     - main
     - RO
     - 0
     - counter i bits [31:0]; the read also captures bits [47:32] for ``COUNT_HI[i]``
   * - 0x104 + 8i, i = 0 to 15
     - ``COUNT_HI[i]``
     - main
     - RO
     - 0
     - [15:0] counter i bits [47:32] as captured by the last read of ``COUNT_LO[i]``

A write to a read-only register is ignored and ends OKAY. Bits outside the listed fields, such as
``COUNT_CTRL[31:2]`` and ``EVENT_SEL[31:5]``, read 0 and ignore writes. Counters are 48 bits and wrap. A counter
counts at most one per ``clk`` cycle, whatever the number of its events in that cycle. Writing ``CLEAR`` and counting
in the same cycle leaves the counter at 0. Writing ``EVENT_SEL[i]`` leaves counter i as it is.

.. list-table::
   :header-rows: 1

   * - event
     - counts cycles in which
   * - 0
     - never
   * - 1
     - an accelerator request is accepted
   * - 2 to 7
     - a RdShared, RdOwn, RdOwnNoData, CleanEvict, DirtyEvict or XlateDrop is accepted
   * - 8
     - a header flit with at least one host snoop is received (a kind 3 flit holds none)
   * - 9
     - a host snoop hits the filter in some slice
   * - 10
     - a host snoop misses the filter in some slice
   * - 11
     - a victim is back-invalidated in some slice
   * - 12
     - a flit with at least one GO or GO-WritePull is received
   * - 13
     - a data flit is received, including one that is dropped because no header is waiting
   * - 14
     - a data flit is sent
   * - 15
     - a flit of any kind is received
   * - 16
     - a flit is sent
   * - 17
     - a snoop is accepted on ``acc_snp``
   * - 18
     - a request is sent back in some slice to wait for a way or a line (every retry counts)
   * - 19
     - every cycle
   * - 20 to 31
     - never
