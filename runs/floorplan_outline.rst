Outline from the synthesized areas
==================================

The partitions synthesize well above the requirements' estimates, so the outline is scaled from
the measured areas and keeps the specification's topology: the slices in one column with channels
of about 10 um, the host channel unit in the west column beside slices 0 and 1, the top's own
column below it, and the west, north and east strips of the specification's floorplan.

Each partition's core holds its synthesized standard-cell area times 1.15 (scan, clock tree and
repair) plus its macros, at the utilization target. Macro areas are from the kit's LEFs. The
standard-cell areas are from ``make synth-LEVEL`` (``synth_stat.txt``, without the macros).

.. list-table::
   :header-rows: 1

   * - level
     - cells at synthesis
     - cell area (um2)
     - with 15% growth
     - macros (um2)
     - target
     - core needed (um2)
     - core chosen (um)
     - die (um)
   * - ``coherence_slice`` (24 entries)
     - 35,787
     - 4,959
     - 5,703
     - 6,113
     - 52%
     - 22,723
     - 206.28 x 110.28 (22,748)
     - 207.36 x 111.36
   * - ``host_channel``
     - 44,783
     - 6,852
     - 7,880
     - 2,179
     - 54%
     - 18,627
     - 80.71 x 231.62 (18,695)
     - 81.792 x 232.704

The slice keeps its width and its arrangement (snoop-filter ways along the north edge, line buffer
along the south edge) and grows from 99.84 to 111.36 um. The host channel unit is two slices and a
channel tall, so its s0 and s1 groups face slices 0 and 1, and its width follows from its area.
Every partition side is a multiple of 0.192 um, the common pitch of the M4 and M6 tracks, and the
core is 0.54 um inside the die on every side.

The outline adds the strips and channels:

.. list-table::
   :header-rows: 1

   * - direction
     - parts (um)
     - total (um)
   * - west to east
     - west strip 5.184, host channel unit 81.792, channel 10.368, slice 207.36, east strip 40.32
     - 345.024
   * - south to north
     - 0.576 below slice 3, four slices of 111.36 with three channels of 9.984, north strip 15.168
     - 491.136

The outline is 491.136 um tall and 345.024 um wide (1.42 to 1, 169,454 um2). The slice pitch of
121.344 um is a multiple of 0.192 um and lies 0.096 um short of 22 pitches of the partitions' 5.52
um M6 straps, so the four slices stay within 0.3 um of one phase under the top's M8 straps. The
top's own cells (29,717 at synthesis, 5,203 um2, about 5,980 um2 with growth) have about 58,000
um2 outside the partitions, most of it in the east strip and the column below the host channel
unit.

The slice's figures rest on the RTL of commit 8ada0b9 with the working tree's slice changes, and
the host channel unit's on its synthesis before that commit. The unit's floorplan is sized by its
owner from the same rule. At placement the slice's cells had already grown 21% over synthesis
(:doc:`slice_resized_placement`), so the 15% allowance is short.
