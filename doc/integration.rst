Integration notes
=================

These notes are for the chip team that places Screech-DCOH beside its link layer and the accelerator's cache. The
block is delivered as the top ``dcoh`` with its two hardened partitions inside. The ports, messages and registers
are in the interface document; the floorplan and clocking are in the specification.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` at half the frequency and rising edges aligned,
because the two domains exchange data with no synchronizer. The constraints time them as related clocks, and the
block's clock trees are balanced to each other at the registers where they meet, so the chip's tree must deliver the
two with the skew that the block's timing views assume. ``scan_clk`` is a separate 10 ns clock that the block's root
muxes select when ``scan_mode`` is 1.

``rst_n`` and ``axi_rst_n`` are synchronous to their own clocks and active low. ``rst_n`` must stay low for at least
two ``clk`` cycles. A reset of ``rst_n`` resets the port: the link layer and the host must drop their credits and
in-flight transactions for this agent with it, and the accelerator must invalidate its cache. The agent then clears
its snoop filter, which takes 265 cycles or fewer, before it returns credits or accepts a transfer.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay, input and output
     - clock
   * - ``lnk_*``
     - 420 ps
     - ``clk``
   * - ``acc_*``
     - 500 ps
     - ``clk``
   * - ``axi_*``
     - 900 ps
     - ``axi_clk``
   * - ``rst_n``
     - 500 ps
     - ``clk``
   * - scan ports
     - 3 ns in shift mode
     - ``scan_clk``

Budgets count from the mean clock arrival at the block's port registers. Every input goes to a flop and every output
comes from one, except ``lnk_tx_ready``, which also enables the transmit register. The constraints assume a BUFx4
driver and a 10 fF load at every port.

Modes
-----

The functional mode has ``scan_mode`` and ``scan_en`` at 0, and the shift mode has both at 1. ``constraints/`` holds one
SDC per level and mode. Scan shifts through 32 chains from ``scan_in`` to ``scan_out``. In functional mode
``scan_out`` carries the chains' last flops and must be ignored.

Physical hand-off
-----------------

The outline is a rectangle with the link ports on the west edge, the accelerator ports along the east edge from 9.4 to
489.4 um beside the slice column, and the AXI4-Lite port, clocks, resets and scan on the north edge. The block routes on
M1 to M7 and leaves one M7 track in three free over its whole outline for the chip's fabric buses. Power enters on the
M8 and M9 mesh, fed from bumps on a 50 um pitch per rail. The static drop budget inside the block is 2.5% for the top
and 0.5% for each partition.

``make`` rebuilds every level from the repository with the installed tools, each partition to its GDS and timing views
and the top on those views to its own GDS, which takes in both partitions' GDS. The hand-off views of the whole block
(LEF, Liberty, netlist, SPEF and SDC) are not written by it yet, and no level is signed off; the README says what is
done so far and what is open.
