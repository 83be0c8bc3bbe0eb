First placement of the slice
============================

The slice (38,622 cells at synthesis, 10 macros) was placed twice on the floorplan of
``flow/coherence_slice/floorplan.tcl`` with ``make place-coherence_slice``, four threads.

In the first run ``scan_en`` was a free input in functional mode with the 600 ps port budget. After
global placement and the resizer its 8,651 SE pins held the worst slack:

.. code-block:: text

   placed timing after global_place: wns -53.1 ps, tns -120447.1 ps, 6693 endpoints short of B0
   placed timing after resize: wns -46.6 ps, tns -57242.1 ps, 5876 endpoints short of B0
      -46.6  scan_en  ->  u_table.g_entry[30].g_request_fields.fill_q[4]$_DFF_P_/SE

``scan_en`` is 0 in functional mode by definition, and the enable tree cannot reach 8,651 pins in
the 434 ps that the budget leaves. The functional constraints now hold it at 0 by case analysis,
and the shift constraints time it against ``scan_clk``. The run was stopped in detailed placement,
and the second run started from the floorplan with the new constraints:

.. code-block:: text

   placed timing after global_place: wns -128.7 ps, tns -11399.1 ps, 699 endpoints short of B0
   placed timing after resize: wns -128.7 ps, tns -11399.1 ps, 699 endpoints short of B0
   placed timing after repair: wns 3.1 ps, tns 0.0 ps, 183 endpoints short of B0
     -128.7  rst_n  ->  last_fields[26]$_SDFF_PN0_/D

After global placement the worst paths were the synchronous reset from ``rst_n`` to thousands of
flops, which ``repair_timing`` buffered. The worst register-to-register endpoints after repair show
where the slice's RTL is longest:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - startpoint
     - endpoint
     - module
   * - 8.6
     - ``u_cmp_queue.rd_ptr[1]``
     - ``go_set[1]``
     - ``coherence_slice``: completion queue read to the GO set decode
   * - 18.7
     - ``last_fields[22]``
     - ``u_table.g_entry[34].line_q[27]``
     - ``slice_table``: S2 field select into a snoop entry's line
   * - 24.0
     - ``u_table.g_entry[12].dreq_q``
     - ``u_channels.dreq_addr[16]``
     - ``slice_channels``: device request pick over 36 entries
   * - 38.2
     - ``u_data.u_fill_queue.arrive_data[512]``
     - ``u_data.arsp_opcode[1]``
     - ``slice_data``: fill arrival to the response register

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - B0 gap (endpoints, cells)
     - SLVT
   * - ``scan_en`` free
     - after resize
     - -46.6
     - -57,242
     - 5,876, 6,501
     - 6.1%
   * - ``scan_en`` 0 in ``func``
     - after global placement
     - -128.7
     - -11,399
     - 699, 1,644
     - 6.2%
   * - ``scan_en`` 0 in ``func``
     - after repair
     - +3.1
     - 0
     - 183, 585
     - 6.2%

The placed slice meets the -53 ps goal with 3 ps to spare, but 183 endpoints would fail at B0, so
the four paths above need RTL work before B0. The utilization is 62.8% against the 52% target, and
the five chains hold 1,745 flops each against at most 1,500 (``make check-floorplan-coherence_slice``
fails on both). Not run: clock tree, hold, routing, congestion.
