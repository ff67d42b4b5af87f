Speed grade, trial placement
============================

The speed grade ``kidwelly_sde_100mhz`` was placed with release 1.4's RTL, outline and flow at a ``core_clk`` of 10.0 ns (specification, Speed grade ``kidwelly_sde_100mhz``). Each attempt below was built at eight threads through detailed placement and judged with ideal clocks at ss_100C_1v60 by ``make DESIGN=kidwelly_sde_100mhz path-classes``, which reports the worst path of each class of loop and interface in the functional mode. Release 1.4 placed at +0.184 ns and signed off at +1.310 ns after the clock tree and repair on it, so a placed slack of about -1.0 ns at 10.0 ns is the mark for an attempt, not zero (design review DR-41).

Attempts
--------

A. Release 1.4's netlist, synthesized against 10.0 ns as every block is, under the grade's constraints and with release 1.4's traceback region (setting of commit 64d75d0 with ``SYNTH_PERIOD=10.0`` given to make, in a build folder of its own). Its worst path is the argmin's first stage at -1.429 ns, near the -1.29 ns that the plan expected, and the three loops all miss by 1.2 to 1.4 ns.

B. Synthesis against 8.5 ns (setting of commit 64d75d0). The area grows by 3.3%, within the cap of the fixed outline, and the ACS loop and the argmin gain about 0.65 ns each, but the traceback step falls to -2.029 ns with a data path of 11.277 ns. Its select of the pointer word was placed over the four pointer pairs: from the traceback registers at x = 1,966 um, y = 452 um the path climbs to the row at y = 780 um, runs right to the channel of pointer pair 3 at x = 3,403 um, returns through x = 2,463, 2,277 and 1,596 um at y = 830 to 1,085 um, and comes down to ``pointer[1]`` at y = 443 um, about 3 mm of wire with two ``load_slew`` buffers of 0.73 and 0.75 ns. The region held only the cells named ``u_traceback``, which are the registers, so the 201 cells of the level arithmetic and the lane select floated.

.. code-block:: text

   traceback step (B)   slack -2.029  arrival 11.277  u_traceback.pointer[0] -> u_traceback.pointer[1]
        8    0.748    6.124 ^ load_slew10986/X (sky130_fd_sc_hd__buf_6)      x 2,851 um
        1    0.687    6.811 ^ _50953_/X (sky130_fd_sc_hd__a22o_4)             x 3,403 um
        1    0.817    9.483 ^ _50962_/X (sky130_fd_sc_hd__o41a_2)             x 1,596 um

C. As B, with the logic in front of the traceback's ``level`` and ``pointer`` registers added to the traceback region (``BLOCK_TRACEBACK_CONE``, commit e5a3cec). The floorplan adds the 201 cells of that fan-in cone, back to the registers that feed it, so the lane select stays in the middle channel and only the pointer words, which leave registers, cross the block. The step's data path drops to 6.806 ns (+2.314 ns), the pointer words reach it with +4.085 ns, and the worst path is the ACS loop at -0.698 ns, within the mark.

.. code-block:: text

   traceback step (C)   slack  2.314  arrival  6.806  u_traceback.level[1] -> u_traceback.pointer[1]
        8    0.597    3.915 v _50892_/X (sky130_fd_sc_hd__and2b_1)
        1    0.785    6.038 v _50950_/X (sky130_fd_sc_hd__or3_1)
        1    0.165    6.806 v _50987_/Y (sky130_fd_sc_hd__a2bb2oi_1)

D. As C, synthesized against 8.0 ns (``SYNTH_PERIOD=8.0`` given to make, commit e5a3cec). It adds 1,213 cells and brings the ACS loop no further (-0.696 ns, data path 9.780 ns against 9.762 ns), and the argmin's first stage is 0.196 ns worse. The loops' remaining miss is in unsized cells (``maj3_1``, ``xor2_1`` and ``a221oi_1`` chains) and wire, not in the synthesis target, so the grade keeps 8.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, 10.0 ns synthesis
     - B, 8.5 ns synthesis
     - C, B with the traceback cone
     - D, C at 8.0 ns synthesis
   * - cells after synthesis, SRAMs included
     - 27,823
     - 29,743
     - 29,743
     - 30,956
   * - standard-cell area after synthesis (um2)
     - 275,891
     - 284,934 (+3.3%)
     - 284,934
     - 287,637 (+4.3%)
   * - starting utilization
     - 45.012%
     - 45.138%
     - 45.138%
     - 45.176%
   * - worst setup slack, TNS (ns)
     - -1.429, -252.691
     - -2.029, -103.251
     - -0.698, -49.825
     - -0.861, -33.241
   * - worst hold slack (ns)
     - +0.309
     - +0.314
     - +0.351
     - +0.326
   * - ACS loop (slack, data path)
     - -1.187, 10.469
     - -0.519, 9.776
     - -0.698, 9.762
     - -0.696, 9.780
   * - argmin first stage
     - -1.429, 10.583
     - -0.782, 9.847
     - -0.665, 9.693
     - -0.861, 9.847
   * - traceback step
     - -1.168, 10.288
     - -2.029, 11.277
     - +2.314, 6.806
     - +2.215, 6.917
   * - pointer word to traceback
     - +3.009
     - +2.744
     - +4.085
     - +3.853
   * - SRAM read, after the falling edge
     - +1.924
     - +1.750
     - +1.676
     - +1.437
   * - step enable to the lane groups' clock gates
     - +7.125
     - +6.795
     - +6.193
     - +7.073
   * - video inputs
     - +1.565
     - +2.299
     - +2.463
     - +2.469
   * - disparity outputs
     - +2.389
     - +1.681
     - +2.397
     - +2.417
   * - routing usage, tightest area, overflow
     - 9.89%, 117%, none
     - 10.23%, 118%, none
     - 10.33%, 118%, none
     - not reported

Release 1.4 at 12.345 ns, read by the same report, placed at +0.622 ns on the ACS loop, +0.184 ns on the argmin's first stage and +0.544 ns on the traceback step. The hold figure is at the slow corner with ideal clocks. The step-enable slack is a clock-gating check with ideal clocks, which the clock tree will take from. Attempt C is the grade's setting. Its placed layout (``doc/layout_3_0_placed.png``) shows the traceback and its select in the middle channel at the bottom and the row as in release 1.4. The tightest area lies at x = 2,801 um, y = 787 um, under the row, and 0.7% of the die is above 100% of what detailed routing can fill.

.. image:: ../doc/layout_3_0_placed.png
   :width: 600

Beyond placement
----------------

Attempt C was also taken through the clock tree stage once, as a probe (``make DESIGN=kidwelly_sde_100mhz cts`` at commit e5a3cec). After the tree and the stage's repair the worst setup slack is +0.318 ns in the flow's constraints with propagated clocks and placement parasitics, and hold +0.100 ns over the slow and fast corners. ``core_clk``'s mean arrival at the registers is 3.147 ns before the root delay, which the ECO and trim stages set later. Nothing was routed, and no sign-off check ran on the layout.

Proposed for closure
--------------------

1. Keep attempt C and take it through the clock tree, routing, the ECO stage and the root-delay trim with release 1.4's steps, judging the ACS loop and the argmin's first stage after routing. The probe above suggests that repair sizes the loops' ``maj3_1`` and ``a221oi_1`` chains enough.
2. If the argmin's first stage still misses after routing, spend useful skew on its capture registers (``u_level_argmin.first_*``), a one-way path, within the 0.29 ns left under the 0.6 ns skew limit, and never on the ACS loop or the traceback step, whose registers feed themselves.
3. If the ACS loop misses after routing, hold each lane group's add-compare-select cells and cost registers tighter in their lane region, since the loop crosses to the neighbour lanes' costs.

No path read here shows a need for an RTL change. The remaining misses of attempt C are on loops that release 1.4's repair already recovered by about 1.1 ns.

Not checked
-----------

The SRAM read paths rest on the typical-only view with its 10% derate. The congestion of attempt D was not reported. The figures of attempts A and B were taken before the traceback cone existed, from the setting of commit 64d75d0, and were read again with ``flow/report_path_classes.tcl`` of commit e5a3cec on their saved databases.

CI (``bash .ci/run`` in a fresh clone of commit ad9526f, empty HOME and build folder) passed 15 of 15 steps in 14 min 59 s, with the speed grade's ``lock``, ``design`` and ``bench`` checks at 10.0 ns and its flow through placement, ``--early`` and placed checks. Its placed DEF was the same file as that of the working tree, and its path classes gave the figures of attempt C.
