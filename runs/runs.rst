Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with 5% OCV and 0.4 ns setup uncertainty, hold at the same corner unless a fast corner is named. Placed runs use ideal clocks. Area is the design area of cells and macros from the timing report. Figures rest on the typical-only SRAM view and are estimates on every macro path.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane, carry-save, built at 9 ns
     - f5d63c8
     - one lane, synthesis
     - +3.98
     - 0
     -
     -
     -
     - 4,911
     - ACS lane timing
   * - speed synthesis
     - bab435a
     - placement
     - +0.979
     - 0
     - +0.177
     - 0
     -
     -
     - Synthesis goal
   * - balanced synthesis at 12.345 ns
     - bab435a
     - placement
     - -0.786
     -
     -
     -
     -
     -
     - Synthesis goal
   * - balanced synthesis at 9 ns
     - d09b2a9
     - placement
     - -0.118
     - -0.118
     - +0.186
     - 0
     -
     - 3,253,330
     - Synthesis goal
   * - balanced synthesis at 10 ns
     - d09b2a9
     - placement
     - +0.387
     - 0
     - +0.178
     - 0
     -
     - 3,250,238
     - Synthesis goal
   * - balanced at 10 ns, argmin compares side by side
     - a419a25
     - placement
     - -0.071
     - -0.071
     - +0.189
     - 0
     -
     -
     - Synthesis goal
   * - balanced at 9 ns, argmin compares side by side
     - a419a25
     - placement
     - -0.406
     - -0.746
     - +0.195
     -
     -
     -
     - Synthesis goal
   * - balanced at 8.5 ns, argmin compares side by side
     - a419a25
     - placement
     - +0.655
     - 0
     - +0.182
     -
     -
     -
     - Synthesis goal
   * - first routed layout, first full sign-off
     - daf6fd0
     - GDS, sign-off
     - +1.227
     - 0
     - +0.106 (ff)
     - 0
     - 0
     - 3,210,255
     - First full sign-off
   * - reserved-track obstruction up to the macro edge, one-macro trial
     - af57f63
     - routing trial
     -
     -
     -
     -
     - 19
     -
     - Reserved-track gap at the SRAM pin edges
   * - clean rebuild, full sign-off, LVS row removed
     - cfa3dbf
     - GDS, sign-off
     - +1.227
     - 0
     - +0.106 (ff)
     - 0
     - 0
     -
     - Sign-off pass
   * - root delay aimed by sign-off's clock reading, full sign-off
     - 8a6e3c9
     - GDS, sign-off
     - +1.227
     - 0
     - +0.106 (ff)
     - 0
     - 0
     -
     - Sign-off pass
   * - turned SRAM, one-macro trial, both orientations
     - b893860
     - routing trial
     -
     -
     -
     -
     - 0
     -
     - Routing trial of a turned SRAM
   * - timing views against the block's own timing, 16 arcs at each corner, largest difference 0.005 ns
     - 8a6e3c9
     - hand-off views
     -
     -
     -
     -
     -
     -
     - Timing views against the block's own timing
   * - clock extraction of the final layout against sign-off's, slow corner
     - 8a6e3c9
     - extraction, clock timing
     -
     -
     -
     -
     -
     -
     - Clock extraction against sign-off
   * - turned SRAMs, placed, ideal clocks
     - b893860
     - placement
     - +0.217
     - 0
     - +0.394
     - 0
     -
     - 3,261,666
     - Turned SRAMs
   * - turned SRAMs, first full sign-off, failed on record only
     - b893860
     - GDS, sign-off
     -
     -
     -
     - 0
     - 0
     -
     - Turned SRAMs
   * - turned SRAMs, ECO on OpenROAD's extraction, full sign-off with record
     - 6532c27
     - GDS, sign-off
     - +1.145
     - 0
     - +0.112 (ff)
     - 0
     - 0
     -
     - Turned SRAMs
   * - release 1.0, clean clone, make signoff and --release
     - 9147b48
     - GDS, sign-off
     - +1.145
     - 0
     - +0.112 (ff)
     - 0
     - 0
     -
     - Release 1.0
   * - route stage on the clock tree of release 1.0, trunk layer range in global routing only
     - 9147b48
     - route
     -
     -
     -
     - 0
     - 0
     -
     - Clock layers and SRAM input slew
   * - route stage on the clock tree of release 1.0, trunk layer range in both routers
     - 9147b48
     - route
     -
     -
     -
     - 0
     - 0
     -
     - Clock layers and SRAM input slew
   * - SRAM input buffers before the wire length limit, sign-off slack, electrical and clocks only, failed electrical
     - before 4f9cb6c
     - GDS, partial sign-off
     - +0.548
     - 0
     - +0.103
     - 0
     - 0
     -
     - Clock layers and SRAM input slew
   * - SRAM input bound at 0.2 ns, four threads, sign-off slack, electrical and clocks only
     - 7e73d31, bound changed
     - GDS, partial sign-off
     - +1.232
     - 0
     - +0.107
     - 0
     - 0
     -
     - Clock layers and SRAM input slew
   * - clock trunk range, SRAM input buffers, wires under 1,000 um, full sign-off
     - 7e73d31
     - GDS, sign-off
     - +1.055
     - 0
     - +0.081 (ff)
     - 0
     - 0
     -
     - Clock layers and SRAM input slew
   * - release 1.1, clean clone, make signoff, --release and --record
     - a4c884a
     - GDS, sign-off
     - +1.055
     - 0
     - +0.081 (ff)
     - 0
     - 0
     -
     - Release 1.1
   * - ECO eco1 trials: spare plan radius, revision decode placement, repair only where timing fails
     - 4d2491d
     - GDS, sign-off without function checks
     - +1.053
     - 0
     - +0.080 (ff)
     - 0
     - 0
     -
     - ECO eco1
   * - release 1.2, clean clone, make signoff of both configurations, --release
     - 4819bc5
     - GDS, sign-off
     - +1.053
     - 0
     - +0.080 (ff)
     - 0
     - 0
     -
     - Release 1.2
   * - ECO eco2: first sign-off (bench of release 1.2, except name), keep-out trials of the core_clk coupling, sign-off with --record
     - 70ab6e2
     - GDS, sign-off
     - +1.053
     - 0
     - +0.080 (ff)
     - 0
     - 0
     - 392,740
     - ECO eco2
   * - release 1.3, clean clones of e917ad2 and d3cd9ad, make signoff of three configurations, --release
     - d3cd9ad
     - GDS, sign-off
     - +1.053
     - 0
     - +0.080 (ff)
     - 0
     - 0
     - 392,740
     - Release 1.3
   * - derivative kidwelly_sde48, release 1.1's flow without spares, sign-off
     - before 7bb7ef2
     - GDS, sign-off
     - +1.095
     - 0
     - +0.071 (ff)
     - 0
     - 0
     - 289,990
     - Derivative kidwelly_sde48, first full pass
   * - derivative, spares over the placed logic, sign-off and own checks (skew 0.666 ns, spares 183 um)
     - 4e516d9
     - GDS, sign-off
     - +0.331
     - 0
     - +0.111 (ff)
     - 0
     - 0
     - 304,558
     - Derivative kidwelly_sde48, first full pass
   * - derivative, leaf clock buffers in their regions, then regions dropped before the tree (flow's readings)
     - trials before 3639efc
     - GDS
     - +1.355
     - 0
     - +0.063
     - 0
     - 0
     -
     - Derivative kidwelly_sde48, first full pass
   * - derivative, first full pass: regions dropped before the spares, spares over every row, sign-off with --record
     - e07dbd2
     - GDS, sign-off
     - +1.072
     - 0
     - +0.124 (ff)
     - 0
     - 0
     - 319,790
     - Derivative kidwelly_sde48, first full pass
   * - clean clone of afab62d, make signoff of the four configurations
     - afab62d
     - GDS, sign-off
     - +1.072
     - 0
     - +0.124 (ff)
     - 0
     - 0
     - 319,790
     - Derivative kidwelly_sde48, first full pass
   * - derivative, bounded traceback, outline derived from the cells (stopped: core box 3,491.40 um wide)
     - 4ae019a
     - global placement
     -
     -
     -
     -
     -
     -
     - Derivative kidwelly_sde48, closure for release 2.0
   * - derivative, frozen outline, spares over every row bin, sign-off
     - 4ae019a
     - GDS, sign-off
     - +1.321
     - 0
     - +0.123 (ff)
     - 0
     - 0
     - 311,090
     - Derivative kidwelly_sde48, closure for release 2.0
   * - derivative, frozen outline, spares over the row bins within 110 um, placed (ideal clocks)
     - 11f4e56
     - placement
     - -0.171
     - -0.612
     - +0.275
     - 0
     -
     -
     - Derivative kidwelly_sde48, closure for release 2.0
   * - derivative, spares over the row bins within 110 um of a placed cell or pin, sign-off with --record
     - 11f4e56
     - GDS, sign-off
     - +1.060
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 306,515
     - Derivative kidwelly_sde48, closure for release 2.0
   * - clean clone of 23277e5, make signoff of the four configurations
     - 23277e5
     - GDS, sign-off
     - +1.060
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 306,515
     - Release 2.0
   * - clean clone of a9cc52a, make signoff of the four configurations and --release of the derivative
     - a9cc52a
     - GDS, sign-off
     - +1.060
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 306,515
     - Release 2.0
   * - release 1.4 respin, derivative's flow in release 1.1's outline, placed (ideal clocks)
     - 145b378 (working tree)
     - placement
     - -1.099
     - -2.161
     - +0.289
     - 0
     -
     -
     - Release 1.4, closure of the respin
   * - release 1.4 respin, traceback region, placed (ideal clocks)
     - 6aa6f95
     - placement
     - +0.184
     - 0
     - +0.294
     - 0
     -
     -
     - Release 1.4, closure of the respin
   * - release 1.4 respin, traceback region and root trim, sign-off (spare check failed)
     - 6aa6f95
     - GDS, sign-off
     - +1.214
     - 0
     - +0.108 (ff)
     - 0
     - 0
     - 395,310
     - Release 1.4, closure of the respin
   * - release 1.4 respin, spares along long connections, sign-off with --record
     - c5c0270
     - GDS, sign-off
     - +1.310
     - 0
     - +0.108 (ff)
     - 0
     - 0
     - 401,702
     - Release 1.4, closure of the respin
   * - clean clone of 2635673, make signoff of the five configurations and --release of release 1.4
     - 2635673
     - GDS, sign-off
     - +1.310
     - 0
     - +0.108 (ff)
     - 0
     - 0
     - 401,702
     - Release 1.4
   * - speed grade, release 1.4 netlist at 10.0 ns (attempt A)
     - 64d75d0
     - placement
     - -1.429
     - -252.691
     - +0.309
     - 0
     -
     - 3,302,152
     - Speed grade, trial placement
   * - speed grade, synthesis at 8.5 ns (attempt B)
     - 64d75d0
     - placement
     - -2.029
     - -103.251
     - +0.314
     - 0
     -
     - 3,308,694
     - Speed grade, trial placement
   * - speed grade, traceback cone in its region (attempt C)
     - e5a3cec
     - placement
     - -0.698
     - -49.825
     - +0.351
     - 0
     -
     - 3,310,037
     - Speed grade, trial placement
   * - speed grade, attempt C at 8.0 ns synthesis (attempt D)
     - e5a3cec
     - placement
     - -0.861
     - -33.241
     - +0.326
     -
     -
     - 3,309,044
     - Speed grade, trial placement
   * - speed grade, attempt C through the clock tree (probe)
     - e5a3cec
     - clock tree
     - +0.318
     - 0
     - +0.100
     -
     -
     -
     - Speed grade, trial placement
   * - speed grade, attempt C routed with release 1.4's steps, sign-off with --record
     - b9a17fa
     - GDS, sign-off
     - +0.412
     - 0
     - +0.100 (ff)
     - 0
     - 0
     - 422,290
     - Speed grade, closure
   * - speed grade, sign-off with --release (working tree)
     - 6c3e711
     - GDS, sign-off
     - +0.412
     - 0
     - +0.100 (ff)
     - 0
     - 0
     - 422,290
     - Release 3.0
   * - clean clone of 6c3e711, make signoff: six layouts rebuilt to their checksums, release 1.1 signed off, the other five runs stopped on a full disk
     - 6c3e711
     - GDS
     -
     -
     -
     -
     -
     -
     - Release 3.0
   * - clean clone of b854da5, make signoff: six layouts rebuilt to their checksums, six configurations SIGNOFF PASS, own checks passed (the grade's figures)
     - b854da5
     - GDS, sign-off
     - +0.412
     - 0
     - +0.100 (ff)
     - 0
     - 0
     - 422,290
     - Release 3.0
   * - speed grade, sign-off with --release (clean clone)
     - b854da5
     - GDS, sign-off
     - +0.412
     - 0
     - +0.100 (ff)
     - 0
     - 0
     - 422,290
     - Release 3.0
   * - release 2.0's layout rebuilt from an empty build folder, sign-off and own checks with the corrected timing views
     - 2c57cd0
     - GDS, sign-off
     - +1.060
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 306,515
     - Release 2.0.1
   * - release 2.0.1, sign-off with --release (working tree)
     - 32a6faf
     - GDS, sign-off
     - +1.060
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 306,515
     - Release 2.0.1
   * - clean clone of febde51, make signoff: six layouts rebuilt to their checksums, six configurations SIGNOFF PASS, own checks passed with the model check (the derivative's figures)
     - febde51
     - GDS, sign-off
     - +1.060
     - 0
     - +0.128 (ff)
     - 0
     - 0
     - 306,515
     - Release 2.0.1
