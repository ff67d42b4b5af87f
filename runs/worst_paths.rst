Worst paths
===========

The worst paths of a release are kept as excerpts of sign-off's own timing and slew reports (Worst path excerpts), which ``make worst-paths`` writes from a sign-off output and the commit that it was run at. The notes below read the excerpts of release 1.0, commit 9147b48. Distances come from the final DEF of that run, and the rest from the excerpts.

.. list-table::
   :header-rows: 1

   * - Path
     - Mode, corner
     - Slack (ns)
     - Limited by
   * - lane 39 ``cost[0]`` to lane 40 ``cost[5]``, setup
     - func, ss_100C_1v60
     - +1.145
     - logic depth
   * - argmin ``first_cost[78]`` to lane 22 ``right_parity``, hold
     - func and shift, ff_n40C_1v95
     - +0.112
     - skew
   * - ``core_rst_n`` to ``macro_read_a[3]``, recovery within the reset bound
     - shift, ss_100C_1v60
     - +2.366
     - wire
   * - ``column_index[5]`` to ``din0[3]`` of the left line buffer, setup
     - func, ss_100C_1v60
     - +3.686
     - not shown in the reports
   * - ``macro_read_address[26]`` to ``addr1[8]`` of ``u_bank_a_2``, hold
     - func, ff_n40C_1v95
     - +0.152
     - skew
   * - max slew at ``addr0[5]`` of ``g_column_3.u_bank_a_3``
     - func, ss_100C_1v60
     - 0.995 ns of slew
     - wire

Setup, func
-----------

.. code-block:: text

        1   14.0780    0.1075    0.3570    3.0688 ^ u_acs_array.g_group[4].u_cost_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        3   49.6061    0.2782    1.1670    9.4965 v _30523_/COUT (sky130_fd_sc_hd__fa_4)
        1   10.1117    0.1148    0.3124   14.9811 ^ u_acs_array.g_group[5].u_cost_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)
                                 0.0899   15.3527   clock reconvergence pessimism

Logic depth limits this path, with 26 cells between two registers about 100 um apart, of which five full-adder carries of the neighbour-cost compare take 3.57 ns of the 9.99 ns data path, 1.17 ns of it in ``_30523_`` driving 49.6 fF. The path also crosses from cost gate group 4 to group 5, whose clocks share only the top of the tree, so with the 5% derate on the rest the capture clock reaches ``cost[5]`` 0.456 ns before the launch clock reaches ``cost[0]``, and only 0.090 ns returns as reconvergence pessimism.

Sizing the carries in the ECO stage, ``_30523_`` first, would be tried next, and then a clock tree in which neighbouring cost gates share more of their branch.

Hold, func and shift
--------------------

The scan stitch from ``u_level_argmin.first_cost[78]`` to ``right_parity`` of lane 22 is the worst hold path of both modes at ff_n40C_1v95, and in the shift mode it is the shift path itself. Skew limits it, because the data path is a bare clock-to-q of 0.211 ns and the capture clock, which passes the shift gate of group 2, reaches ``right_parity`` 0.169 ns after the launch clock reaches ``first_cost[78]``. The slack of +0.112 ns lies just above the 0.1 ns margin to which the clock tree and routing stages repair hold.

If more margin were wanted, a larger hold margin in those repair steps would be tried next, or a scan order that stitches the argmin's registers to flops of the same clock branch.

Setup, shift
------------

The worst setup path of the shift mode is the reset from ``core_rst_n`` to the recovery check of ``u_pointer_store.macro_read_a[3]``, within the 12 ns bound that the reset exceptions set from the pin. Wire limits it. Seventeen buffers carry the reset 4.06 ns to the test-mode reset mux ``_26084_``, which stands beside the reset synchronizer about 1.2 mm west of the pin, and 22 more take 5.90 ns from the mux to the register, 1.35 mm east and 1.05 mm south of it. Of the 40 stages, 33 drive a single load, as repair buffers a long wire. The same chain after the mux is the worst asynchronous path of the functional mode (+4.958 ns).

Placing the reset synchronizer and its mux between the pin and the pointer store would be tried next, since the reset now runs 1.2 mm west to the mux and back east again.

Setup at an SRAM pin
--------------------

The reports hold the worst five paths of each path group, and at ss_100C_1v60 none of them ends at an SRAM pin, so what limits the worst SRAM setup path is not shown. Sign-off's endpoint table gives only its ends and slack. It ends at ``din0[3]`` of ``u_census_left.u_line_buffer.u_macro`` and starts at ``u_video_input.column_index[5]``, with +3.686 ns, and the next four ``din0`` bits of the same macro follow from the same register. The register stands about 0.93 mm from the macro.

Nothing needs to change at this slack. Before any change, the whole path would be timed first with the flow's timing of the final layout to that pin.

Hold at an SRAM pin
-------------------

At ff_n40C_1v95 no path of the hold report ends at an SRAM pin either. The endpoint table puts the worst at ``addr1[8]`` of ``u_pointer_store.u_bank_a_2.u_macro``, +0.152 ns from ``u_pointer_store.macro_read_address[26]``, and the hold report at ss_100C_1v60 has the whole path to the same pin (+0.497 ns). Skew limits it, because the data path is a bare clock-to-q of 0.675 ns and the SRAM's ``clk1`` arrives 0.335 ns after the register's clock. The SRAM's hold time comes from its typical-only view.

No hold pad is needed at this slack. If a fast view of the SRAM moved its hold time, a delay cell on the read address bits would be tried first.

Max slew
--------

.. code-block:: text

   u_pointer_store.g_column_3.u_bank_a_3.u_macro/addr0[5]    0.040000    0.994800   -0.954800 (VIOLATED)
   u_pointer_store.u_bank_b_2.u_macro/addr0[5]    0.040000    0.709205   -0.669205 (VIOLATED)

Every pin of the max-slew report is an SRAM address pin, 180 in all, and each is judged against the 0.04 ns limit of the SRAM's Liberty view. Wire limits the worst pin, ``addr0[5]`` of ``u_pointer_store.g_column_3.u_bank_a_3.u_macro``, which shares a net of about 1.5 mm with one other SRAM pin, driven by a single ``clkinv_16``. Repair left the net unbuffered because the flow holds the SRAM inputs only to the 1.0 ns limit of the constraints.

A bound on the SRAM inputs in the constraints at the slow corner would make repair buffer these nets. The SRAM input slew check judges the result, and at a 0.3 ns bound it fails 138 pins of release 1.0.

Not checked
-----------

The macro paths from SRAM outputs to registers appear whole only in the setup reports of other corners and of the shift mode, and are not excerpted. The distances were read from the final DEF and not checked against the routed wire, except for the 1.5 mm net of the max-slew pin.
