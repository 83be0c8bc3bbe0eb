Tenth pass: every level rebuilt from an empty build folder
==========================================================

The machine was replaced, and its build folder with it, so every level was made again by ``make``
from 983eac1 alone: ``make views-coherence_slice`` and ``make views-host_channel`` side by side
(6 and 8 threads), then ``make global-route-dcoh`` on both partitions' new final views. Timing is
at the slow corner (SS) for setup and the fast one (FF) for hold. Figures resting on the fakeram
and fakeregfile views are estimates, since those views are typical only.

The rebuild repeats the earlier databases
-----------------------------------------

At pinned thread counts the stages gave the figures of the earlier runs to the last digit. The ECO
stage reads its starting point from the extracted detailed route, so equal figures there mean equal
routes.

.. list-table::
   :header-rows: 1

   * - level and round
     - extracted before the round (setup, hold)
     - cells new or moved
     - earlier run
   * - slice, first round
     - -108.8 ps, -61.0 ps
     - 1,345
     - :doc:`eighth_pass`, the same
   * - slice, second round
     - -240.8 ps, -0.7 ps
     - 114
     - the same
   * - unit, first round
     - -55.0 ps, -13.5 ps
     - 622
     - :doc:`eighth_pass`, the same
   * - unit, second round
     - -30.9 ps, +0.7 ps
     - 31
     - the same

Stage times on this machine:

.. list-table::
   :header-rows: 1

   * - stage
     - slice (6 threads)
     - unit (8 threads)
   * - synthesis to global route
     - 20 min
     - 23 min
   * - detailed route
     - 1 h 45 min, 21.7 GB peak, 22,953 violations after the first pass, none at the end
     - 2 h 01 min, 30.0 GB peak, 35,454 after the first pass, none at the end
   * - ECO stage, two rounds
     - 39 and 23 min
     - 25 and 21 min
   * - GDS and views
     - 4 min
     - 8 min

The two detailed routes cannot run at once on 47 GB. The unit's first one was stopped by the kernel
(out of memory) when both were in their first pass, 19.2 GB and 28.0 GB; it ran again with 16 GB of
swap on the machine, which it used up to 2 GB while the slice's ECO rounds routed beside it.

The slice's sign-off
--------------------

``signoff run signoff/coherence_slice.toml -j 4`` on the rebuilt GDS:

``SIGNOFF OPEN``, 22 checks passed, open on gatesim, ir, slack, clocks, electrical and record, each
with the figure of :doc:`eighth_pass` (setup -152.7 ps on 353 endpoints, 830.3 ps of slew on the
scan enable tree, 1.03% drop on VDD, port registers' clock arrival 69.4 ps from the mean).

The gate-level miss (``reset_axi`` on the synthesized netlist, cycle 952) is a fault of the test.
The test asks that accelerator requests keep being accepted during ``axi_rst_n``, while its random
traffic includes XlateDrop, which the interface lets hold ``acc_req_ready`` low until XlateDone. In
the failing run an XlateDrop was accepted at cycle 926 and slice 2 had not drained by the window's
end. The RTL bench fails the same way on 6 of 40 seeds (4, 7, 10, 16, 31, 32), the synthesized
netlist's on 9 of 40: Verilator draws ``$urandom`` from one generator shared by all processes, and
the two builds order the clock-edge processes differently, so the same seed gives different
traffic. No slice signal differed before the stimulus did. The test now sends no XlateDrop; that
change has been through the RTL bench in CI only, not yet through the gate-level runs.

The own checks on the slice's final database repeat :doc:`ninth_pass`: utilization 52.3% against
52%, SLVT 7.1% (3,354 of 47,305 cells), five chains of 1,677 to 1,680 flops. The B0 gap is 901
endpoints under 43.4 ps (355 failing at A0), with 2,747 distinct cells on their paths against the
1,892 (4%) that B0 may disturb. Its worst endpoints are the write-back line gates' enables
(``s2_entry[3]`` to ``u_data.g_wb_line[24].u_job_gate.u_icg/ENA``, -100.6 ps), an output port
(``arsp_data[339]``, -100.6 ps) and the table's match into ``last_fields`` (-98.5 ps).

The top
-------

With both partitions' new final views, ``make global-route-dcoh`` (6 threads) reached global
route in 26 min, and CUGR left 6,237 overflow, the figure of :doc:`ninth_pass`'s probe on the
earlier tree-step database (14,179 nets with overflow). The east strip's horizontal congestion
is still to be taken away before the detailed route. The unit's final database gave the B0 gap of
:doc:`eighth_pass` again (689 endpoints, 18 failing at A0, 2,509 cells against 3,082), utilization
54.2% and SLVT 7.0%.
