Worst paths
===========

The worst paths of a release are kept as excerpts of sign-off's own timing and slew reports (Worst path excerpts), which ``make worst-paths`` writes from a sign-off output and the commit that it was run at. The notes below read the excerpts of the sign-off run of commit 7e73d31, the layout of release 1.1.

.. list-table::
   :header-rows: 1

   * - Path
     - Mode, corner
     - Slack (ns)
     - Limited by
   * - lane 41 ``cost[0]`` to argmin ``first_cost[143]``, setup
     - func, ss_100C_1v60
     - +1.055
     - logic depth
   * - argmin ``second_pointer[5]`` to ``second_index[8]``, hold
     - func and shift, ff_n40C_1v95
     - +0.081
     - skew
   * - ``core_rst_n`` to ``u_pointer_store.write_reversed``, recovery within the reset bound
     - shift, ss_100C_1v60
     - +4.614
     - wire
   * - ``column_index[1]`` to ``din0[13]`` of the left line buffer, setup
     - func, ss_100C_1v60
     - +3.580
     - not shown in the reports
   * - ``macro_read_a[2]`` to ``csb1`` of ``u_bank_a_2``, hold
     - func, ff_n40C_1v95
     - +0.315
     - not shown in the reports
   * - max slew at ``addr0[5]`` of ``u_bank_a_1``
     - func, ss_100C_1v60
     - 0.129 ns of slew
     - the macro's own 0.04 ns limit

Setup, func
-----------

Logic depth limits the worst setup path, from ``cost[0]`` of lane 41 to ``first_cost[143]`` of the level argmin: 10.12 ns of data path in 29 report lines, of which the full-adder carries of the cost compare take the most (``_30777_``, ``_30785_`` and ``_30802_`` together 2.19 ns). The launch clock passes cost gate group 5, and the capture clock arrives 0.532 ns before it, of which 0.221 ns returns as reconvergence pessimism.

Sizing the carries of the compare in the ECO stage would be tried next, and then a tree in which the argmin's registers share more of their branch with the cost gates.

Hold, func and shift
--------------------

The worst hold path of both modes at ff_n40C_1v95 is the scan shift from ``u_level_argmin.second_pointer[5]`` to ``second_index[8]``, a clock-to-q of 0.215 ns and one more stage of 0.064 ns. Skew limits it: the capture clock reaches ``second_index[8]`` 0.231 ns after the launch clock reaches ``second_pointer[5]``. The slack of +0.081 ns lies above the 0.05 ns margin to which the ECO repairs hold.

A larger hold margin in the ECO, or a scan order that stitches the argmin's registers to flops of the same clock branch, would be tried next if more margin were wanted.

Setup, shift
------------

The worst setup path of the shift mode is the reset from ``core_rst_n`` to the recovery check of ``u_pointer_store.write_reversed``, within the 12 ns bound that the reset exceptions set from the pin. Wire limits it: five buffers carry the reset 1.41 ns from the pin to the test-mode reset mux ``_26084_``, and 30 more stages, 24 of them buffers with a single load, take it 6.04 ns on to the register. The slack was +2.366 ns in release 1.0.

Placing the reset synchronizer and its mux between the pin and the pointer store would be tried next.

Setup at an SRAM pin
--------------------

No path of the setup reports ends at an SRAM pin, so sign-off's endpoint table gives only the ends and slack. The worst SRAM setup slack is +3.580 ns at ``din0[13]`` of ``u_census_left.u_line_buffer.u_macro`` from ``u_video_input.column_index[1]``, and the next four ``din0`` bits of the same macro follow from the same register. Every SRAM data and control input is now driven by a buffer beside its pin, which adds that buffer's delay to these paths.

Nothing needs to change at this slack. Before any change, the whole path would be timed with the flow's timing of the final layout to that pin.

Hold at an SRAM pin
-------------------

No path of the hold reports at ff_n40C_1v95 ends at an SRAM pin either. The endpoint table puts the worst at ``csb1`` of ``u_pointer_store.u_bank_a_2.u_macro``, +0.315 ns from ``u_pointer_store.macro_read_a[2]``, against +0.152 ns at ``addr1[8]`` of the same macro in release 1.0. The buffer beside each SRAM input adds its delay to every hold path into the macros. The SRAM's hold time comes from its typical-only view.

No hold pad is needed at this slack. If a fast view of the SRAM moved its hold time, a delay cell on the read controls would be tried first.

Max slew
--------

.. code-block:: text

   u_pointer_store.u_bank_a_1.u_macro/addr0[5]    0.040000    0.128786   -0.088786 (VIOLATED)
   u_pointer_store.u_bank_b_2.u_macro/addr0[7]    0.040000    0.126775   -0.086775 (VIOLATED)

Every pin of the max-slew report is an SRAM address pin, 180 in all, each judged against the 0.04 ns limit of the SRAM's Liberty view, which no cell of the kit meets. The worst is 0.129 ns, against 0.995 ns in release 1.0, because each SRAM input is now driven by a ``buf_2`` within 17.1 um of its pin. The SRAM's data and control pins are not listed, since they are within the library's default limit. The SRAM input slew check times all 590 connected SRAM inputs on the same parasitics and finds 0.133 ns at worst, at ``din0[31]`` of ``u_census_right.u_line_buffer.u_macro``, against the bound of 0.3 ns.

A larger buffer at the pin would lower these slews further, but no cell reaches 0.04 ns, so the bound and the typical-only view stay the limits of this reading.

Not checked
-----------

The macro paths from SRAM outputs to registers appear whole only in the setup reports of other corners and of the shift mode, and are not excerpted. The stage counts and delays above were read from the excerpts and the full reports of the run.
