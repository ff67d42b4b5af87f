Sign-off pass
=============

Three full runs followed the first two. Each started from an empty build folder or from the stage that changed, at eight threads, and ran ``make signoff``, which builds every stage to the GDS and the hand-off views, runs the sign-off command in full and then the project's own checks.

Clean rebuild
-------------

Commit af57f63 was built from an empty build folder in 28 minutes. The layout came out identical to that of daf6fd0: the same cell count, slack, clock and wire figures, and the same own-check figures. LVS passed, so its pending row from the second run was stale, and the command failed only on that row. With the row removed, a run on commit cfa3dbf gave ``SIGNOFF PASS`` with 30 checks passed.

Clock insertion by sign-off's extraction
----------------------------------------

The clock tree check had read the flow's own SPEF. On sign-off's slow-corner SPEF of the same layout the mean core_clk arrival at the registers was 3.612 ns, outside 3.5 ns within 0.1 ns, and the check failed. The flow's extraction leaves out no via resistance that would explain it (setting the cut resistances moved the flow's reading by 3 ps), so the difference was taken as a measured ratio of 1.02 between the two readings. The check now reads sign-off's SPEF, and the ECO stage sets the root delay before its repair to 3.5 ns divided by that ratio. The root delay cell changed from ``clkdlybuf4s18_2`` to ``clkbuf_2``, and 37 cells and 74 nets were touched in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - cfa3dbf
     - 8a6e3c9
   * - core_clk mean arrival, flow's extraction
     - 3.539 ns
     - 3.397 ns
   * - core_clk mean arrival, sign-off's extraction (own check)
     - 3.612 ns
     - 3.471 ns
   * - core_clk skew, sign-off's extraction
     - 0.440 ns
     - 0.440 ns
   * - setup slack, func, ss_100C_1v60
     - +1.227 ns
     - +1.227 ns
   * - hold slack, ff_n40C_1v95
     - +0.106 ns
     - +0.106 ns
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

Final run
---------

The run on commit 8a6e3c9, with the bench that catches the quiet-count and clear-mask mutants, ended as follows::

   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 29 (all): rtl/acs_array.sv:75: u_acs_array.pointer_valid is never reset
           note: survivor 99 (control): rtl/register_ring.sv:119: u_register_ring.write_request stuck at 1 in 'case (address)', in the logic of u_register_ring.push_write
   PASS  slack        45 of 45 items passed
   PASS  lvs          10 of 10 items passed, 851 s
   PASS  drc          3 of 3 items passed, 1470 s
   figures: bench_cycles_per_column=1 bench_output_latency=46 synth_cells=27992 die_area_um2=9.6854e+06 core_area_um2=9.5504e+06 cell_area_um2=3.6486e+05 wire_length_um=2.6385e+06 power_mw=167.3 period_ns=12.345 setup_slack_ns=1.2271 hold_slack_ns=0.1063
   SIGNOFF PASS kidwelly_sde: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks then gave::

   FIGURE utilization_start_pct 44.997
   FIGURE utilization_final_pct 45.784
   FIGURE clock_core_clk_insertion_ns 3.471
   FIGURE clock_core_clk_skew_ns 0.440
   FIGURE clock_trunk_layer_share_pct 95.356
   FIGURE padding_missing 0
   FIGURE reserved_track_shapes 208
   FIGURE reserved_track_wire_um 53.285
   reserved_tracks FAIL
   8 passed, 1 failed

The reserved-track miss is the listed one at the SRAM pin edges (design review DR-1), so ``make signoff`` still exits non-zero. Mutants caught: 29 of 30 over all modules and 19 of 20 in control logic. The two survivors are explained in the verification notes as not visible at the ports.
