Turned SRAMs
============

After the routing trial of a turned SRAM passed (Routing trial of a turned SRAM), the floorplan was redrawn with all ten SRAMs turned, each at 0.92 um to the right of a reserved track, and the block was closed again from the floorplan to sign-off. The bounding box, the die and the 45% starting utilization are those of RTL freeze; the notch is now 1,731.4 x 1,379.0 um.

Placement
---------

Placed timing at ss_100C_1v60 with ideal clocks, scan flops, clock gates, 5% OCV and 0.4 ns uncertainty was read before the clock tree (floorplan of commit b893860): the worst setup slack of the functional mode is +0.217 ns, on the traceback loop from ``u_traceback.pointer[0]`` through the lane select back to itself, and hold +0.394 ns. Global routing of the placement has no overflow. Its tightest gcells stand at the top left corner of pair 3's bank A macro (2,980.8, 786.6 um), at 117% of what detailed routing can fill, where the write-control pins of two macros meet the channel below the row; 0.6% of the die is above 100%. The layout picture shows the row above the pointer pairs, the pointer logic in the pair channels and the traceback at the bottom edge.

Clock insertion
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Tree (placement estimate)
     - Root delay
     - Flow's reading after the ECO
     - Sign-off's reading
   * - first run: the builder's candidate loop fell through to its last tree
     - 3.617 ns
     - none
     - 3.671 ns
     - not run
   * - fastest candidate within the slew limit kept, root delay set in the clock tree stage
     - 3.215 ns
     - two cells, 3.600 ns
     - 3.534 ns
     - not run
   * - root delay set in the ECO stage on the routed tree, faster cells allowed
     - 3.215 ns
     - ``buf_8``
     - 3.441 ns (own extraction)
     - 3.506 ns
   * - ECO and final stages read OpenROAD's extraction
     - 3.215 ns
     - ``buf_8``
     - 3.504 ns
     - 3.506 ns

The tree builder's insertion moves by several tenths of a nanosecond between candidate buffer distances. When no candidate met both the latency and the slew limit, the stage had built the last candidate again, which was the slowest. It now keeps the fastest tree within the slew limit. Routing added about 0.1 ns to the placement's estimate of the tree, so a root delay tuned at the clock tree stage overshot. The root delay is now set in the ECO stage on the routed tree. The last row follows the clock extraction study (Clock extraction against sign-off): the flow's reading now equals sign-off's within 2 ps, with no calibration ratio.

Sign-off runs
-------------

The first full sign-off (layout of commit b893860) passed every check but ``record``, whose committed figures were those of the upright layout. Of the own checks only scan shift failed, unable to run: hold repair had put a ``clkdlybuf4s50_1`` on chain 5, which the check did not follow. The check now follows it.

The second full sign-off (layout of commit 6532c27, run with ``--record``) gave SIGNOFF PASS, and all nine own checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Upright, commit 8a6e3c9
     - Turned, commit 6532c27
   * - setup slack, ss_100C_1v60
     - +1.227 ns
     - +1.145 ns
   * - hold slack, ff_n40C_1v95
     - +0.106 ns
     - +0.112 ns
   * - core_clk mean insertion, skew (sign-off's extraction)
     - 3.471 ns, 0.440 ns
     - 3.506 ns, 0.326 ns
   * - clock trunk on met3 and met4
     - 95.36%
     - 95.17%
   * - block shapes on reserved tracks
     - 208 (53.285 um)
     - 0
   * - starting and final utilization
     - 45.00%, 45.78%
     - 44.98%, 45.88%
   * - static IR drop, VDD and VSS
     - 0.06%, 0.06%
     - 0.02%, 0.32%
   * - power
     - 167.3 mW
     - 168.2 mW
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Clock trunk margin
------------------

The clock trunk stays above its 95% target but with less margin than the upright layout. Of its 3,031 um on met1 and met2, 821 um lie on three nets in the channel above pair 3, where the global router left the clock layers under the local congestion: ``clknet_leaf_3_core_clk`` runs 457 um along the channel on met1. Two trials on a copy of the flow did not help. Without rows in the 30 um channel global routing failed, with 2,103% in the gcells at the top of pair 3's bank B macro. A 45 um channel, with the output channel cut to 85 um, gave 94.97%. Both were dropped, and the margin is a listed weakness.
