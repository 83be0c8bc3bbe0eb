Scan enable tree
================

The first placement of the slice's flow ran on a netlist that had the slice's ports, its ten macros
and 3,775 flops, before the slice's RTL was ready. After the setup repair its worst path was the
functional timing of ``scan_en`` to the SE pin of a scan flop:

.. code-block:: text

   placed timing after repair: wns -61.3 ps, tns -31258.4 ps
      600.0  600.0 v input external delay
       27.2  644.5 v wire8072/Y (BUFx16f_ASAP7_75t_SL)
       ...                                   (12 buffers in a string)
       30.0 1045.7 v clone8148/Y (BUFx10_ASAP7_75t_SL)
      -49.0  984.8   library setup time
      -61.3          slack (VIOLATED)

Stitching had put all 3,775 SE pins on the ``scan_en`` net, and ``repair_design`` then split it
into a string of twelve buffers, 430 ps from the port to the last flop.

We now build the enable tree in the stitch itself (``scan_stitch`` in ``flow/lib/scan.tcl``): one
BUFx12f per chain at the chain's centre, and below it one BUFx4f for each run of 32 flops that lie
next to each other on the chain. The resizer then only sizes it.

.. list-table::
   :header-rows: 1

   * - run
     - worst path after repair
     - WNS (ps)
     - TNS (ps)
   * - enable left to the resizer
     - ``scan_en`` to SE
     - -61.3
     - -31,258
   * - enable tree from the stitch
     - register to register
     - +0.5
     - 0

Both runs were on that early netlist, so the figures show the effect on the enable and nothing of
the slice's own paths. The enable is still timed in functional mode at its 600 ps budget.
