Partition interfaces
====================

The top ``dcoh`` holds one ``host_channel`` (``u_host_channel``) and four ``coherence_slice`` copies (``u_slice0`` in
the north to ``u_slice3`` in the south). The partitions are hardened, so every port between them is registered: an
output comes straight from a flop, and an input goes to a flop through at most one buffer. Each partition has one
clock port, ``clk``, and the ports ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

Channels and credits
--------------------

Every channel between partitions, and between the top's steering and a partition, moves one beat per cycle with a
``valid`` pulse and no ready. The sender keeps a credit counter that starts at the depth of the receiver's queue
(the depths are in ``dcoh_pkg``), spends one credit per beat, and gets one back for each one-cycle ``credit`` pulse
from the receiver. The receiver pulses ``credit`` when a beat leaves its queue. Any number of register stages may
lie between the two ends, so the south pair's crossing registers in the top need no change to either partition.
After ``rst_n`` every counter is back at its full depth.

Addresses inside a slice drop the slice bits: ``*_addr[39:0]`` is PA[47:8]. The top and the host channel unit
insert PA[7:6] again from the slice number. Tags inside a slice are entry numbers (``*_entry[5:0]``); the host
channel unit and the top add the slice number to make the agent tag {slice[1:0], entry[5:0]}.

coherence_slice
---------------

Host side, on the west edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``hsnp_valid``, ``hsnp_opcode``, ``hsnp_htag``, ``hsnp_addr``
     - in
     - 1, 2, 12, 40
     - host snoop into the snoop queue (``SLICE_SNP_DEPTH``)
   * - ``hsnp_credit``
     - out
     - 1
     - a snoop queue place is free
   * - ``hrsp_valid``, ``hrsp_opcode``, ``hrsp_entry``
     - in
     - 1, 3, 6
     - GO-I/S/E/M or GO-WritePull into the completion queue (``SLICE_CMP_DEPTH``)
   * - ``hrsp_credit``
     - out
     - 1
     - a completion queue place is free
   * - ``hdata_valid``, ``hdata_entry``, ``hdata_data``
     - in
     - 1, 6, 512
     - a fill line into the fill input (``SLICE_FILL_DEPTH``)
   * - ``hdata_credit``
     - out
     - 1
     - a fill input place is free
   * - ``dreq_valid``, ``dreq_opcode``, ``dreq_entry``, ``dreq_addr``
     - out
     - 1, 3, 6, 40
     - device request to the host (``HC_DREQ_DEPTH`` credits)
   * - ``dreq_credit``
     - in
     - 1
     -
   * - ``drsp_valid``, ``drsp_opcode``, ``drsp_htag``
     - out
     - 1, 3, 12
     - snoop response to the host (``HC_DRSP_DEPTH`` credits)
   * - ``drsp_credit``
     - in
     - 1
     -
   * - ``ddata_valid``, ``ddata_kind``, ``ddata_tag``, ``ddata_data``
     - out
     - 1, 1, 12, 512
     - a line to the host: kind 0 writeback (``ddata_tag[5:0]`` is the entry), kind 1 snoop data (host tag)
       (``HC_DDATA_DEPTH`` credits)
   * - ``ddata_credit``
     - in
     - 1
     -
   * - ``dsent_valid``, ``dsent_entry``
     - in
     - 1, 6
     - the writeback line of this entry has left in a data flit

Accelerator side, on the east edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``areq_valid``, ``areq_opcode``, ``areq_addr``, ``areq_tag``, ``areq_xtag``
     - in
     - 1, 3, 40, 8, 10
     - accelerator request into the request queue (``SLICE_REQ_DEPTH``); XlateDrop comes to every slice
   * - ``areq_credit``
     - out
     - 1
     -
   * - ``awdata_valid``, ``awdata_kind``, ``awdata_tag``, ``awdata_data``
     - in
     - 1, 1, 8, 512
     - a dirty line: kind 0 for a DirtyEvict (accelerator tag), kind 1 for a snoop response (``awdata_tag[5:0]``
       is the entry); it always has a writeback line reserved, so it has no credit
   * - ``wb_credit``
     - out
     - 1
     - a writeback line is free again (the top starts at ``WB_LINES``); the top spends one for each DirtyEvict and
       each FwdM snoop response that it accepts for this slice
   * - ``asnprsp_valid``, ``asnprsp_opcode``, ``asnprsp_entry``
     - in
     - 1, 2, 6
     - the accelerator's snoop response (``SLICE_SNPRSP_DEPTH``)
   * - ``asnprsp_credit``
     - out
     - 1
     -
   * - ``arsp_valid``, ``arsp_opcode``, ``arsp_tag``, ``arsp_data``
     - out
     - 1, 3, 8, 512
     - response to the accelerator (``TOP_ARSP_DEPTH`` credits)
   * - ``arsp_credit``
     - in
     - 1
     - returned exactly when one of this slice's responses is transferred on ``acc_rsp``, in the order the slice
       sent them, so the slice knows when the accelerator has accepted each one
   * - ``asnp_valid``, ``asnp_opcode``, ``asnp_addr``, ``asnp_entry``
     - out
     - 1, 2, 40, 6
     - snoop to the accelerator (``TOP_ASNP_DEPTH`` credits)
   * - ``asnp_credit``
     - in
     - 1
     - returned exactly when one of this slice's snoops is transferred on ``acc_snp``, in the order the slice sent
       them, so the slice knows when the accelerator has accepted each one
   * - ``xdrop_done``
     - out
     - 1
     - pulse: the XlateDrop that this slice received last has no earlier request with its tag left

Status and events, registered, one-cycle pulses unless stated.

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``init_busy``
     - level: the filter clear after ``rst_n`` is running
   * - ``ev_snoop_hit``, ``ev_snoop_miss``
     - a host snoop's first pass hit or missed the filter
   * - ``ev_victim``
     - a victim was chosen and will be back-invalidated
   * - ``ev_wait``
     - a request was sent back to wait for a way or a line

host_channel
------------

The link ports ``lnk_rx_valid``, ``lnk_rx_flit``, ``lnk_tx_valid``, ``lnk_tx_ready`` and ``lnk_tx_flit`` are on the
west edge and are the top's ports, registered inside the unit. The top registers ``rst_n`` twice before it reaches the
partitions, so the unit also takes ``port_rst_n``, the top's reset pin ANDed with the unit's own copy of the second
register, which clears ``lnk_tx_valid`` at the first edge of a reset. The rest of the unit resets at the third. ``filter_busy`` (in) holds back every credit return
to the host while any slice's ``init_busy`` is high.

Slice 0 and slice 1 each have a group on the east edge, prefixed ``s0_`` and ``s1_``, that mirrors the host side of a
slice with the directions turned round (``s0_hsnp_valid`` out, ``s0_hsnp_credit`` in, ``s0_dreq_valid`` in,
``s0_dreq_credit`` out, and so on, and ``s0_dsent_valid``, ``s0_dsent_entry`` out).

The south pair's group, on the south edge, is prefixed ``sp_``. It carries both slices 2 and 3.

* Inbound channels (``sp_hsnp``, ``sp_hrsp``, ``sp_hdata``, ``sp_dsent``) add a ``*_slice`` bit (0 for slice 2,
  1 for slice 3). Their credits come back per slice, as ``sp_hsnp_credit[1:0]``, ``sp_hrsp_credit[1:0]`` and
  ``sp_hdata_credit[1:0]`` (bit 0 for slice 2), and the unit keeps a counter per slice.
* Outbound channels (``sp_dreq``, ``sp_drsp``, ``sp_ddata``) add a ``*_slice`` bit too, and have one credit each for
  the group, at the same depths as a slice group. The top merges slices 2 and 3 onto them.

Events, one-cycle pulses from flops: ``ev_rx_flit``, ``ev_rx_snoop``, ``ev_rx_go``, ``ev_rx_data``, ``ev_tx_flit``,
``ev_tx_data``, as the event table of the interface describes.

Ordering rules in the host channel unit
---------------------------------------

* A snoop leaves the snoop pool for slice s only after every response (GO or GO-WritePull) for slice s that was
  received before it, in an earlier flit or an earlier slot, has left its pool.
* The snoop and response pools each send up to one entry per slice group per cycle (slices 2 and 3 take turns on the
  south-pair group), into separate output registers. The data pool sends one line per cycle. The slice's completion queue has priority over its snoop
  queue, and both paths from the pools to a slice have the same register stages, so the order holds up to S0.
* Responses and data lines for a slice leave their pools in the order they were received, and so do snoops.
* Device-to-host messages of one slice go out in the order the slice sent them, per channel. A writeback line's
  ``dsent`` pulse follows the cycle in which its data flit was transferred on ``lnk_tx``.

The top
-------

* ``acc_req`` steers by PA[7:6], spends the slice's request credit (and a writeback credit for a DirtyEvict), and sends
  XlateDrop to all four slices, spending a request credit of each. ``acc_req_ready`` is a flop, high only when every
  slice has a request credit and a writeback credit to spare and no XlateDrop is outstanding.
* ``acc_wdata`` goes to the slice of its header: by ``acc_wdata_tag[7:6]`` for snoop data, and by a table of
  accelerator tags written when a DirtyEvict is accepted.
* ``acc_snprsp`` steers by ``acc_snprsp_tag[7:6]``. ``acc_snprsp_ready`` is a flop, high only when every slice has a
  snoop-response credit and a writeback credit to spare.
* ``acc_rsp`` and ``acc_snp`` merge the four slices round robin through ``TOP_ARSP_DEPTH`` and ``TOP_ASNP_DEPTH`` places
  per slice. XlateDone is made by the top when all four ``xdrop_done`` pulses have come, with the XlateDrop's tag.
* The south pair: each of slices 2 and 3 sees the top as its host channel unit, with the same depths; the top merges
  their outbound channels onto ``sp_`` and steers the inbound ones by ``*_slice``, with a crossing register each way.
