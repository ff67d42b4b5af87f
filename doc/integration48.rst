Kidwelly-SDE48 integration notes
================================

``kidwelly_sde48`` is the 48-level derivative of ``kidwelly_sde``, delivered as a hard block of its own for a chip whose depth range is narrower. It has the ports, clocks, modes, register map, port budgets and resets of ``kidwelly_sde``, eight SRAM macros in place of ten and a smaller L-shaped outline. ``make DESIGN=kidwelly_sde48 handoff`` writes the routed layout (GDS), its LEF abstract, a Liberty timing view for each corner, the final netlist, its parasitics (SPEF), the constraints of both modes, the pin order and the spare list into ``build/kidwelly_sde48/handoff``. The layout described here is that of release 2.0, signed off at commit 11f4e56.

The sections Clocks, Resets, Modes, Port budgets and loads, Timing views, Memory views and Routing layers and reserved tracks of the Kidwelly-SDE integration notes hold for this block as written there, with ``kidwelly_sde48`` as the cell name of every view. Each timing view of release 2.0.1's hand-off defines ``cell ("kidwelly_sde48")`` in the library ``kidwelly_sde48_CORNER`` (release notes, Release 2.0.1). The figures they give are those of ``kidwelly_sde``. This document gives what differs.

Outline and pins
----------------

The block is an L. The notch at the top right is left for the video downscaler and holds no metal of the block. The outline is derived in the specification (Derivative ``kidwelly_sde48``, Floorplan) from 45% starting utilization at the RTL freeze, and stays fixed since.

Signal pins lie on met2 on horizontal edges and on met3 on vertical edges, wholly inside the die. On the outer edges a pin's centre stands half its length in from the edge. On the notch edges it stands a further 0.28 um (met2) or 0.40 um (met3) back, which is the layer's spacing to wide metal, because the router treats the notch as a wide obstruction. Edges carry the names of the pin order file. Pins are numbered along each edge from left to right or from bottom to top, and the right and top edges carry none. Pin coordinates follow the delivered layout, so they are given only in the pin order file of the hand-off folder.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Order
     - Group
     - Pins
   * - ``bottom``
     - met2
     - 1 to 4
     - disparity output, centred on the block
     - ``disp_valid``, ``disp_line_start``, ``disp_frame_start``, ``disp_occluded``
   * - ``bottom``
     - met2
     - 5 to 11
     - disparity output
     - ``disp_value[6]`` down to ``disp_value[0]``
   * - ``bottom``
     - met2
     - 12 to 21
     - disparity output
     - ``disp_column[9]`` down to ``disp_column[0]``
   * - ``bottom``
     - met2
     - 22 to 32
     - disparity output
     - ``disp_row[10]`` down to ``disp_row[0]``
   * - ``notch_bottom``
     - met2
     - 1 to 2
     - core clock and reset, from the notch's inner corner
     - ``core_clk``, ``core_rst_n``
   * - ``notch_bottom``
     - met2
     - 3 to 10
     - video input
     - ``vid_right[0]`` up to ``vid_right[7]``
   * - ``notch_left``
     - met3
     - 1 to 3
     - video input, from the notch's inner corner
     - ``vid_valid``, ``vid_line_start``, ``vid_frame_start``
   * - ``notch_left``
     - met3
     - 4 to 11
     - video input
     - ``vid_left[0]`` up to ``vid_left[7]``
   * - ``left``
     - met3
     - 1 to 2
     - test, beside pointer pair 0
     - ``test_mode``, ``scan_en``
   * - ``left``
     - met3
     - 3 to 20
     - scan chains
     - ``scan_in[i]`` at 3 + 2i and ``scan_out[i]`` at 4 + 2i, for chains 0 to 8
   * - ``left``
     - met3
     - 21 to 24
     - register ring, above the line buffers
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_start``
   * - ``left``
     - met3
     - 25 to 32
     - register ring
     - ``ring_in_data[0]`` up to ``ring_in_data[7]``
   * - ``left``
     - met3
     - 33 to 34
     - register ring
     - ``ring_out_valid``, ``ring_out_start``
   * - ``left``
     - met3
     - 35 to 42
     - register ring
     - ``ring_out_data[0]`` up to ``ring_out_data[7]``

Pins of a group stand 5.52 um apart. ``disp_row`` is an addition to the plan's port list. It carries the input row of each output line, with dropped lines counted, so the renderer can place every line even when one is dropped.

The pin order is that of ``kidwelly_sde``, from the same pin script, and the pin order file of the hand-off folder gives every pin's centre.

Placement at the chip top
-------------------------

.. outline begins

The outline of the layout of the sign-off run of commit 11f4e56 is the L below, in the block's own coordinates with the lower left corner of the die at the origin. ``make outline`` writes this paragraph and the vertices with ``scripts/outline.py`` from the DIEAREA of that layout's final DEF, and ``make handoff`` stops when they differ from the DEF of the layout that it delivers. The bounding box is 3,511.18 x 2,203.20 um, the L covers 5,832,103 um2, and the notch at the top right is 1,702.92 x 1,117.92 um.

.. list-table::
   :header-rows: 1

   * - Vertex
     - x (um)
     - y (um)
   * - 1
     - 0.00
     - 0.00
   * - 2
     - 3511.18
     - 0.00
   * - 3
     - 3511.18
     - 1085.28
   * - 4
     - 1808.26
     - 1085.28
   * - 5
     - 1808.26
     - 2203.20
   * - 6
     - 0.00
     - 2203.20

.. outline ends

The block must be placed unrotated (N) with its origin on a multiple of 4.6 um in x and of 2.72 um in y, as ``kidwelly_sde`` (Kidwelly-SDE integration notes, Placement at the chip top). Its first row also starts at (10.12, 10.88) um. It is not mirrored about the y axis, because its width is no multiple of the track grid.

Clocks and scan
---------------

The clocks, their periods and the port budgets are those of ``kidwelly_sde``. The flow sets the root delay cell as for ``kidwelly_sde`` (a ``clkdlybuf4s18_1`` in this layout). The insertion figures below are those of the project's clock tree check on sign-off's extraction at ss_100C_1v60 for the layout of commit 11f4e56.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean insertion
     - Earliest to latest
     - Skew
   * - ``core_clk``
     - 3,895
     - 3.511 ns
     - 3.404 to 3.708 ns
     - 0.304 ns
   * - ``ring_clk``
     - 134
     - 1.421 ns
     - 1.380 to 1.461 ns
     - 0.082 ns

The nine chains have the ports of ``kidwelly_sde``. In the final netlist of the same layout the project's scan check found chains 0 to 6 with 487 flip-flops each, chain 7 with 486 (all on ``core_clk``) and chain 8 with 134 (``ring_clk``), and shifted a pattern through every chain. The 402 spare flip-flops, whose clocks are tied, are in no chain.

Power
-----

VDD and VSS come in on the met5 straps, 80 shapes of each. Sign-off's IR analysis of the layout of commit 11f4e56 found 131.9 mW in all and the drops below, with 8 mW added to each SRAM's own Liberty power as for ``kidwelly_sde``. Sign-off takes the power and the drop at its power corner, tt_025C_1v80, and gives the drop as a share of that corner's 1.80 V supply. The targets' slow corner runs at 1.60 V, so the table also gives the same drop as a share of 1.60 V. The rest of the 2.5% is the chip's budget for its own grid and the block's straps up to the bumps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 1.80 V (sign-off)
     - Share of 1.60 V
   * - VDD
     - 0.45 mV
     - 0.025%
     - 0.028%
   * - VSS
     - 5.77 mV
     - 0.320%
     - 0.361%

Spare cells
-----------

The layout carries 201 spare groups (2,814 cells, 10.3% of the standard-cell area) with the content of release 1.2 of ``kidwelly_sde`` (Kidwelly-SDE integration notes, Spare cells), placed by the flow before routing over the cells, the pins and the rows around them, so that every logic cell has a spare of every kind within 150 um (specification, Derivative ``kidwelly_sde48``, Spare groups). In the final layout of commit 11f4e56 the farthest logic cell stands 144.1 um from a spare of its kind. ``kidwelly_sde48_spares.csv`` in the hand-off folder lists every spare with its group, kind, cell and place. The picture below shows each spare as a 20 um black square (``make DESIGN=kidwelly_sde48 spare-map``). A metal-only ECO uses the spares as described for ``kidwelly_sde``.

.. image:: spare_map48.png
   :width: 100%

The ``REVISION`` register reads 0x0020, from the same eight kept tie cells as in ``kidwelly_sde`` (``u_register_ring.u_revision_tie.g_bit[i].u_cell``), so a later ECO can change its bits in metal.

Abstract
--------

The abstract follows the rules of ``kidwelly_sde`` (Kidwelly-SDE integration notes, Abstract), with the L given as an ``OVERLAP`` polygon. For the layout of commit 11f4e56 it holds 1,634 obstruction rectangles (1,487 of them on met4) and opens 776,233 um of reserved track on 764 tracks. 432 um stays closed, 0.3 um at each end of the 90 reserved tracks that cross each SRAM footprint.

Hand-off files
--------------

The hand-off folder holds the files of ``kidwelly_sde`` (Kidwelly-SDE integration notes, Hand-off files) named after ``kidwelly_sde48``: ``kidwelly_sde48.gds``, ``.lef``, ``.v``, ``_pins.csv``, a Liberty view and a SPEF for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, ``_func.sdc``, ``_shift.sdc`` and ``_spares.csv``. ``make DESIGN=kidwelly_sde48 handoff`` runs the abstract check and compares the outline above with the delivered layout before the folder counts as written.
