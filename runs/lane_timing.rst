ACS lane timing
===============

One lane of the ACS row was synthesized and timed at ss_100C_1v60 before the rest of the row was written, to settle whether the cost loop fits the 12.345 ns period. The lane under test is a middle lane of the upper half, with both neighbours and the current-line flag, and a register stands on every one of its inputs, so every path starts and ends at a flip-flop. Its shift and cost clocks are tied to the one clock of the run.

The run is ``tools/lane_synth.tcl`` with the technology and cell LEF of sky130_fd_sc_hd, a 0.4 ns setup uncertainty and a 5% late derate. Its arguments give the build goal and the synthesis clock. Each netlist was then timed by OpenSTA at the same corner against 12.345 ns, with the same uncertainty and derate, an ideal clock and no wire parasitics, once as written and once with every flip-flop replaced by the scan flip-flop of the same drive (``sdfxtp``). The lane was built at 12.345 ns, at 9.0 ns and for the fastest period that synthesis finds.

Cost loop
---------

The lane as built follows the specification (The cost loop). The three compare signs are taken from the registered costs and penalties, each by one carry-save row and one carry chain, beside the three candidate sums, and the signs then select the sum and the backpointer. For comparison a variant that compares the candidate sums themselves, the form that the design review (DR-3) expected to put two 14-bit carry chains in series and take over 20 ns, was synthesized the same way.

.. list-table:: One lane between registers (cells and area include the boundary registers)
   :header-rows: 1

   * - Compare form
     - Synthesis clock (ns)
     - Cells
     - Registers
     - Area (um2)
     - Loop path in synthesis (ns)
     - STA worst slack (ns)
     - With scan flops (ns)
   * - on the sums
     - 12.345
     - 345
     - 107
     - 3,925
     - 12.06
     - 1.32
     - 1.14
   * - on the sums
     - 9.0
     - 402
     - 107
     - 4,006
     - 8.65
     - 4.19
     - 4.01
   * - on the sums
     - fastest (4.99)
     - 680
     - 107
     - 5,235
     - 5.01
     - 7.21
     - 7.00
   * - carry-save, as built
     - 12.345
     - 385
     - 126
     - 4,950
     - 11.63
     - 1.03
     - 0.89
   * - carry-save, as built
     - 9.0
     - 420
     - 126
     - 4,911
     - 8.24
     - 4.16
     - 3.98
   * - carry-save, as built
     - fastest (4.31)
     - 754
     - 126
     - 6,062
     - 4.19
     - 8.18
     - 8.00

The loop path in synthesis is the later of the lane's own loop and the path from a neighbour's cost, as the synthesis timing report gives it with an ideal clock and wires by fan-out. The STA slack is at 12.345 ns for every build. The carry-save lane reads 19 more boundary registers, which stand for the group penalties that the array shares between eight lanes.

The two carry chains in series did not appear. Synthesis builds each compare of two sums as one adder tree with one carry network, so the variant reaches a 4.99 ns period and meets 12.345 ns in STA with 1.32 ns to spare. The carry-save form is faster (a 4.31 ns period) and was kept, as the specification describes it. It costs area. At a 9.0 ns clock its lane logic, without the boundary registers, is 2,389 um2 against 1,864 um2 for the variant, with 294 logic cells against 295.

The loop path of the carry-save lane built at 9.0 ns, with scan flops, shows one carry-save stage, one carry chain and then the select, whose fan-out to 14 cost bits and 2 pointer bits is the last part of the path::

   Fanout    Delay     Time   Description
             0.000    0.000   clock core_clk (rise edge)
             0.000    0.000   clock network delay (ideal)
             0.000    0.000 ^ u_lane.cost[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        3    0.777    0.777 ^ u_lane.cost[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
        2    0.201    0.978 v _0382_/Y (sky130_fd_sc_hd__inv_1)
        2    1.105    2.084 ^ _0478_/SUM (sky130_fd_sc_hd__fa_1)
        1    0.115    2.199 v _0480_/Y (sky130_fd_sc_hd__nand2_1)
        1    0.101    2.300 ^ _0482_/Y (sky130_fd_sc_hd__nand3_1)
        1    0.234    2.534 v _0483_/Y (sky130_fd_sc_hd__o221ai_1)
        1    0.250    2.784 ^ _0486_/Y (sky130_fd_sc_hd__a21oi_1)
        1    0.120    2.904 v _0487_/Y (sky130_fd_sc_hd__a221oi_1)
        1    0.216    3.120 ^ _0489_/Y (sky130_fd_sc_hd__o21ai_1)
        1    0.237    3.357 v _0490_/Y (sky130_fd_sc_hd__o221ai_1)
        1    0.319    3.676 v _0495_/X (sky130_fd_sc_hd__and2_1)
        1    0.283    3.959 ^ _0500_/Y (sky130_fd_sc_hd__o21ai_0)
        1    0.305    4.264 ^ _0501_/Y (sky130_fd_sc_hd__o2bb2ai_1)
        1    0.974    5.238 v _0502_/SUM (sky130_fd_sc_hd__fa_1)
        2    0.226    5.464 ^ _0503_/Y (sky130_fd_sc_hd__nor2_1)
        7    0.341    5.805 v _0545_/Y (sky130_fd_sc_hd__nand2b_1)
        8    0.266    6.071 ^ _0546_/Y (sky130_fd_sc_hd__inv_2)
        1    0.188    6.260 v _0547_/Y (sky130_fd_sc_hd__o21ai_0)
        1    0.256    6.516 v _0549_/Y (sky130_fd_sc_hd__a2bb2oi_1)
        1    0.158    6.674 ^ _0551_/Y (sky130_fd_sc_hd__o311ai_0)
             0.000    6.674 ^ u_lane.cost[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                      6.674   data arrival time

            12.345   12.345   clock core_clk (rise edge)
             0.000   12.345   clock network delay (ideal)
            -0.400   11.945   clock uncertainty
             0.000   11.945   clock reconvergence pessimism
                     11.945 ^ u_lane.cost[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
            -0.364   11.581   library setup time
                     11.581   data required time
                     11.581   data required time
                     -6.674   data arrival time
                      4.906   slack (MET)

Synthesis clock
---------------

A build at the real clock spends all spare time on area and leaves the loop at 11.6 ns, with no room for the scan flops, the skew between the gated clocks of neighbouring groups and the wires to the neighbour lanes. At 9.0 ns the lane takes no more area than at 12.345 ns. The loop then comes to 8.24 ns in synthesis and to 7.41 ns in STA with scan flops (from a neighbour's cost, against 6.67 ns for the own loop shown above), and the worst STA path of that build is the Hamming stage at 7.49 ns, before the broadcast wires are added. The row should therefore be synthesized against about 9 ns, or with an equivalent extra derate.

Whole row
---------

The row at 64 levels (``census_align`` with the gate of its delay line, ``acs_array`` with its 64 lanes and 16 clock gates, and ``level_argmin``) was synthesized under a top of its own that is not part of the design, with the register policy of the block's synthesis and 1 ns input and output delays. The STA column is at 12.345 ns without wires.

.. list-table:: Row at 64 levels
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Area (um2)
     - STA worst slack (ns)
     - STA worst path
   * - at 12.345 ns
     - 23,426
     - 3,815
     - 229,961
     - 1.31
     - lane 9 cost to lane 10 cost
   * - at 9.0 ns
     - 25,414
     - 3,815
     - 238,330
     - 4.20
     - lane 7 cost to lane 6 cost
   * - fastest (5.87 ns)
     - 38,253
     - 3,815
     - 298,653
     - 6.52
     - lane 40 cost to the first argmin stage

The synthesis timing report of the 12.345 ns build, with wires by fan-out, has a worst slack of -1.90 ns on the loop of lane 0, where synthesis placed one adder behind the select of its two candidates, while the layout estimate of the same run has the clock met by 0.06 ns. The build at 9.0 ns has neither shortfall at 12.345 ns. The fastest build alone takes more cells than the 35,000 planned for the whole block.

Not checked
-----------

These figures have no placement and no wire parasitics. The broadcast of the left census and penalties along the row, about 3.9 mm at 64 lanes, lies on the Hamming path and is not in them. Hold, the enables of the clock gates, the skew between the shift and cost clocks, and the fast corner were not timed.
