Synthesis goal
==============

The first placed runs were built for speed. Synthesis then frees the period, reaches about 6.1 ns and maps the row with fast, large cells: 48,540 cells, of which the row is most, against the plan's 35,000. Placed timing met the period with 0.979 ns to spare, so most of that area bought nothing.

A build for area at the 12.345 ns clock gave 27,344 cells and missed placed timing by 0.786 ns, because placement adds the wires of the 3 mm row that synthesis does not see. Builds for area against a shorter period leave that room. At 9 ns the worst placed path was the argmin's first stage (-0.118 ns), where two 14-bit compares stood in series within a group of four lanes. At 10 ns the same netlist flow met timing with 0.387 ns to spare.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Placed WNS (ns)
   * - speed
     - 48,540
     - +0.979
   * - area at 12.345 ns
     - 27,344
     - -0.786
   * - area at 9 ns
     - 28,678
     - -0.118
   * - area at 10 ns
     - 27,425
     - +0.387

The flow now builds for area against 10 ns, and the argmin compares all six pairs of a group side by side. At about 28,000 cells the design lies below 35,000 at every accepted level count, so ``DISPARITY_LEVELS`` stays at 64, the value nearest the planned size. The worst path of the 9 ns run, from the report::

   Startpoint: u_acs_array.g_lane[52].u_lane.cost[1]$_DFF_P_
   Endpoint: u_level_argmin.first_pointer[27]$_DFF_P_
                                    11.463   data required time
                                   -11.581   data arrival time
                                    -0.118   slack (VIOLATED)

With the argmin's compares side by side, builds at 8.5, 9 and 10 ns placed at +0.655, -0.406 and -0.071 ns, with 29,213, 29,168 and 28,002 cells. Every one of them ended on the argmin's first stage, and the spread of about 1 ns follows the way synthesis maps those compares rather than the period it aims at. All three lie within 5% of the period (-0.62 ns), so the flow keeps 10 ns and leaves the last tenths to timing repair after the clock tree, where the compare cells can be sized with the real wires.
