First full sign-off
===================

The first routed layout (commit daf6fd0, 35,446 placed cells with taps and repair, 27,992 after synthesis) was signed off in full, both modes, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with extracted parasitics. Timing, clocks, electrical rules, routing, antennas, DRC and LVS passed. The verdict was SIGNOFF FAIL.

Every gate-level run failed at core edge 6 with the same line::

   ERROR workload at 74.076 ns (core edge 6, ring edge 1): scan_out is 010010011, expected 0

The bench required ``scan_out`` to stay at 0, which holds for the RTL, where the scan outputs are tied low, but not for the netlist, where each drives the last flop of its chain. The power and IR-drop checks run the workload on the final netlist, so they stopped on the same line and report no figure. The mutant check ran with the eight runs of the design description as they stood when it started (21 of 30 caught); the twelve runs caught 28 of 30 in the bench's own run. The record check had no row yet.

The bench now requires only a known value on ``scan_out``, and a second full run with ``--record`` follows on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss_100C_1v60
     - +1.227 ns
   * - setup slack, shift, ss_100C_1v60
     - +2.341 ns
   * - hold slack, ff_n40C_1v95
     - +0.106 ns
   * - core_clk arrival at the registers (sign-off, ss)
     - 3.612 ns
   * - core_clk skew (sign-off)
     - 0.440 ns
   * - clock slew at typical
     - 138.8 ps
   * - port skew
     - 0.148 ns
   * - router violations
     - 0
   * - wire length, met1 / met2 / met3 / met4
     - 922,640 / 666,504 / 755,877 / 293,515 um

The project's own checks on the same layout (``make checks``) gave 44.997% starting and 45.785% final utilization, a core_clk insertion delay of 3.539 ns with 0.368 ns of skew over 4,955 registers (extracted, without the derate; 3.716 ns with the late derate), 95.34% of the clock trunk on met3 and met4, no cell missing its padding, and all nine chains shifting through in exactly their lengths. The reserved-track check failed: 208 block shapes, 53.3 um in all, lie on reserved tracks in the 1.0 um gaps that the obstruction leaves at the SRAM pin edges, where the router reaches the nine met4 pins per macro that lie on reserved tracks (DR-1). These are the listed misses that the specification expects. The free reserved-track length is 939,694 um of 1,556,204 um over the core, 99.997% of the length outside the macro footprints.
