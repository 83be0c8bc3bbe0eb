Host channel unit grid check
============================

The first floorplan of the unit stopped in its grid step with 720 unconnected instances on VDD
(see :doc:`host_channel_floorplan`). The instances were not the register files' supply bars. Each
warning names a tie cell that the floorplan step had made for a tied register-file pin:

.. code-block:: text

   [INFO RSZ-0042] Inserted 164 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 580 tie TIEHIx1_ASAP7_75t_L instances.
   [WARNING PSM-0038] Unconnected shape on net VDD at (18.867um, 48.417um) - (19.029um, 48.435um), layer: M1.
   [WARNING PSM-0039] Unconnected instance u_data_queue.u_ram.g_macro\[0\].u_regfile_165/VDD at location (18.948um, 48.426um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The wrappers tie every write-mask bit of the register files high and the header queues' unused
data bits low, and ``repair_tie_fanout`` in the floorplan step gives each such pin a tie cell of
its own at the pin. The register files' pins lie on their west or east edge, 0.096 um apart on M4,
so the 720 ties (512 in the data queue, 131 in the request queue and 77 in the response queue)
stood inside the macros, where no row and no M1 rail runs. The warnings' M1 shapes, 0.162 um wide
and 0.096 um apart, are those ties' own supply pins. The slice's macros have no tied pin, so its
grid, from the same script, never met the case. The register files' M4 bars themselves were on
the grid all along.

The grid script (``flow/lib/grid_partition.tcl``) now leaves every tie cell unplaced before it
builds the grid, and global placement places them with the other cells. On the old floorplan's
database, with the grid script unchanged but for this:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Legalizing the ties with ``detailed_placement`` before the grid was tried as well, on the same
database. It had not finished after an hour beside the 44,000 unplaced cells and was stopped.

.. list-table::
   :header-rows: 1

   * - run
     - unconnected instances on VDD
     - grid check
   * - ties at the register-file pins
     - 720
     - PSM-0069
   * - ties unplaced until global placement
     - 0
     - pass

The slice's floorplan was run again with the changed script (``make floorplan-coherence_slice``)
to show that its grid still passes.
