Fifth pass: the line buffer's writeback wires, the unit's pin corners
====================================================================

These runs start from the synthesized netlists of :doc:`third_pass` and were made with ``make``
(slice 6 threads, unit 8) over commits 0ff23ec and later. Times are at SS, hold at FF.

Where the slice's second route crowded
--------------------------------------

The slice's second detailed route (:doc:`fourth_pass`, 0974b83) left 686 of its 906 violations after
pass 5 at x 60 to 70, y 60 to 70 um, just above the soft blockage strip over the line buffer's high
half (macro at x 32.95 to 66.20, y 0.58 to 47.38; snoop-filter way 2 from y 74.35 up). Reading the
global-routed database's nets at the high half's 521 signal pins:

.. list-table::
   :header-rows: 1

   * - pins
     - other end
     - where
     - count
   * - ``rd_out``
     - writeback output registers (SDFHx1)
     - x 0 to 30, y 60 to 100, beside the ``ddata_data`` pins (y 51.2 to 101.0)
     - 253
   * - ``rd_out``
     - read gating (AND2x2)
     - between the halves (165) and above the macro (91)
     - 256
   * - ``wd_in``
     - write multiplexers and buffers (AO21x1, BUFx2)
     - between the halves (249) and above the macro (7)
     - 256

All 253 writeback wires left the pin edge at x 66.2, turned north round the macro's top corner
and ran west in the 27 um between the line buffer and the ways, through the corner where the
violations lay. The fill data pins (``hdata_data``) stood level with the high half (y 0.5 to 50.3)
and their wires already crossed over the macro on M5 and M6, which the macro leaves open (its LEF
obstructs M1 to M4 only).

``host_side_patterns`` now puts writeback data first on the host side, level with the high half, in
the slice and in the unit's groups alike (0ff23ec). Placed again, the high half's writeback
registers stand at x 0 to 30, y 20 to 50, west of the macro. Its read gating did not move: 195 of
the 256 AND2x2 stand above the macro at x 60 to 80, y 50 to 80, between the pin edge and the
registers they feed (AO21x1, then SDFHx1 at x 60 to 110, y 60 to 80).

.. list-table::
   :header-rows: 1

   * - slice, 0ff23ec
     - figure
   * - placed (after repair)
     - WNS +29.9 ps, TNS 0; 38,682 cells, 47.2%
   * - clock tree
     - WNS -0.0 ps, hold met; 45,800 cells, 51.7%, 2,788 hold buffers, SLVT 6.9%; B0 gap 219
       endpoints, 808 cells
   * - global route
     - no overflow after 12 extra passes; the flow's last estimate (FLW-0009) -0.6 ps
