Host channel unit floorplan
===========================

The unit's floorplan (``make global-place-host_channel``) places its eleven register files in two
columns down the middle, the link pins on the west edge, the slice 0 and slice 1 groups on the east
edge at their slices' heights, and the south-pair group of 1,199 pins on the 56 um south edge on M3
and M5. Pins and macros went in without fault, and the scan swap made 13,207 SDFH flops. The power
grid then failed its own check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_data_queue.u_ram.g_macro\[0\].u_regfile_165/VDD at location (18.948um, 48.426um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

720 of the register files' M4 supply bars reach no M5 strap. The same partition grid connects the
slice's fakeram bars. Giving the macro grid M5 straps of its own at a 2.16 um pitch did not mend it
(the M5 to M6 vias at the macros' edges were then left out, PDN-0110), and that change was taken back.
The cause was then still open, so the unit had no placed run. It lay in the tie cells at the
register files' pins, not in the supply bars (:doc:`host_channel_grid`).

The unit's synthesis also shows that its outline can't hold it: 42,098 cells and 6,647 um2 of cell
area beside 2,077 um2 of macros would fill 85% of the 11,450 um2 core with the usual 15% growth,
against the 54% target (see the cell counts).
