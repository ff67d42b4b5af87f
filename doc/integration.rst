Kidwelly-SDE integration notes
==============================

``kidwelly_sde`` is delivered as one hard block for the chip top: the routed layout (GDS), its LEF abstract, a Liberty timing view for each corner, the final netlist, its parasitics (SPEF), the constraints of both modes and the pin order. ``make handoff`` writes them into ``build/kidwelly_sde/handoff``, as listed under Hand-off files. Every timing figure on a macro path rests on the SRAM's typical-only view and is an estimate.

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
     - test, beside pointer bank A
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

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Note
   * - ``core_clk``
     - 12.345 ns
     - 50 ns
     - insertion delay at the registers 3.5 ns at ss_100C_1v60, to match the neighbours (3.471 ns with 0.440 ns of skew as delivered, by sign-off's extraction)
   * - ``ring_clk``
     - 40 ns
     - 50 ns
     - asynchronous to ``core_clk``

Each reset port is asserted asynchronously and released through a two-flop synchronizer in its own domain, and bypassed when ``test_mode`` is 1. In mode ``func`` ``test_mode`` and ``scan_en`` are 0, in mode ``shift`` both are 1. The port budgets are those of the specification's targets: video inputs arrive 4.9 ns after ``core_clk``, the disparity outputs must be valid 6.2 ns before it with 20 fF of load, and the ring ports have 18 ns each way. The budgets count from the mean clock arrival at the block's registers, so the top must balance its clock to that arrival.

Scan
----

Nine chains, eight on ``core_clk`` and one on ``ring_clk``, are stitched by location. ``scan_in[i]`` and ``scan_out[i]`` belong to chain ``i``. No chain is longer than 700 flip-flops. The chain lengths of the delivered run are listed in the run table.

Routing layers and reserved tracks
----------------------------------

The block routes signals on met1 to met4 and carries only its supply straps on met5, which are its supply pins. Every fifth met4 track, at x = 0.46 + 4.6 k um from the block's left die edge, is kept free of the block's own wires, straps and pins for the chip's nets. These tracks line up with the chip's own met4 grid only if the block is placed on a multiple of 4.6 um in x. Over the ten SRAM footprints the macros' own obstruction covers the reserved tracks, so there they are never free. At each macro's pin edges the router reaches nine met4 pins that lie on reserved tracks, and the short met4 accesses outside the footprint are listed misses. The manufacturability report of the delivered run gives the free reserved-track length with and without the footprints and the count and length of those accesses.

Abstract
--------

The abstract is written from the final layout. Its ``SIZE`` is the die's bounding box, and the L itself is given as an ``OVERLAP`` polygon. The chip's technology LEF must define an overlap layer (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``), which the sky130hd platform's technology LEF lacks. Without it OpenROAD reports ODB-0176 and drops the outline, so the polygon is the last entry of the obstruction and every routing obstruction before it is still read.

li1 and met1 to met4 are obstructed over the L, with these openings:

* each signal pin, widened by the layer's minimum spacing and extended out to the die edge, so that the pins on the notch edges can be reached across their setback;
* each reserved met4 track wherever the layout keeps it free, 0.90 um wide (the 0.30 um track and 0.30 um of met4 spacing on each side).

Each obstruction layer carries ``DESIGNRULEWIDTH`` at the layer's minimum width, so the chip's router keeps only the minimum spacing from it. That is correct because no block shape on these layers is wide enough to need more (the widest, the 1.60 um met4 straps, lie under sky130's 3 um wide-metal width), and the abstract script stops if a wider one appears. Where a block shape reaches into a reserved-track opening, that stretch of the track stays closed. Over the SRAM footprints and within 1 um of their pin edges the tracks stay obstructed.

met5 carries only the VDD and VSS straps, which are the block's supply pins (``USE POWER`` and ``USE GROUND``), and has no obstruction. The chip may route met5 across the block between the straps. Cut layers are not obstructed, since a via needs metal on both of its layers. The pins' antenna data are taken from the full abstract that the final stage writes.

For the layout of commit 8a6e3c9 the abstract holds 2,484 obstruction rectangles (2,337 of them on met4) in 154 kB, against 24.7 MB for the full abstract, and opens 968,731 um of reserved track (0.1 um stays closed).

``make abstract-trial`` routes the abstract in a top of the block's own size, with the overlap layer added to a copy of the technology LEF. It runs one net from the bottom to the top edge on three reserved tracks that are open over the whole height, and leads every pin of the notch edges out across the notch. On the layout of commit 8a6e3c9 (abstract and trial of commit 122f329) 180 reserved tracks are open over the whole height, the place-and-route tool routed each crossing (x = 0.46, 2838.66 and 3928.86 um) as one straight met4 wire on its track, and all 24 nets routed with no global-route congestion and no router violation. The same trial run in OpenROAD 26Q2 reported 896 congested global-route cells and 351 router violations, and its crossings wandered off the tracks in 124 to 179 wire segments. Its global router found no capacity in the one-track openings. A chip routed with OpenROAD's own global router therefore cannot use the reserved tracks through this abstract.

Power
-----

VDD and VSS come in on the met5 straps. The static IR drop of the block is judged at 2.5% per rail with every SRAM taken at 8 mW, fed at the met5 straps. The chip's own grid adds its drop on top, so the chip's budget for the path to the block's straps is 2.5% less the block's measured drop.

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
   * - ``kidwelly_sde_func.sdc``
     - constraints of mode ``func``
     - all
   * - ``kidwelly_sde_shift.sdc``
     - constraints of mode ``shift``
     - all

``make handoff`` runs the abstract check on the abstract before it counts as written (see the verification notes, Own checks).
