Cell counts at the first synthesis
==================================

The first full synthesis of each level ran with ``TABLE_ENTRIES`` = 32, at the slow corner,
before scan, tree and repair. Counts are standard cells without the macros, from Yosys' report of
``build/LEVEL/reports/asap7/LEVEL/base/synth_stat.txt`` (``make synth-LEVEL``).

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - flops
     - clock gates
     - cell area (um2)
     - macros
     - estimate (cells)
     - cells limit
   * - ``coherence_slice``
     - 38,622
     - 8,651
     - 168
     - 5,180
     - 10
     - 23,000
     - 46,000
   * - ``host_channel``
     - 42,098
     - 13,139
     - 155
     - 6,647
     - 11
     - 20,000
     - 40,000
   * - ``dcoh``, its own cells
     - 29,717
     - 12,151
     - 361
     - 5,206
     - 5 partitions
     - 11,000
     - 22,000

Both partitions are well over the estimates. With 15% growth the slice needs about 5,960 um2 of
cells beside 6,112 um2 of macros, which is 59% of its 20,300 um2 core against the 52% target. The
host channel unit needs about 7,640 um2 beside 2,077 um2 of macros, 85% of its 11,450 um2 core
against 54%, so its outline can't hold it.

The flops don't fit the scan plan either. At most 1,500 flops a chain, the slice needs 6 chains
(5 are planned) and the host channel unit 9 (6 planned). Four slices and the unit alone come to
47,743 flops, and the top adds 12,151, so the agent has 59,894 flops against the 48,000 that 32
chains can carry. The top's own cells are 2.7 times its estimate and over its limit of 22,000 at
synthesis.

Choice of TABLE_ENTRIES
-----------------------

The requirements accept 24 to 48 entries per slice after the trial synthesis and ask for the size nearest their
estimates. The slice was synthesized at three sizes with the same Yosys script (ASAP7 RVT SS, ORFS speed script and
don't-use list, before scan), during the RTL work:

.. list-table::
   :header-rows: 1

   * - ``TABLE_ENTRIES``
     - cells
     - flops
     - clock gates
   * - 24
     - 31,891
     - 7,955
     - 152
   * - 32
     - 36,045
     - 8,723
     - 168
   * - 48
     - 44,568
     - 10,244
     - 200

Every size is above the estimate of 23,000, and 24 comes nearest, so ``dcoh_pkg`` sets ``TABLE_ENTRIES`` = 24. That
gives 96 outstanding device requests. The flow's own synthesis at 24 entries gave 35,787 cells for the slice, 44,783
for the host channel unit and 29,717 for the top's own logic (see :doc:`floorplan_outline`), about 218,000 in all
against the requirements' 123,000. Nothing was padded or cut. Most of the excess is storage that the protocol sizes:
512-bit staging registers at every registered port, the 8-line inbound data pool, the table in flops, and the top's
per-slice response places.
