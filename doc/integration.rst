Kidwelly-SDE integration notes
==============================

``kidwelly_sde`` is delivered as one hard block for the chip top: the routed layout (GDS), its LEF abstract, a Liberty timing view for each corner, the final netlist, its parasitics (SPEF), the constraints of both modes and the pin order. ``make handoff`` writes them into ``build/kidwelly_sde/handoff`` for release 1.1 and into ``build/kidwelly_sde_eco1/handoff`` for release 1.2, the layout of release 1.1 with the ECO eco1, as listed under Hand-off files. Release 1.2 has the same outline, pins, clocks, port budgets and power grid, and adds the revision register and the spare groups. Every timing figure on a macro path rests on the SRAM's typical-only view and is an estimate.

Outline and pins
----------------

The block is an L. The notch at the top right is left for the video downscaler and holds no metal of the block. The outline is derived in the specification (Floorplan) from 45% starting utilization, so the exact size follows the netlist of the delivered run.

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

Placement at the chip top
-------------------------

.. outline begins

The outline of the layout of the sign-off run of commit 7e73d31 is the L below, in the block's own coordinates with the lower left corner of the die at the origin. ``make outline`` writes this paragraph and the vertices with ``scripts/outline.py`` from the DIEAREA of that layout's final DEF, and ``make handoff`` stops when they differ from the DEF of the layout that it delivers. The bounding box is 3,930.24 x 2,464.32 um, the L covers 7,297,644 um2, and the notch at the top right is 1,731.44 x 1,379.04 um.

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
     - 1085.28
   * - 4
     - 2198.80
     - 1085.28
   * - 5
     - 2198.80
     - 2464.32
   * - 6
     - 0.00
     - 2464.32

.. outline ends

The block must be placed unrotated (N) with its origin on the following grids of the chip:

* x on a multiple of 4.6 um, so that its reserved met4 tracks (see Routing layers and reserved tracks) fall on the chip's own. The same grid keeps the 0.46 um site and the met2 and met4 tracks aligned.
* y on a multiple of 2.72 um, the row height. The first row of the block starts at (10.12, 10.88) um and every row edge of the block then lies on the chip's row grid, as do the met1 and met3 tracks.

The block is not mirrored about the y axis, because its width is no multiple of the track grid. Mirrored, its reserved tracks would stand 0.92 um off the chip's.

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
     - 3.580 ns
     - 3.345 to 3.831 ns
     - 0.486 ns
   * - ``ring_clk``
     - 40 ns
     - 50 ns
     - 133
     - 1.503 ns
     - 1.489 to 1.539 ns
     - 0.050 ns

The insertion figures are those of the project's clock tree check on sign-off's extraction at ss_100C_1v60, for the sign-off run of commit 7e73d31 (run record Clock layers and SRAM input slew). The 20 SRAM clock pins on ``core_clk`` are reached at a mean of 3.536 ns in the same run. The flow's own reading of the same layout, from OpenROAD's extraction in the final stage, is 3.576 ns. The ECO chose the root delay at a mean of 3.508 ns, on the parasitics of the routed layout before its own changes were routed. ``ring_clk`` is asynchronous to ``core_clk``, and every signal between the two crosses through a synchronizer inside the block.

Resets
------

Each domain has its own active-low reset port. The top can assert either reset alone, with the outcomes given in the specification (Resets of one domain). A two-state simulation must assert each reset after time zero, because the traceback's output registers rely on their asynchronous reset.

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

In scan shift every port with a budget against a clock gets 40% of the 50 ns period. The timing views give the pin capacitance of every input and the largest load of every output.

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

The setup and hold arcs are tables over the clock slew and the data slew at the pins, from 0 to 1 ns. The clock-to-output arcs are tables over the clock slew and the output load. The load axis of each output starts at the pin's own capacitance (0.97 fF to 0.19 pF) and ends at 0.13 to 5 pF, depending on the pin and the corner. No driver is assumed at any input, and the output loads of the constraints do not enter the tables. The arcs count the clock insertion inside the block and the 5% on-chip variation of the constraints. They do not count clock uncertainty, which the top adds. The view of ``core_clk`` at ss_100C_1v60 gives a minimum period of 11.292 ns and an insertion of 3.175 to 3.662 ns at zero slew, both from OpenROAD's extraction in the final stage.

The views of the layout of the sign-off run of commit 7e73d31 agreed with the block's own timing within 0.005 ns at ss_100C_1v60, 0.001 ns at tt_025C_1v80 and 0.002 ns at ff_n40C_1v95 on 16 port arcs at each corner (``make model-check``; the method is in the run record Timing views against the block's own timing, whose figures come from the upright layout of commit 8a6e3c9). The views leave out path exceptions given with ``-through`` or ``-to``, which in this block all lie between the two clock domains inside it.

Memory views
------------

The ten SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``) are timed and checked with run-time copies of the kit's views, which the build writes to ``build/flow/kit``:

* The Liberty view is the kit's ``TT_1p8V_25C`` view with every input pin, the clocks included, bound at 0.3 ns of slew (flow settings ``sram_input_slew``) in place of the kit's 0.04 ns limit on the address and write-mask pins. The view is characterized only up to 0.04 ns, which no cell of the kit can deliver. A buffer beside the pin delivers about 0.13 ns, so the 0.3 ns bound keeps the extrapolation beyond the tables small and leaves margin. It also covers the clock pins, which the clock tree drove at up to about 0.22 ns in a trial layout.
* The LEF view gives each input pin a gate area of 0.06 um2 (``ANTENNAGATEAREA``), so that the antenna check counts the wires that end at the macro inputs.

The bound is carried by the view, because SDC cannot set a slew limit on a pin (``set_max_transition`` takes only clocks, ports and designs). A chip top that times the block flat must read the same Liberty view or apply the same bound to the SRAM inputs, and one that checks it flat must use the same LEF view.

Every SRAM input that is not tied off, other than the clocks, is driven by a ``sky130_fd_sc_hd__buf_2`` placed just outside the 8 um macro halo beside its pin. These are the data, address and chip-select inputs, 520 buffers in all, none more than 17.1 um from its pin. In the layout of the sign-off run of commit 7e73d31 the worst SRAM input slew at ss_100C_1v60 on sign-off's parasitics is 0.133 ns, at ``din0[31]`` of ``u_census_right.u_line_buffer.u_macro``. Sign-off judges the macro inputs against the kit's own limits, so its max-slew report lists only the 180 address pins, which are over 0.04 ns, the worst at 0.129 ns (``addr0[5]`` of ``u_pointer_store.u_bank_a_1.u_macro``).

The kit has a typical view of the SRAM only, which the flow uses at every corner with a derate of 10% in place of 5%. Every timing figure on a macro path, in the block's views as well, is therefore an estimate.

Scan
----

Nine chains, eight on ``core_clk`` and one on ``ring_clk``, are stitched by location. ``scan_in[i]`` and ``scan_out[i]`` belong to chain ``i``. No chain is longer than 700 flip-flops. In the final netlist of the sign-off run of commit 7e73d31 the project's scan check found the lengths below and shifted a pattern through every chain.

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

The block routes signals on met1 to met4 and carries only its supply straps on met5, which are its supply pins. Every fifth met4 track, at x = 0.46 + 4.6 k um from the block's left die edge, is kept free of the block's own wires, straps and pins for the chip's nets. These tracks line up with the chip's own met4 grid only if the block is placed as given under Placement at the chip top. Over the ten SRAM footprints the macros' own obstruction covers the reserved tracks, so there they are never free. Every SRAM is turned so that its met4 pins stand on its vertical edges, 0.92 um to the right of a reserved track at its left edge, and the router reaches them with met3 from outside the edge. In the layout of the sign-off run of commit 7e73d31 no block shape lies on a reserved track, and all of the reserved track outside the footprints is free (manufacturability report).

Clock nets above the leaf level keep to met3 and met4. They use met1 and met2 only for pin access, in connected pieces of at most 10 um. In the layout of the sign-off run of commit 7e73d31 the longest such piece is 2.47 um, and 99.48% of the clock trunk lies on met3 and met4.

Abstract
--------

The abstract is written from the final layout. Its ``SIZE`` is the die's bounding box, and the L itself is given as an ``OVERLAP`` polygon. The chip's technology LEF must define an overlap layer (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``), which the sky130hd platform's technology LEF lacks. Without it OpenROAD reports ODB-0176 and drops the outline, so the polygon is the last entry of the obstruction and every routing obstruction before it is still read.

li1 and met1 to met4 are obstructed over the L, with these openings:

* each signal pin, widened by the layer's minimum spacing and extended out to the die edge, so that the pins on the notch edges can be reached across their setback;
* each reserved met4 track wherever the layout keeps it free, 0.90 um wide (the 0.30 um track and 0.30 um of met4 spacing on each side).

Each obstruction layer carries ``DESIGNRULEWIDTH`` at the layer's minimum width, so the chip's router keeps only the minimum spacing from it. That is correct because no block shape on these layers is wide enough to need more (the widest, the 1.60 um met4 straps, lie under sky130's 3 um wide-metal width), and the abstract script stops if a wider one appears. Where a block shape reaches into a reserved-track opening, that stretch of the track stays closed. Over the SRAM footprints the tracks stay obstructed.

met5 carries only the VDD and VSS straps, which are the block's supply pins (``USE POWER`` and ``USE GROUND``), and has no obstruction. The chip may route met5 across the block between the straps. Cut layers are not obstructed, since a via needs metal on both of its layers. The pins' antenna data are taken from the full abstract that the final stage writes.

For the layout of the sign-off run of commit 7e73d31 the abstract holds 1,904 obstruction rectangles (1,757 of them on met4) in 134 kB, against 24.9 MB for the full abstract, and opens 971,766 um of reserved track. 540 um stays closed: 0.3 um, the met4 spacing, at each end of the 90 reserved tracks that cross each SRAM footprint.

``make abstract-trial`` routes the abstract in a top of the block's own size, with the overlap layer added to a copy of the technology LEF. It runs one net from the bottom to the top edge on three reserved tracks that are open over the whole height, and leads every pin of the notch edges out across the notch. On the layout of the sign-off run of commit 7e73d31 125 reserved tracks are open over the whole height, the place-and-route tool routed each crossing (x = 0.46, 1987.66 and 3928.86 um) as one straight met4 wire on its track, and all 24 nets routed with no global-route congestion and no router violation. On the upright layout of commit 8a6e3c9 the same trial run in OpenROAD 26Q2 reported 896 congested global-route cells and 351 router violations, and its crossings wandered off the tracks in 124 to 179 wire segments. Its global router found no capacity in the one-track openings. A chip routed with OpenROAD's own global router therefore cannot use the reserved tracks through this abstract.

Power
-----

VDD and VSS come in on the met5 straps. The static IR drop of the block is limited to 2.5% of the supply per rail, fed at every met5 strap. Sign-off's IR analysis in the sign-off run of commit 7e73d31 found the following, with 168.0 mW in all. Sign-off adds the 8 mW of the specification to each SRAM's own Liberty power, so each SRAM draws about 12.5 mW in it, more than the target asks:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 1.8 V
   * - VDD
     - 0.45 mV
     - 0.02%
   * - VSS
     - 5.80 mV
     - 0.32%

The analysis takes every met5 strap as an ideal source, so the drop covers only the block's grid below met5. The rest of the 2.5%, at least 2.18% or about 39 mV per rail in that run, is the chip's budget for its own grid and the block's straps up to the bumps.

Revision register
-----------------

From release 1.2 the ring register ``REVISION`` at address 0x05 gives the block's release (Interface, Registers): 0x0012 in release 1.2 and 0x0013 in release 1.3. Its eight bits come from eight tie cells, ``u_register_ring.u_revision_tie.g_bit[i].u_cell``, each bit's net ``u_register_ring.revision[i]`` on the cell's ``HI`` output for a 1 and on ``LO`` for a 0. A later release changes a bit by moving that one via and wire from one output to the other, a change of metal alone.

Unknown-address status
----------------------

From release 1.3 ``STATUS`` bit 6, ``unknown_address``, is set by a request to this node for an address above 0x05, read or write, and is cleared by a ``STATUS`` write with bit 6 set or by a ring reset (Interface, Registers). Bring-up software that reads it after its first accesses learns whether its driver or node map sent requests that the block does not decode. The bit lives in the ring domain, so it adds no crossing, and no port, timing view figure or constraint changes with it.

Spare cells
-----------

The layout of release 1.2 carries 133 spare groups in the gaps of the rows, so that every logic cell has a spare of every kind within 150 um (specification, Spare cells). Each group holds an inverter, a buffer, two-input NAND, NOR, AND, OR and XOR gates, a 2:1 mux, an AOI21, an OAI21, a scan flip-flop without reset, one with reset, a clock gate and a tie cell. ``kidwelly_sde_spares.csv`` in the hand-off folder lists every spare with its group, kind, cell and place. The picture below shows each spare as a 20 um black square on the final layout (``make spare-map``).

.. image:: spare_map.png
   :width: 100%

Every spare input is on the group's tie net ``spare_GGG_low`` and every output is open. A metal-only ECO uses a spare by cutting its inputs from that net and wiring them and its output to the logic, on the metal and via layers alone. It starts from the final database of release 1.2, stacks its patch on those of eco1, and keeps ``base_layers`` in its ``[frozen]`` table, so that only metal and via layers may differ. A spare register or clock gate that it uses becomes a sink or a gate of the clock tree: that ECO keeps ``clock_tree`` with the used spares under ``except`` and the reason, and the project's clock-tree check judges insertion and skew. A used spare register is stitched into the chain of its clock domain by metal, since the scan check leaves out only spare flip-flops whose clock is still tied.

Release 1.3 is such an ECO. It uses nine spares of groups 110, 112 and 114 near the ring registers (specification, Release 1.3), and the ring chain, ``scan_in[8]`` to ``scan_out[8]``, is one flip-flop longer (134). The spare list of release 1.3 marks each used spare with what it became. The change needs new masks of the interconnect layers only. The mask list in the hand-off folder (``kidwelly_sde_mask_changes.rst``) compares the GDS of release 1.3 with that of release 1.2 layer by layer and gives the shapes removed and added on each.

Hand-off files
--------------

The timing views leave the input drivers to the chip top. The constraints of each mode are read on the extracted final layout and written out as plain SDC, so each port budget refers to the register clock pin nearest the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corner
   * - ``kidwelly_sde.gds``
     - routed layout with the cells' and the SRAMs' layouts merged in
     - all
   * - ``kidwelly_sde.lef``
     - abstract, as under Abstract
     - all
   * - ``kidwelly_sde_pins.csv``
     - pin order: pin, direction, edge, layer, centre x and y in um from the die's lower left corner, order along the edge
     - all
   * - ``kidwelly_sde.v``
     - final netlist, without tap and filler cells
     - all
   * - ``kidwelly_sde_ss_100C_1v60.lib``
     - timing view
     - ss_100C_1v60
   * - ``kidwelly_sde_tt_025C_1v80.lib``
     - timing view
     - tt_025C_1v80
   * - ``kidwelly_sde_ff_n40C_1v95.lib``
     - timing view
     - ff_n40C_1v95
   * - ``kidwelly_sde_ss_100C_1v60.spef``
     - parasitics at maximum RC
     - ss_100C_1v60
   * - ``kidwelly_sde_tt_025C_1v80.spef``
     - parasitics at nominal RC
     - tt_025C_1v80
   * - ``kidwelly_sde_ff_n40C_1v95.spef``
     - parasitics at minimum RC
     - ff_n40C_1v95
   * - ``kidwelly_sde_spares.csv``
     - from release 1.2: every spare with its group, kind, cell, place in um and orientation; from release 1.3 also whether it is used and what it became
     - all
   * - ``kidwelly_sde_mask_changes.rst``
     - release 1.3 only: the mask layers that differ from release 1.2, with the shapes removed and added on each
     - all
   * - ``kidwelly_sde_func.sdc``
     - constraints of mode ``func``
     - all
   * - ``kidwelly_sde_shift.sdc``
     - constraints of mode ``shift``
     - all

``make handoff`` runs the abstract check on the abstract before it counts as written (see the verification notes, Own checks).
