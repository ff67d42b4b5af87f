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

Power
-----

VDD and VSS come in on the met5 straps. The static IR drop of the block is judged at 2.5% per rail with every SRAM taken at 8 mW, fed at the met5 straps. The chip's own grid adds its drop on top, so the chip's budget for the path to the block's straps is 2.5% less the block's measured drop.
