Speed grade, closure
====================

The speed grade ``kidwelly_sde_100mhz`` was taken from its trial placement (attempt C, run record "Speed grade, trial placement") through the clock tree, routing, the ECO stage and the root-delay trim with release 1.4's steps, unchanged, at eight threads, each stage saved as a database in ``build/kidwelly_sde_100mhz``: ``5_cts.odb``, ``6_1_route.odb``, ``6_2_eco.odb``, ``6_3_trim.odb`` and ``6_final.odb``. The RTL, testbench and model are release 1.4's. The stages after placement took ten minutes. The final DEF has the SHA-256 ``77f70c731084333a6da0fc76d05aeee0f7e7c7747368fc58a6a6b78909a6c82e``. The flow scripts that built it are those of commit 7108a83; the commits up to b9a17fa changed only hand-off rules and reports, and the DEF is the layout of release 3.0 (run record "Release 3.0").

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Setup, hold (ns), in the flow's constraints
   * - placement (attempt C)
     - as in the trial
     - -0.698, +0.351, ideal clocks, slow corner
   * - clock tree
     - tree with buffers at most 1,000 um apart tried first, then the builder's default (mean arrival 3.147 ns, clock-pin slew 0.216 ns) kept; repair on the placement's estimate: 13,921 cells resized (9,498 up), 1,311 buffers added and 1,993 removed, 29 hold buffers
     - +0.318, +0.100 (slow and fast corners)
   * - global route
     - no overflow (10.30% usage); before repair -0.541 and +0.040; repair on the global routes: 6,726 cells resized (6,649 up), 219 hold buffers
     - +0.281 in the repair's own reading, +0.101 hold
   * - antennas and detailed route
     - 19 diodes before the detailed route; its violations went from 1,914 in the first pass to 338, and after the router's antenna repair (645 jumpers on 586 nets, 36 diodes) its last pass ended with none; no antenna violation
     -
   * - ECO stage
     - on the extracted routing: before it +0.411 and +0.083 at a mean arrival of 3.294 ns; root delay ``clkbuf_4`` for 3.517 ns; 180 hold buffers at 50 ps and 8 cells resized; 186 new or changed cells, 360 nets routed again, no router violation, no antenna violation
     - +0.411, +0.101
   * - trim
     - mean arrival 3.527 ns on the ECO's extraction, inside 3.45 to 3.55 ns; the ``clkbuf_4`` kept, ``core_clk`` and the delay cell's net routed again
     - +0.411, +0.101

Violations by class
-------------------

``make DESIGN=kidwelly_sde_100mhz path-classes stage-path-classes`` reads the worst path of each class in the functional mode at ss_100C_1v60: placed with ideal clocks, after the clock tree with propagated clocks on the placement's estimate, and on the final layout with its own extraction (max RC). Slacks in ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - After the clock tree
     - Final layout
   * - ACS loop
     - -0.698 (lane 32)
     - +0.318 (lane 19 to 18)
     - +0.474 (lane 40 to 39)
   * - argmin first stage
     - -0.665
     - +0.380
     - +0.560
   * - traceback step
     - +2.314
     - +2.499
     - +2.376
   * - pointer word to traceback
     - +4.085
     - +3.878
     - +3.742
   * - SRAM read, after the falling edge
     - +1.676
     - +1.771
     - +1.690
   * - step enable to the lane groups' clock gates
     - +6.193
     - +2.799
     - +2.225
   * - video inputs
     - +2.463
     - +2.089
     - +2.010
   * - disparity outputs
     - +2.397
     - +2.088
     - +1.491

- ACS loop. At placement the loop ran through unsized cells, ``maj3_1`` carries, ``xor2_1`` and ``o221ai_1``, for a data path of 9.762 ns. The clock tree stage's repair sized the chains and rebuilt the carries, and after the tree the worst loop's data path was 8.765 ns (lane 19's ``cost[1]`` through six ``fa_1`` carries to lane 18's ``cost[13]``); on the final layout it is 8.470 ns. The cause was sizing, and sizing fixed it. Holding each lane group's add-compare-select cells with its cost registers was not needed and was not tried.
- Argmin first stage. Repair took it from -0.665 ns to +0.380 ns after the tree and +0.560 ns on the final layout. No useful skew was spent on ``u_level_argmin.first_*``, so the 0.29 ns under the skew limit is unused.
- Hold. The tree stage's repair left +0.100 ns over both corners, global routing's +0.101 ns, and the ECO stage added 180 hold buffers on the extracted routing. Sign-off reads +0.100 ns at ff_n40C_1v95 (with its 50 ps margin already in the flow's repair).
- Slew, capacitance and fanout: no violation at sign-off (``electrical`` 19 of 19). SRAM input slew at most 0.208 ns against 0.3 ns (own check).
- Router violations, DRC, LVS and antennas: none (``routing``, ``drc``, ``lvs``, ``antenna``).
- Insertion window. The ECO stage set the root delay for 3.517 ns, its routing moved it to 3.527 ns, and the trim kept the cell. The project's clock check on sign-off's extraction reads 3.532 ns with 0.264 ns of skew.

Sign-off
--------

``signoff run signoff/kidwelly_sde_100mhz.toml --record`` on the final layout, in the working tree of commit b9a17fa with the lock compared, gave:

.. code-block:: text

   SIGNOFF PASS kidwelly_sde_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  slack        45 of 45 items passed, 240 s
   PASS  mutants      2 of 2 items passed, 263 s
        note: survivor 29 (all): rtl/acs_array.sv:75: u_acs_array.pointer_valid is never reset
   PASS  ir           2 of 2 items passed, 416 s
   PASS  lvs          10 of 10 items passed, 894 s
   PASS  drc          3 of 3 items passed, 1561 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 80 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_column=1 bench_output_latency=46 synth_cells=29733 die_area_um2=9.6854e+06
            core_area_um2=9.5504e+06 cell_area_um2=4.2229e+05 wire_length_um=2.7989e+06 power_mw=208.79 period_ns=10
            setup_slack_ns=0.41206 hold_slack_ns=0.10015 timed_endpoints=22138 exceptions=14 excepted_endpoints=790
            max_delays_ns=9.7

Mutants 29 of 30 (the survivor is ``pointer_valid`` without its reset, as in release 1.4), control 20 of 20, lines 100% and branches 99.07%. IR drop: VDD 0.551 mV (0.031% of 1.80 V), VSS 7.17 mV (0.398%), with each SRAM at 9.9 mW. The worst setup path at sign-off is not a loop: it is lane 17's census stage into its Hamming sum (``u_acs_array.stage_census[16]`` to ``g_lane[17].u_lane.g_lower_sum.hamming_left[4]``, data path 8.702 ns, +0.412 ns), both behind lane group 2's clock gate, where the 5% derate on the shared clock path costs 0.049 ns after the reconvergence credit. The worst hold path is ``u_traceback.disp_column[4]`` to ``pending_row[1]`` at +0.100 ns. Both are in run record "Speed grade, worst paths", written by ``make worst-paths`` from this run.

All 13 own checks of release 1.4 passed on the final layout (``make DESIGN=kidwelly_sde_100mhz checks``), against sign-off's extraction:

.. code-block:: text

   FIGURE utilization_start_pct 45.100
   FIGURE utilization_final_pct 46.573
   FIGURE clock_trunk_layer_share_pct 99.585
   FIGURE clock_core_clk_insertion_ns 3.532
   FIGURE clock_core_clk_skew_ns 0.264
   FIGURE clock_ring_clk_insertion_ns 1.793
   FIGURE sram_worst_input_slew_ns 0.208
   FIGURE spare_sdfrtp_reach_um 145.890
   FIGURE spare_groups 227
   FIGURE spare_area_percent 8.306
   13 passed, 0 failed

The final netlist equals the RTL with unknowns free (``make DESIGN=kidwelly_sde_100mhz equiv-final``: EQUIVALENT, exit 0). The hand-off's abstract equals release 1.4's, and the comparison failed its two cases, a pin moved by a track and a reserved opening closed (``make DESIGN=kidwelly_sde_100mhz handoff``). The timing views at 10.0 ns matched the block's own timing within 0.004 ns (ss), 0.003 ns (tt) and 0.001 ns (ff) in ``make DESIGN=kidwelly_sde_100mhz model-check``. 

.. image:: ../doc/layout_3_0.png
   :width: 600

The routed layout (``klayout -zz -r scripts/layout_picture.py`` on the final DEF) shows the row and the traceback as at placement. The spare map of the integration notes (``make DESIGN=kidwelly_sde_100mhz spare-map``) shows the 227 groups.

.. image:: ../doc/spare_map_3_0.png
   :width: 600

Not done
--------

Useful skew on the argmin's capture and tighter lane regions for the ACS loop were planned in case of a miss after routing, and neither was needed or tried. Setup stands +0.412 ns above the 10.0 ns target; a faster grade was not tried. The SRAM read paths rest on the typical-only view with its 10% derate.
