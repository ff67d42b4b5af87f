Release 1.4, closure of the respin
==================================

The respin lays out the main line at 64 levels afresh in release 1.1's outline, with the derivative's flow, under the block setting ``kidwelly_sde_main`` (specification, Release 1.4). It took four layouts, built at eight threads, each judged at placement or by the spare and clock checks before the next. The fourth is the layout of release 1.4. Its final DEF has the SHA-256 ``eddd47d2dda12814a16fd89f64a8ef9e1e8e31d52258972a56d075980f5c0665``, and ``signoff run signoff/kidwelly_sde_main.toml --record`` on it, in the working tree of commit c5c0270, gave:

.. code-block:: text

   SIGNOFF PASS kidwelly_sde_main: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  slack        45 of 45 items passed, 228 s
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 83 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_column=1 bench_output_latency=46 synth_cells=27813 die_area_um2=9.6854e+06
            core_area_um2=9.5504e+06 cell_area_um2=4.017e+05 wire_length_um=2.6547e+06 power_mw=166.6
            period_ns=12.345 setup_slack_ns=1.3101 hold_slack_ns=0.10779

All 13 own checks of release 1.3 passed on it (``make DESIGN=kidwelly_sde_main checks``):

.. code-block:: text

   FIGURE utilization_start_pct 44.974
   FIGURE utilization_final_pct 46.286
   FIGURE clock_trunk_layer_share_pct 99.554
   FIGURE clock_core_clk_insertion_ns 3.519
   FIGURE clock_core_clk_skew_ns 0.314
   FIGURE sram_worst_input_slew_ns 0.132
   FIGURE spare_o21ai_reach_um 143.570
   FIGURE spare_groups 243
   FIGURE spare_area_percent 9.444
   13 passed, 0 failed

Traceback placement
-------------------

The first layout ran the derivative's flow in release 1.1's outline as it was. Placement missed setup by 1.099 ns with ideal clocks on the traceback's loop, from ``u_traceback.level[0]`` through the lane select of the pointer word to ``u_traceback.pointer[0]``. The level and pointer registers stood under the ACS row at y = 1,090 to 1,112 um, and the path ran down to the bottom channel, across to the channel of pointer pair 0 at x = 522 um and back, with four ``max_length`` buffers of 0.5 to 0.7 ns. In release 1.1's placement, rebuilt from the same scripts, the same registers stood in the middle channel between pointer pairs 1 and 2 at y = 190 to 410 um, and its worst placed path was a lane-to-argmin compare at -0.046 ns. The netlists differ only by the ring changes of releases 1.2 and 1.3, so the global placement found another spread for the traceback, which no region held.

.. code-block:: text

   placed timing, kidwelly_sde_func.sdc, ss_100C_1v60, ideal clocks
   worst slack max -1.099
   tns max -2.161
   worst slack min 0.289

The second layout holds the 112 ``traceback`` cells during placement in a region of the middle channel, from the core's bottom to the middle of the macros (x 1,934.72 to 1,994.38 um, y 10.88 to 464.78 um), set by the respin's setting alone. The region goes with the others after placement. Placement then met setup by 0.184 ns and hold by 0.294 ns, with no global-route overflow (9.79% usage, tightest 114% at a macro corner of pair 2). The change was kept for every later layout.

Clock trim
----------

The ECO stage of the second layout set no root delay, because its tree already read 3.465 ns, 0.035 ns from the aim. The first trim stage stopped on the missing delay cell. It now sizes the tree's root inverter when there is no delay cell, and then tries one delay cell beside the pin. On the second layout it chose an ``inv_16`` for the ``inv_12`` (3.490 ns), and a delay cell would have given 3.583 ns. A sign-off run of that layout was stopped to take the trim, and the third layout is the second with the trim.

Spare cover
-----------

Sign-off passed the third layout in every check but ``record``, which had no row for the configuration yet. The project's clock check read 3.495 ns of mean insertion and 0.357 ns of skew on sign-off's extraction, and 12 of the 13 own checks passed. The spare check failed: a ``max_length`` buffer that the clock tree stage's repair put at (1,627.5, 1,959.8) um, on a wire from a rebuffer chain along the top of the top-left region down to the census logic, stood 188 to 195 um from a spare of every kind, and 470 um from the nearest cell of the placed layout. The plan covered only the rows within 110 um of the placed cells and pins.

.. code-block:: text

   MISS spares: max_length9846 at (1627.48, 1959.76) um: nearest sdlclkp spare 194.66 um away, over 150 um, the worst of 7 logic cells
   FIGURE spare_groups 222
   FIGURE spare_area_percent 8.710

The fourth layout's plan also counts the row bins within 110 um of both L-shaped routes of every driver-to-load connection longer than 110 um (16,680 connections, 43,608 bins on their routes), so the rows under long wires are covered. Placement gave the same timing (+0.184 ns, +0.294 ns, no overflow), the plan placed 243 groups, and the spare check on the final layout passed at 143.57 um. The ECO stage set a ``clkbuf_2`` as root delay for 3.518 ns, its own routing moved the mean arrival to 3.563 ns, outside the respin's window, and the trim stage chose a ``clkbuf_4`` (3.502 ns on the old wires, 3.515 ns on the extraction of the trimmed layout).

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Placed setup, hold (ideal clocks)
     - Spares: groups, share, farthest
     - core_clk insertion, skew
     - Judged by
   * - 1, working tree of commit 145b378
     - derivative's flow in release 1.1's outline
     - -1.099 ns, +0.289 ns
     - 222, 9.04% at placement
     - not built
     - placed timing; stopped after placement
   * - 2, working tree
     - traceback region
     - +0.184 ns, +0.294 ns
     - 222
     - flow 3.465 ns, no root delay
     - trim stage stopped on the missing delay cell; first sign-off run stopped at ``ir``
   * - 3, commit 6aa6f95
     - trim of the tree's root inverter
     - +0.184 ns, +0.294 ns
     - 222, 8.71%, 194.66 um
     - 3.495 ns, 0.357 ns
     - sign-off (all but ``record``), own checks 12 of 13 (spares failed)
   * - 4, commit c5c0270
     - spare plan along long connections
     - +0.184 ns, +0.294 ns
     - 243, 9.44%, 143.57 um
     - 3.519 ns, 0.314 ns
     - sign-off ``--record``, own checks 13 of 13

Not checked or left open: the traceback region rests on this netlist's placement, and no other region was tried. The wire cover adds 21 groups, and whether a smaller reach along the wires would do was not tried.
