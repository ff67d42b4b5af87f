Timing views against the block's own timing
===========================================

The Liberty views of the layout of commit 8a6e3c9, the layout of the last full sign-off, were compared with the block's own timing of the same layout at commit 46a7091 (``make model-check``). Each view was written at its corner from the model constraints, with the SPEF of the matching RC corner: ``6_final.spef`` (maximum) for ss_100C_1v60, ``6_final.nom.spef`` for tt_025C_1v80 and ``6_final.min.spef`` (minimum) for ff_n40C_1v95.

Method
------

For each corner the place-and-route tool timed the final database with the view's SPEF and the model constraints. It then timed the view itself as the only cell of a wrapper netlist with the block's ports, under the same constraints. In both sessions the compared ports were given a delay of zero at their own clock and the clock uncertainty was set to zero, so that a setup or hold slack reads as the setup or hold constraint at the port and an output slack as the clock-to-output delay. Both read the clock at the port, so the block's clock insertion is part of every figure.

The block was timed with the model constraints rather than the functional ones because the views are written from them. The model constraints source the common timing constraints with the port drivers switched off, so they hold no ``set_driving_cell``, and the block's timing showed an input slew of 0.0000 ns at ``vid_valid``. The functional constraints put a ``sky130_fd_sc_hd__buf_4`` on every input, the clock ports included, and so move every arc. On the functional constraints at ss_100C_1v60 the clock-to-output delay of ``disp_value[0]`` was 5.818 ns against 5.754 ns, and that of ``ring_out_data[0]`` 4.198 ns against 4.018 ns.

Results
-------

.. list-table:: ss_100C_1v60, maximum RC (ns)
   :header-rows: 1

   * - Arc
     - View
     - Block
     - Difference
   * - ``vid_valid`` setup
     - -1.871
     - -1.871
     - 0.000
   * - ``vid_valid`` hold
     - 2.643
     - 2.643
     - 0.000
   * - ``vid_left[7]`` setup
     - -2.014
     - -2.014
     - 0.000
   * - ``disp_valid`` clock-to-output, late
     - 5.736
     - 5.736
     - 0.000
   * - ``disp_value[0]`` clock-to-output, late
     - 5.754
     - 5.754
     - 0.000
   * - ``disp_value[0]`` clock-to-output, early
     - 5.116
     - 5.118
     - -0.002
   * - ``ring_in_valid`` setup
     - 5.554
     - 5.554
     - 0.000
   * - ``ring_in_data[0]`` setup
     - 4.730
     - 4.730
     - 0.000
   * - ``ring_in_data[0]`` hold
     - 0.243
     - 0.243
     - 0.000
   * - ``ring_out_valid`` clock-to-output, early
     - 2.527
     - 2.532
     - -0.005
   * - ``ring_out_data[0]`` clock-to-output, late
     - 4.018
     - 4.018
     - 0.000
   * - ``ring_out_data[0]`` clock-to-output, early
     - 3.554
     - 3.556
     - -0.002

.. list-table:: ff_n40C_1v95, minimum RC (ns)
   :header-rows: 1

   * - Arc
     - View
     - Block
     - Difference
   * - ``vid_valid`` setup
     - -0.732
     - -0.732
     - 0.000
   * - ``vid_valid`` hold
     - 0.962
     - 0.962
     - 0.000
   * - ``vid_left[7]`` hold
     - 1.003
     - 1.003
     - 0.000
   * - ``disp_value[0]`` clock-to-output, late
     - 1.982
     - 1.981
     - +0.001
   * - ``disp_value[0]`` clock-to-output, early
     - 1.758
     - 1.758
     - 0.000
   * - ``ring_in_valid`` hold
     - 0.217
     - 0.217
     - 0.000
   * - ``ring_in_data[0]`` setup
     - 1.331
     - 1.331
     - 0.000
   * - ``ring_in_data[0]`` hold
     - 0.136
     - 0.136
     - 0.000
   * - ``ring_out_valid`` clock-to-output, early
     - 0.908
     - 0.911
     - -0.003
   * - ``ring_out_data[0]`` clock-to-output, late
     - 1.397
     - 1.397
     - 0.000

The full comparison covers 16 arcs at each corner and is written to ``build/kidwelly_sde/reports/model_check_CORNER.rpt``. The largest difference was 0.005 ns at ss_100C_1v60, 0.002 ns at tt_025C_1v80 and 0.003 ns at ff_n40C_1v95. Every difference of 0.002 ns or more is on a clock-to-output time, and in each of them the view is the faster. On the early times that is pessimistic for hold at the chip top by up to 0.005 ns. On the late time of ``ring_out_valid`` at ss_100C_1v60 it is optimistic for setup by 0.002 ns.

The ``vid_valid`` setup of -1.871 ns equals the block's worst path without the 0.4 ns setup uncertainty (data arrival 0.698 ns, library setup 0.646 ns, early capture clock 3.216 ns). The views therefore carry the 5% on-chip variation of the constraints but no clock uncertainty, and the chip top adds its own.

Not checked
-----------

Only the 16 arcs above were compared at each corner. The views leave out path exceptions given with ``-through`` or ``-to``. In the model constraints these all end at the synchronizers between the two clocks or start at the ring's transfer register, so no port arc should depend on them. This was read from the constraints and not measured. The reset ports have setup arcs only, from their 12 ns maximum delay, and ``scan_en`` and ``test_mode`` have no arcs because they are held by case analysis in the functional mode. There is no view for the scan-shift mode.
