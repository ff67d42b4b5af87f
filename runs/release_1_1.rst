Release 1.1
===========

Release 1.1 is commit a4c884a. It was cloned into an empty folder with an empty build folder and built and signed off with ``make signoff`` at eight threads, which ran every stage from synthesis to the GDS and the hand-off set, the full sign-off and the own checks in 31 minutes. The sign-off's lock check had no lock to compare in that folder and was not applicable. The final DEF is byte for byte that of the sign-off run of commit 7e73d31 (run record Clock layers and SRAM input slew), and every figure of the sign-off record and of the own checks came out the same. The GDS differs only in the date that its header carries.

The SHA-256 of the final DEF is ``f89a452f77c00b5daa1b33c953b4e3b731fa74b2f0cddb98ef352deffd768ff8``. A later ECO on this layout rebuilds it from the committed files and compares it with this figure before any edit.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_column=1 bench_output_latency=46 synth_cells=27992 die_area_um2=9.6854e+06 core_area_um2=9.5504e+06 cell_area_um2=3.7361e+05 wire_length_um=2.8193e+06 power_mw=167.98 period_ns=12.345 setup_slack_ns=1.0553 hold_slack_ns=0.081123 timed_endpoints=22132 exceptions=14 excepted_endpoints=788 max_delays_ns=12
   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   utilization_start PASS
   utilization_final PASS
   reserved_tracks PASS
   clock_layers PASS
   padding PASS
   manufacturability_report PASS
   clock_tree PASS
   scan_netlist PASS
   scan_shift PASS
   sram_slew PASS
   10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Own check
     - Figure
   * - starting and final utilization
     - 44.984%, 45.894%
   * - block shapes on reserved tracks
     - 0 (0.000 um)
   * - clock trunk met1/met2 pieces over 10 um, longest
     - 0, 2.470 um
   * - clock trunk on met3 and met4
     - 99.483%
   * - cells missing their padding
     - 0
   * - core_clk mean insertion and skew on sign-off's SPEF
     - 3.580 ns, 0.486 ns
   * - SRAM inputs over 0.3 ns at ss_100C_1v60, worst
     - 0, 0.133 ns

The hand-off folder of the run holds the GDS (122,035,704 bytes), the abstract (133,695 bytes), the final netlist, the pin order, the Liberty views and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and the SDC of both modes. The abstract check and the outline check passed on it.

Then ``signoff run signoff/kidwelly_sde.toml --release`` and ``signoff run signoff/kidwelly_sde.toml --record`` ran on the same build, side by side in 26 minutes, each into a folder of its own. The release run gave the same verdict with the release bars met, and the record run wrote its figures to runs/signoff.csv, which now holds those of release 1.1 in place of release 1.0. The two cannot be given together, since a release compares its figures with the record.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kidwelly_sde: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its DRC notes that metal density was not checked, since the block carries no fill, and that the SRAMs are checked as the kit's black boxes.
