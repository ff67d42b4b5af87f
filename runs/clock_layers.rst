Clock layers and SRAM input slew
================================

Release 1.0 met the clock-layer rule only as a share: 95.17% of the trunk lay on met3 and met4. The rule of the specification (Clock layers and padding) now reads as the requirement gives it: a clock net above the leaf level uses met1 and met2 only to reach its pins, so no connected met1/met2 piece of such a net may be longer than 10 um. The same layout also drove the SRAM inputs through long wires, up to 0.995 ns of slew against a timing view that ends at 0.04 ns. This record covers both fixes, made on the frozen RTL.

Clock layers
------------

On the release 1.0 layout the new check finds 3,031 um of trunk wire on met1 and met2 in 1,014 pieces, 39 of them over 10 um in 36 nets. The longest is the whole of ``clknet_leaf_3_core_clk``, 456.7 um on met1 along the channel above pair 3 (y = 835.9 um), and ``clknet_5_2__f_core_clk`` has a 209.1 um piece beside it. Several nets behind the clock gates have no met3 or met4 wire at all.

The cause was found with the route stage alone, run on the clock tree database of release 1.0 with the layer range given or left out per router:

.. list-table::
   :header-rows: 1

   * - Trunk nets' layer range
     - Trunk on met1/met2
     - Longest piece
     - Pieces over 10 um
     - Router violations
   * - clock range of ``set_routing_layers`` only (release 1.0)
     - 3,031 um
     - 456.7 um
     - 39
     - 0
   * - own range in global routing only
     - 2,847 um
     - 264.9 um
     - 40
     - 0
   * - trunk routed first in detailed routing, no own range
     - 3,021 um
     - 456.7 um
     - 39
     - 0
   * - own range in global and detailed routing
     - 370 um
     - 3.1 um
     - 0
     - 0
   * - own range in both, trunk routed first
     - 370 um
     - 3.1 um
     - 0
     - 0

The clock range of ``set_routing_layers`` bounds the global routes only, and even there it left 324 um of met1 guide on ``clknet_leaf_3_core_clk``. Detailed routing kept no layer range for the trunk, so where met3 was crowded it took the trunk down to met1 and met2. The channel above pair 3 is the tightest place of the global route (118% of what detailed routing can fill at the top left corner of pair 3's bank A), and the clock buffers of that part of the tree stand in its first row. With a layer range of its own on each trunk net, in both routers, every met1/met2 piece left is a pin access of 3.1 um or less, and the channel still routes without a violation. Routing the trunk first changed nothing, so the flow does not do it. The range is set before global routing, again before detailed routing for nets that repair has added, and again in the ECO before its nets are routed.

SRAM input slew
---------------

The macro's Liberty view is characterized up to 0.04 ns of input slew, which no cell of the kit meets, so the flow had dropped that limit and held the macro inputs only to the design's 1.0 ns. Address and data nets run up to about 1.5 mm to the macros, and repair left them as they were. On the release 1.0 layout, timed on sign-off's parasitics, 285 of the 590 connected SRAM inputs lie above 0.3 ns, the worst at ``addr0[5]`` of ``u_pointer_store.g_column_3.u_bank_a_3`` (0.995 ns) and ``din0[31]`` of the same macro (0.746 ns). Sign-off's max-slew report lists only the 180 address pins, which are over the Liberty's 0.04 ns; the data and control pins stay within the library's default limit and are not listed.

Every SRAM data and control input that is not tied off now has a ``buf_2`` of its own, placed in the detailed placement stage just outside the 8 um halo beside its pin and kept from repair with its output net: 520 buffers, none more than 17.1 um from its pin. The inputs are bound at 0.3 ns in the flow. SDC cannot carry that bound, because a slew limit takes only clocks, ports and designs (the router and sign-off's timer both refuse pins), so the flow's copy of the macro's Liberty view carries it on every input pin.

The first layout with the buffers failed sign-off's slew limit on four pins of one net, ``net6439``, which an ``inv_16`` drives 1.3 mm to four ``bufinv_16``. Sign-off's timer read 1.019 ns at the far end, where the flow's timer read 0.531 ns on its own extraction and 0.625 ns on sign-off's, so the two timers differ on the far end of a long RC line, not in the parasitics. Repair now keeps every wire under 1,000 um in the placement and routing stages, and the ECO repairs slews to 95% of their limits.

A trial with the bound at 0.2 ns (four threads) met it on every data and control input, at 0.130 ns at worst, but the clock tree delivered 0.218 ns to ``clk0`` of ``u_pointer_store.g_column_3.u_bank_a_3``. The bound therefore stays at 0.3 ns, which covers the clock pins with margin.

The SRAM input slew check reads sign-off's max-slew reports of both modes at ss_100C_1v60 and also times every SRAM input of the final layout on sign-off's parasitics at that corner. It stops as unable to run if a pin listed in a report differs from its own timing by more than 2 ps. It fails release 1.0 with 285 pins over the bound.

Results
-------

The full sign-off of commit 7e73d31 gave SIGNOFF PASS, and all ten own checks passed.

.. code-block:: text

   figures: bench_cycles_per_column=1 bench_output_latency=46 synth_cells=27992 die_area_um2=9.6854e+06 core_area_um2=9.5504e+06 cell_area_um2=3.7361e+05 wire_length_um=2.8193e+06 power_mw=167.98 period_ns=12.345 setup_slack_ns=1.0553 hold_slack_ns=0.081123 timed_endpoints=22132 exceptions=14 excepted_endpoints=788 max_delays_ns=12
   SIGNOFF PASS kidwelly_sde: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FIGURE clock_trunk_longest_access_um 2.470
   FIGURE clock_trunk_long_access_pieces 0
   FIGURE sram_worst_input u_census_right.u_line_buffer.u_macro/din0[31]
   FIGURE sram_worst_input_slew_ns 0.133

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, commit 9147b48
     - Commit 7e73d31
   * - clock trunk wire on met1/met2
     - 3,031 um in 1,014 pieces
     - 324 um in 1,063 pieces
   * - longest met1/met2 piece, pieces over 10 um
     - 456.7 um, 39
     - 2.5 um, 0
   * - clock trunk on met3 and met4
     - 95.17% of 62,727 um
     - 99.48% of 62,689 um
   * - SRAM inputs over 0.3 ns at ss, worst
     - 285, 0.995 ns
     - 0, 0.133 ns
   * - setup slack, ss_100C_1v60
     - +1.145 ns
     - +1.055 ns
   * - hold slack, ff_n40C_1v95
     - +0.112 ns
     - +0.081 ns
   * - ``core_clk`` insertion, skew (sign-off's SPEF)
     - 3.506 ns, 0.326 ns
     - 3.580 ns, 0.486 ns
   * - cell area, final utilization
     - 372,760 um2, 45.882%
     - 373,613 um2, 45.894%
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The ``core_clk`` insertion now lies 0.020 ns inside its limit. The ECO read 3.508 ns after choosing a ``clkbuf_16`` as root delay, on the parasitics of the routed layout before its own edits were routed; the final layout reads 3.576 ns on the flow's extraction and 3.580 ns on sign-off's. The skew grew from 0.326 to 0.486 ns with a different tree: on the new placement the clock tree stage kept its first candidate, with buffers at most 800 um apart (3.190 ns, 0.194 ns of clock-pin slew), where release 1.0 had built its tree again at 600 um.

Not checked
-----------

The SRAM input bound was timed at ss_100C_1v60 only. The SRAM's view is typical only, so every macro path figure is an estimate. The 0.2 ns trial ran at four threads and the release at eight, so its layout differs in detail from the release layout. The 0.07 ns that the ECO's own routing adds to the clock was measured, but not traced to single nets.
