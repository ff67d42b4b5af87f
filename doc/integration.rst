Kidwelly-SDE integration notes
==============================

``kidwelly_sde`` is delivered as one hard block for the chip top: the routed layout (GDS), its LEF abstract, a Liberty timing view for each corner, the final netlist, its parasitics (SPEF), the constraints of both modes and the pin order. ``make handoff`` writes them into ``build/kidwelly_sde/handoff``. Every timing figure on a macro path rests on the SRAM's typical-only view and is an estimate.

Outline and pins
----------------

The block is an L. The notch at the top right is left for the video downscaler and holds no metal of the block. The outline is derived in the specification (Floorplan) from 45% starting utilization, so the exact size follows the netlist of the delivered run.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order from the first
     - Layer
   * - notch bottom edge, from the inner corner towards the right
     - ``core_clk``, ``core_rst_n``, ``vid_right[0]`` to ``vid_right[7]``
     - met2
   * - notch side edge, from the inner corner upwards
     - ``vid_valid``, ``vid_line_start``, ``vid_frame_start``, ``vid_left[0]`` to ``vid_left[7]``
     - met3
   * - bottom edge, centred on the block, from the left
     - ``disp_valid``, ``disp_line_start``, ``disp_frame_start``, ``disp_occluded``, ``disp_value[6:0]``, ``disp_column[9:0]``, ``disp_row[10:0]``, most significant bit first
     - met2
   * - left edge, above the line buffers, upwards
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_start``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_start``, ``ring_out_data[0]`` to ``[7]``
     - met3
   * - left edge, beside pointer bank A, upwards
     - ``test_mode``, ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for chains 0 to 8
     - met3

Pins stand 5.52 um apart. ``disp_row`` is an addition to the plan's port list. It carries the input row of each output line, with dropped lines counted, so the renderer can place every line even when one is dropped.

Placement at the chip top
-------------------------

The outline of the layout of commit 8a6e3c9 is the L below, in the block's own coordinates with the lower left corner of the die at the origin. ``scripts/outline.py`` generated the vertices from the DIEAREA of that layout's DEF (``make outline``). The bounding box is 3,930.24 x 2,464.32 um, the L covers 7,297,724 um2, and the notch is 2,080.12 x 1,147.84 um. The floorplan is being redrawn, so these figures hold for that run only.

.. list-table::
   :header-rows: 1

   * - Vertex
     - x (um)
     - y (um)
   * - 1
     - 0.00
     - 0.00
   * - 2
     - 3930.24
     - 0.00
   * - 3
     - 3930.24
     - 1316.48
   * - 4
     - 1850.12
     - 1316.48
   * - 5
     - 1850.12
     - 2464.32
   * - 6
     - 0.00
     - 2464.32

The block must be placed unrotated (N) with its origin on the following grids of the chip:

* x on a multiple of 4.6 um, so that its reserved met4 tracks (see Routing layers and reserved tracks) fall on the chip's own. The same grid keeps the 0.46 um site and the met2 and met4 tracks aligned.
* y on a multiple of 2.72 um, the row height. The first row of the block starts at (10.12, 10.88) um and every row edge of the block then lies on the chip's row grid, as do the met1 and met3 tracks.

The block is not mirrored about the y axis, because its width is no multiple of the track grid. Mirrored, its reserved tracks in the layout of commit 8a6e3c9 would stand 0.92 um off the chip's.

Clocks
------

Both clocks are distributed inside the block from their pins. The port budgets count from the mean clock arrival at the block's registers, so the top must balance its clock tree to that arrival. The insertion delay of ``core_clk`` is aimed at 3.5 ns at ss_100C_1v60 to match the neighbouring blocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Registers
     - Mean insertion
     - Earliest to latest
     - Skew
   * - ``core_clk``
     - 12.345 ns
     - 50 ns
     - 4,955
     - 3.471 ns
     - 3.264 to 3.704 ns
     - 0.440 ns
   * - ``ring_clk``
     - 40 ns
     - 50 ns
     - 133
     - 1.395 ns
     - 1.319 to 1.413 ns
     - 0.094 ns

The insertion figures are those of the project's clock tree check on sign-off's extraction at ss_100C_1v60, for the layout of commit 8a6e3c9 (run record Sign-off pass). The 20 SRAM clock pins on ``core_clk`` are reached at a mean of 3.408 ns in the same run. ``ring_clk`` is asynchronous to ``core_clk``, and every signal between the two crosses through a synchronizer inside the block.

Resets
------

Each domain has its own active-low reset port. The top can assert either reset alone, with the outcomes given in the specification (Resets of one domain).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Test mode
   * - ``core_rst_n``
     - ``core_clk``
     - asynchronous, at once on every reset register of the domain
     - through a two-flop synchronizer, so the domain leaves reset on the second rising ``core_clk`` edge after the port rises
     - with ``test_mode`` at 1 the synchronizer is bypassed and the port drives the domain's reset directly
   * - ``ring_rst_n``
     - ``ring_clk``
     - asynchronous, at once on every reset register of the domain
     - through a two-flop synchronizer, so the domain leaves reset on the second rising ``ring_clk`` edge after the port rises
     - with ``test_mode`` at 1 the synchronizer is bypassed and the port drives the domain's reset directly

Because the release is synchronized, a reset port needs no hold relation to its clock. The path from each reset port is bounded at 12 ns, which covers the bypass in test mode. The resets must stay released during scan shift.

Modes
-----

In mode ``func`` ``test_mode`` and ``scan_en`` are 0, in mode ``shift`` both are 1. Both are static in each mode.

Port budgets and loads
----------------------

The budgets are the specification's targets, as the constraints of both modes give them. Input delays are after the clock and output delays before it. Every input is driven by a ``sky130_fd_sc_hd__buf_4`` in the block's constraints.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional budget
     - Hold
     - Load
   * - ``vid_*``
     - ``core_clk``
     - input arrives 4.9 ns after the clock
     - 0 ns
     -
   * - ``disp_*``
     - ``core_clk``
     - output valid 6.2 ns before the clock
     - 0 ns
     - 20 fF
   * - ``ring_in_*``
     - ``ring_clk``
     - input arrives 18 ns after the clock
     - 0 ns
     -
   * - ``ring_out_*``
     - ``ring_clk``
     - output valid 18 ns before the clock
     - 0 ns
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``core_clk``
     - 40% of the period
     - 0 ns
     - 10 fF on outputs
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 40% of the period
     - 0 ns
     - 10 fF on outputs
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - 12 ns from the pin
     - none
     -

In scan shift every port with a budget against a clock gets 40% of the 50 ns period. The timing views give the pin capacitance of every input and the largest load of every output. In the ss_100C_1v60 view of the layout of commit 8a6e3c9 the input pins reach 0.104 pF (``vid_right[6]``), and the ``disp_column`` outputs allow 0.081 pF at most.

Timing views
------------

Each corner has its own Liberty view of the block as one cell, ``kidwelly_sde``, extracted from the routed layout with the model constraints. These are the common timing constraints of mode ``func`` without the input drivers, because a driving cell on the clock ports would be counted into every arc.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Parasitics
   * - ss_100C_1v60
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``6_final.spef``, maximum RC
   * - tt_025C_1v80
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``6_final.nom.spef``, nominal RC
   * - ff_n40C_1v95
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``6_final.min.spef``, minimum RC

Every view contains the following:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
   * - ``core_clk``, ``ring_clk``
     - minimum period, minimum pulse width, and the insertion from the pin to the registers as the earliest and latest clock tree path
   * - ``vid_*``, ``scan_in[0]`` to ``[7]``
     - setup and hold to the rising edge of ``core_clk``
   * - ``ring_in_*``, ``scan_in[8]``
     - setup and hold to the rising edge of ``ring_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - setup to the rising edge of their own clock, from the 12 ns bound, and no hold
   * - ``scan_en``, ``test_mode``
     - none, because both are held at 0 in mode ``func``
   * - ``disp_*``, ``scan_out[0]`` to ``[7]``
     - clock-to-output from the rising edge of ``core_clk``, late and early
   * - ``ring_out_*``, ``scan_out[8]``
     - clock-to-output from the rising edge of ``ring_clk``, late and early

The setup and hold arcs are tables over the clock slew and the data slew at the pins, from 0 to 1 ns. The clock-to-output arcs are tables over the clock slew and the output load, from about 1.5 fF to 0.34 pF. No driver is assumed at any input, and the output loads of the constraints do not enter the tables. The arcs count the clock insertion inside the block and the 5% on-chip variation of the constraints. They do not count clock uncertainty, which the top adds. The view of ``core_clk`` at ss_100C_1v60 gives a minimum period of 11.356 ns and an insertion of 3.080 to 3.507 ns at zero slew, both from the flow's own extraction.

The views of the layout of commit 8a6e3c9 agreed with the block's own timing within 0.005 ns on 16 port arcs at each of the three corners (run record Timing views against the block's own timing). The views leave out path exceptions given with ``-through`` or ``-to``, which in this block all lie between the two clock domains inside it.

Memory views
------------

The ten SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``) are timed and checked with run-time copies of the kit's views, which the build writes to ``build/flow/kit``:

* The Liberty view is the kit's ``TT_1p8V_25C`` view without its 0.04 ns input slew limit, which no cell of the kit can meet. The constraints bind the macro pins at 1.0 ns instead.
* The LEF view gives each input pin a gate area of 0.06 um2 (``ANTENNAGATEAREA``), so that the antenna check counts the wires that end at the macro inputs.

The top must use the same views when it times or checks the block flat. The kit has a typical view of the SRAM only, which the flow uses at every corner with a derate of 10% in place of 5%. Every timing figure on a macro path, in the block's views as well, is therefore an estimate.

Scan
----

Nine chains, eight on ``core_clk`` and one on ``ring_clk``, are stitched by location. ``scan_in[i]`` and ``scan_out[i]`` belong to chain ``i``. No chain is longer than 700 flip-flops. In the final netlist of commit 8a6e3c9 the project's scan check found the lengths below and shifted a pattern through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0 to 6
     - ``core_clk``
     - 620
   * - 7
     - ``core_clk``
     - 615
   * - 8
     - ``ring_clk``
     - 133

The 5,088 flip-flops of that run are all on a chain. At the 50 ns shift clock one load of the longest chain takes 620 cycles, 31 us.

Routing layers and reserved tracks
----------------------------------

The block routes signals on met1 to met4 and carries only its supply straps on met5, which are its supply pins. Every fifth met4 track, at x = 0.46 + 4.6 k um from the block's left die edge, is kept free of the block's own wires, straps and pins for the chip's nets. These tracks line up with the chip's own met4 grid only if the block is placed as given under Placement at the chip top. Over the ten SRAM footprints the macros' own obstruction covers the reserved tracks, so there they are never free. At each macro's pin edges the router reaches nine met4 pins that lie on reserved tracks, and the short met4 accesses outside the footprint are listed misses. In the layout of commit 8a6e3c9 these accesses were 208 shapes with 53.285 um of met4, and 939,694 um of the 939,725 um of reserved track outside the footprints were free (manufacturability report).

Power
-----

VDD and VSS come in on the met5 straps. The static IR drop of the block is limited to 2.5% of the supply per rail, fed at every met5 strap. Sign-off's IR analysis of the layout of commit 8a6e3c9 found the following, with 167 mW in all and each SRAM at 12.5 mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 1.8 V
   * - VDD
     - 1.12 mV
     - 0.06%
   * - VSS
     - 1.04 mV
     - 0.06%

The analysis takes every met5 strap as an ideal source, so the drop covers only the block's grid below met5. The rest of the 2.5%, 2.44% or about 44 mV per rail in that run, is the chip's budget for its own grid and the block's straps up to the bumps.
