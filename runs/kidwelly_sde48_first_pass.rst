Derivative kidwelly_sde48, first full pass
==========================================

The derivative was built five times from its first synthesis (commit 7bb7ef2, 21,205 cells) through GDS at eight threads, and each layout was judged by sign-off or by the project's own checks. The last layout, from the scripts of commit e07dbd2, is the first full pass. Its final DEF has the SHA-256 ``336aea94abcf8863afb1ccc1d51f41ac194be431e742a59a06ef77d93f2e2f1c``, and ``signoff run signoff/kidwelly_sde48.toml --record`` on it gave:

.. code-block:: text

   SIGNOFF PASS kidwelly_sde48: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_cycles_per_column=1 bench_output_latency=38 synth_cells=21197 ... power_mw=132.82
            period_ns=12.345 setup_slack_ns=1.0717 hold_slack_ns=0.12439

``record`` was not applicable in that run because it wrote the derivative's rows of runs/signoff.csv. Every own check of release 1.3 passed on the layout and its final netlist (``make DESIGN=kidwelly_sde48 checks``, 12 of 12): utilization at the start and at the end, reserved tracks, clock layers, padding, the manufacturability report, the clock tree on sign-off's extraction, the scan netlist and scan shift through every chain, the four-state simulation of the final netlist, SRAM input slew and spares. The hand-off folder passed its abstract and outline checks.

Floorplan and placement
-----------------------

The flow of release 1.1 derived the outline from the derivative's netlist without a change: a core box of 3,490.94 x 2,181.44 um with a notch of 1,702.92 x 1,117.92 um, six pointer macros in three pairs and the two line buffers at the offsets of release 1.1. Global placement read every constraint (no constraint matched nothing) and the equivalence check proved the placed netlist, with the traceback's read past lane 47 taken as a don't-care (tools notes). At 45% starting utilization the placed design is met at the slow corner with ideal clocks, so no change of the floorplan was needed before the first route:

.. code-block:: text

   placed timing, kidwelly_sde_func.sdc, ss_100C_1v60, ideal clocks
   worst slack max 0.074
   worst slack min 0.217
   Total          3139534        304861            9.71%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (731.4, 979.8) (759.0, 1007.4) um: 116% of what detailed routing can fill; 0.7% of the die is above 100%.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - core_clk insertion, skew
     - Farthest logic cell from a spare
     - Setup, hold
     - Judged by
   * - 0, working tree before commit 7bb7ef2
     - none: release 1.1's flow, no spare step
     - not measured
     - no spares
     - +1.095 ns, +0.071 ns
     - sign-off (PASS but for ``record``)
   * - 1, commit 4e516d9
     - spare groups over the placed logic (127 groups)
     - 3.524 ns, 0.666 ns
     - 183.3 um (port buffers at the die edge)
     - +0.331 ns, +0.111 ns
     - sign-off (PASS but for ``record``), own checks 9 of 11
   * - 2
     - plan also covers the signal pins; leaf clock buffers moved into their registers' region
     - 3.546 ns, 0.825 ns (flow's extraction)
     - within reach at placement
     - +1.206 ns, +0.083 ns (flow)
     - clock check on the flow's extraction
   * - 3
     - placement regions dropped before the clock tree
     - 3.469 ns, 0.311 ns (flow's extraction)
     - 173.4 um (a buffer in the empty top-left region)
     - +1.355 ns, +0.063 ns (flow)
     - spare check
   * - 4, commit e07dbd2
     - regions dropped before the spares too; spares cover every row
     - 3.497 ns, 0.365 ns
     - 144.5 um
     - +1.072 ns, +0.124 ns
     - sign-off PASS, own checks 12 of 12

Sign-off's figures of the rows judged by sign-off come from its own extraction. The others are the flow's final-stage readings on OpenROAD's extraction with the same maximum RC rules.

Clock skew
----------

On the first layout the project's clock check read 0.666 ns of ``core_clk`` skew on sign-off's extraction, over the 0.6 ns target. The latest registers were the argmin's at the top of the bottom strip (3.915 ns), the earliest the traceback's in the output channel (3.249 ns). Every buffer of the tree stood in the 30 um channel between the pointer macros and the ACS row (y = 816 to 832 um): the lane and argmin regions fill the row, and legalization keeps cells that are not members of a region out of it. 153 of the 342 leaf buffers stood more than 60 um from their registers, the farthest 263 um, and the argmin leaves took 0.51 ns through their own buffers.

.. code-block:: text

   clkbuf_leaf_129_core_clk  in 3.400 ns  out 3.910 ns  at (2688, 824) um  registers at (2683, 1012) um

Moving each leaf buffer into the region of its registers (layout 2) shortened the leaf nets but lengthened the nets above them, which stayed in the channel, and the skew rose to 0.825 ns. Dropping the regions once placement is done (layout 3) lets the tree builder and legalization place buffers among the cells, and the skew fell to 0.311 ns. The regions have done their work by then: the lanes stand in lane order, and the detailed placements that follow move cells only locally.

Spares
------

The spare step first covered only the logic cells of the placed design. The stages after it add cells: on layout 1 hold buffers beside the ``disp_*`` pins and the test pins stood 165 to 183 um from the nearest spare of 14 kinds, and once the pins were covered (layout 3) a rebuffer on a long wire across the empty top-left region stood 173 um away. The plan now covers every row: the greedy cover works on all row bins, and the flow adds groups until every logic cell and every point along the middle of each row is within 145 um, 5 um less than the rule for the cells that later stages place beside those points. Its first trial stopped on a group that legalization had pushed 270 um away, because the argmin region near the notch had no free site for a cell that was not its member, so the regions are now dropped before the spares are placed as well. The layout holds 232 groups, 11.5% of its standard-cell area, and its farthest logic cell is 144.5 um from a spare of its kind (an OAI21).

Worst paths
-----------

The excerpts of sign-off's reports are in runs/kidwelly_sde48_worst_paths.rst. The worst setup path in mode ``func`` runs from the cost register of lane 41 through the carry chain of lane 40's recursion, 10.35 ns of data path, as in ``kidwelly_sde``. The worst hold path in mode ``func`` at ff_n40C_1v95 runs from ``u_acs_array.group_penalty_left[4]`` to ``u_census_align.right_census[4]``, two lines of data path (+0.124 ns). The worst SRAM input slew is 0.134 ns at ``addr0[4]`` of ``u_pointer_store.u_bank_b_1.u_macro``.

Open
----

* The spare groups take 11.5% of the standard-cell area, against 5.1% in release 1.2. Covering every row is what keeps later cells within reach. A plan that covers only the rows within reach of wires that the router may buffer would need fewer groups, and was not tried.
* At 48 levels the bench leaves one mutant of the sign-off draw alive in a lane (verification notes, Both blocks), besides ``pointer_valid`` without its reset.
* ``census_align`` with the 32 pad steps of the 64-level block passes every bench run at 48 levels, so the bench does not check the pad count (verification notes, Both blocks).
* The layout depends on the thread count, as that of ``kidwelly_sde``, and was built at eight threads.
* The die-area goal of the derivative is not yet in its locked limits, so sign-off judged no die area.

Clean-clone run of the four configurations
------------------------------------------

A clean clone of commit afab62d with an empty build folder ran ``make signoff`` at eight threads: both flows, both ECOs, the hand-off folders with their abstract, outline and release checks, and the four sign-off runs two at a time. The rebuilt final DEF files of releases 1.1, 1.2 and 1.3 had the checksums of their run records (``f89a452f...``, ``e68fe2d3...``, ``fd8173a5...``), and the derivative's had the checksum above. The clone has no lock to compare with, so ``lock`` was not applicable there.

.. code-block:: text

   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kidwelly_sde_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde_eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS kidwelly_sde48: 30 passed; not applicable: lock, frozen, rebuilt, levels

The own checks passed on all four layouts, 11, 12, 12 and 12 of them. CI (``bash .ci/run`` in another fresh clone of afab62d, empty HOME) passed its 14 steps in about 17 minutes beside that run.
