Kidwelly-SDE speed grade integration notes
==========================================

The speed grade ``kidwelly_sde_100mhz`` (release 3.0) is release 1.4 of ``kidwelly_sde`` with ``core_clk`` at 100 MHz (10.0 ns). It replaces release 1.4 at the chip top with no change there: the cell name, the outline, every pin's name, layer, rectangle and place, the pin order, the met5 straps, the reserved met4 tracks, the modes, the resets and the port budgets in nanoseconds are those of release 1.4, and the sections of the Kidwelly-SDE integration notes and of the release 1.4 integration notes hold as written there except where this document says otherwise. ``REVISION`` reads 0x0014, as in release 1.4, so the grade is known at the chip level, not from a register. ``make DESIGN=kidwelly_sde_100mhz handoff`` writes the hand-off folder ``build/kidwelly_sde_100mhz/handoff``. Every timing figure on a macro path rests on the SRAM's typical-only view with its 10% derate and is an estimate.

Placement at the chip top
-------------------------

.. outline begins

The outline of the layout of the sign-off run of commit b9a17fa is the L below, in the block's own coordinates with the lower left corner of the die at the origin. ``make outline`` writes this paragraph and the vertices with ``scripts/outline.py`` from the DIEAREA of that layout's final DEF, and ``make handoff`` stops when they differ from the DEF of the layout that it delivers. The bounding box is 3,930.24 x 2,464.32 um, the L covers 7,297,644 um2, and the notch at the top right is 1,731.44 x 1,379.04 um.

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

The placement grid and the orientation of release 1.4 apply: unrotated (N), the origin on a multiple of 4.6 um in x and of 2.72 um in y, not mirrored.

Abstract
--------

``make DESIGN=kidwelly_sde_100mhz handoff`` compares the grade's abstract with release 1.4's (``scripts/compare_abstract.py``): the macro statements, every pin shape, the 179 met5 supply shapes and the obstructions of every layer as geometry, the reserved openings included, leaving out only the antenna lines. On the layout of commit b9a17fa the comparison passed, and it failed, as it must, on a copy with ``ring_clk`` moved by one met3 track (0.68 um) and on a copy with the reserved opening at x = 0.46 um closed over 10 um.

Views that differ
-----------------

The views below are those of a new layout and must be taken from the grade's hand-off folder, not from release 1.4's. Each is written by ``make DESIGN=kidwelly_sde_100mhz handoff`` from the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Difference from release 1.4
   * - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``kidwelly_sde_<corner>.lib``
     - written at 10.0 ns from the grade's layout, one corner per session (``flow/timing_model.tcl``), with the same pins
   * - constraints for the chip top, functional and scan shift
     - ``kidwelly_sde_func.sdc``, ``kidwelly_sde_shift.sdc``
     - ``core_clk`` at 10.0 ns and crossing bounds of 9.7 ns in ``func``; ``shift`` as release 1.4's (50 ns)
   * - netlist and parasitics
     - ``kidwelly_sde.v``, ``kidwelly_sde_<corner>.spef``
     - a new netlist of the same ports, with new instance and net names below the top
   * - spare list
     - ``kidwelly_sde_spares.csv``
     - new groups, names and places (Spare cells)
   * - scan chain order
     - ``kidwelly_sde_scan_chains.csv``
     - the same nine chains and lengths, restitched by location, so the order differs (Scan)
   * - pin antenna data
     - ``ANTENNA*`` lines of ``kidwelly_sde.lef``
     - new figures from the new routing
   * - GDS
     - ``kidwelly_sde.gds``
     - every layer

``make DESIGN=kidwelly_sde_100mhz model-check`` compares each timing view in a wrapper with the block's own timing at its corner on eight ports of both clocks (setup, hold and clock-to-output). On the layout of commit b9a17fa the largest difference was 0.004 ns at ss_100C_1v60, 0.003 ns at tt_025C_1v80 and 0.001 ns at ff_n40C_1v95.

Clocks and root delay
---------------------

``core_clk`` is 10.0 ns in the functional mode, ``ring_clk`` 40 ns, and both are 50 ns in scan shift. The port budgets are release 1.4's in nanoseconds: a ``vid_*`` input delay of 4.9 ns, which leaves 4.7 ns after the 0.4 ns uncertainty, and a ``disp_*`` output delay of 6.2 ns into 20 fF, which leaves 3.4 ns. The crossing bounds between the clocks are 9.7 ns. The mean ``core_clk`` arrival at the registers lies between 3.45 and 3.55 ns, as in release 1.4. The root delay cell beside the ``core_clk`` pin is a ``clkbuf_4`` (``core_clk_delay_018179``), set by the ECO stage and kept by the trim stage. The figures below are those of the project's clock tree check on sign-off's extraction at ss_100C_1v60 for the layout of commit b9a17fa.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean insertion
     - Earliest to latest
     - Skew
   * - ``core_clk``
     - 4,955
     - 3.532 ns
     - 3.407 to 3.671 ns
     - 0.264 ns
   * - ``ring_clk``
     - 134
     - 1.793 ns
     - 1.699 to 1.897 ns
     - 0.197 ns

The 20 SRAM clock pins of ``core_clk`` see 3.561 ns on average. At ff_n40C_1v95 sign-off reads a mean ``core_clk`` arrival of 1.307 ns and at tt_025C_1v80 1.955 ns; the chip top's tree allows for the latency of the timing view of each corner.

Scan
----

The nine chains have the ports and clocks of release 1.4 and are stitched by location after the global placement of this layout, so the order of the flip-flops along each chain follows the new placement. ``kidwelly_sde_scan_chains.csv`` gives each chain's flip-flops from ``scan_in`` (position 1) to ``scan_out``. ``scripts/check_scan_shift.py`` writes it from the delivered netlist only after every chain has shifted a random pattern through in simulation with the lengths below, which equal release 1.4's. The 454 spare flip-flops, whose clocks are tied, are in no chain.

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
     - 134

Power
-----

VDD and VSS come in on the met5 straps of release 1.4, 89 shapes of VDD and 90 of VSS. Sign-off's IR analysis of the layout of commit b9a17fa found 208.8 mW in all at tt_025C_1v80 for the workload run at 10.0 ns, with each SRAM taken at 9.9 mW (the specification's 8 mW scaled from 81 to 100 MHz), and the drops below. Sign-off gives the drop as a share of its power corner's 1.80 V supply, and the table also gives it as a share of the slow corner's 1.60 V. The rest of the 2.5% is the chip's budget for its own grid and the straps up to the bumps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 1.80 V (sign-off)
     - Share of 1.60 V
   * - VDD
     - 0.55 mV
     - 0.031%
     - 0.034%
   * - VSS
     - 7.17 mV
     - 0.398%
     - 0.448%

Spare cells
-----------

The layout carries 227 spare groups (3,178 cells, 8.3% of the standard-cell area) with the content of release 1.2 (Kidwelly-SDE integration notes, Spare cells), placed by the flow before routing, so that every logic cell has a spare of every kind within 150 um. In the final layout of commit b9a17fa the farthest logic cell stands 145.89 um from a spare of its kind (``sdfrtp``). ``kidwelly_sde_spares.csv`` lists every spare with its group, kind, cell and place, and the picture below shows each spare as a 20 um black square (``make DESIGN=kidwelly_sde_100mhz spare-map``). A metal-only ECO uses the spares as described for release 1.2. ``REVISION`` comes from the same eight kept tie cells (``u_register_ring.u_revision_tie.g_bit[i].u_cell``).

.. image:: spare_map_3_0.png
   :width: 100%
