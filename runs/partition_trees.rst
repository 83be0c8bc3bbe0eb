Partition clock trees, first attempts
=====================================

These runs took the slice and the host channel unit from placement into the clock tree with
``make final-LEVEL NUM_CORES=6`` (commits 35be743 to e1a516b, with the working tree of each step).
The flow repairs setup at the slow corner and hold at the slow and fast corners, reads the SDC again
after the tree, and builds the tree with the stock builder on M5 wire values. Times are at SS unless
stated, with propagated clocks and placement parasitics.

Clock gate enables
------------------

The first slice tree left the enable of the 512-bit accelerator line register's gate 120 ps short
after 20 minutes of repair, which had not ended:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS   |  EnTNS   | Viol | Worst
   1920*| ... | -119.705 | -2886.2   | -10368.8 |  235 | u_data.u_aw_gate.u_icg/ENA

A gate's enable must settle before the gate's own clock edge, which comes earlier than its
registers' edge by the gate and the subtree behind it. A gate of 512 registers has three buffer
levels behind it. ``flow/lib/gate_clones.tcl`` now splits every gate with more than 64 registers
before the tree, by halving its registers across their wider spread, into clones that share its
clock, enable and test enable (slice: 38 gates into 128; unit: 34 gates into 255). After the tree
and repair the slice's worst endpoint was -0.3 ps, still at a gate enable.

Hold after the tree
-------------------

The tree builder treats the gates and the SRAMs as one set of sinks with an insertion delay, and
the plain registers as another. Measured on the slice's tree (``4_cts.odb``), the gates' clock pins
saw their edge between 219 and 317 ps and their registers between 345 and 437 ps, against 387 to
435 ps for the ungated registers. Neighbouring registers on two gates can then differ by 90 ps,
and the scan chains, stitched by place, joined such neighbours at almost every step. ASAP7's scan
flop keeps an unconditional SI check beside the ones that need SE, so the chains are timed in
functional mode too.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints
     - hold buffers
     - cells after repair
     - result
   * - slice, stock tree, chains by place, 10 ps margin
     - 6,168
     - 5,655
     - 49,483
     - routed globally: GRT-0229
   * - slice, levels balanced, chains by clock within 20 um steps, 5 ps margin
     - 2,365
     - 2,472
     - 45,320
     - routed globally: GRT-0229
   * - unit, stock tree, chains by place, 10 ps margin
     - 12,276
     - 13,919
     -
     - RSZ-0060, buffer limit
   * - unit, levels balanced, chains by clock, 5 ps margin
     - 5,183
     - 8,082
     - 
     - DPL-0036, no room

``-balance_levels`` alone narrowed the slice's gated registers to 354 to 429 ps. On that tree at
FF, 2,385 SI pins and 1,746 other endpoints missed hold before repair. Stitching within a step of
20 um by clock net (``flow/lib/scan.tcl``) keeps most neighbours on one gate, and it took the
slice's hold endpoints from 6,168 to 2,365 together with the other two changes.

The unit's core, sized for 15% growth over its synthesized cells, was 64% full after placement,
and its 8,082 hold buffers could not be legalized. It is now 76.8 um taller (81.792 x 309.504 um),
reaching below slice 1 into the top's west column, whose logic used 11% of that column.

Global route
------------

The slice's global route failed twice at one place, in the first of the router's extra passes:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (54, 119) usage=65535 limit=2600

The edge lies at (30.8, 67.8) um, just below the first snoop-filter way macro. The usage is the
counter's limit, so this is an overflow inside the router rather than real demand. A third run, with
15% of each layer held back instead of 25% and five overflow passes (``flow/coherence_slice/route.tcl``),
stopped at (104.3, 108.9) um after nine passes, in the 4 um gap between ways 3 and 4. With overflow
left, the router also kept taking the tree's double spacing off a few clock nets at a time and
routing again, 23 rounds in about 50 minutes, so the slice's clock nets now route at the normal
rule. The fourth run, with that change, stopped at (30.8, 67.8) um again in its first passes. Every
place lies in a macro halo beside a way's edge. A usage of 65,535 reads as a 16-bit count taken below
zero, so the router seems to remove a route that it never counted there; we have not found which.
A global route with no overflow passes (``-allow_congestion``, 25% held back) ran to its end in a
session of its own and left 55,735 overflow, most of it on M4, M2 and M3:

.. code-block:: text

   M2              420211        223272           53.13%             6 /  0 / 10625
   M3              578478        224365           38.79%             0 / 177 / 10791
   M4              446700        257852           57.72%             8 /  1 / 27625
   Total          2315247       1069787           46.21%            21 / 247 / 55735

So the slice is also too full to route as it stands, at 58.4% with 10 macros, whatever the router
does at those edges. The next attempt lowers the slice's density (fewer hold buffers from a better
balanced tree, or a larger outline, which moves the top's floorplan) before the router's settings.

The host channel unit, 76.8 um taller, did not stop with GRT-0229, but its first global route, with
25% held back, was still taking the tree's double spacing off clock nets round by round at the end
of this session (three rounds of 30 overflow passes in about 90 minutes); its clock nets need the
slice's change too.

Not run yet: detailed routing, GDS and sign-off of either partition.
