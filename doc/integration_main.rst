Kidwelly-SDE release 1.4 integration notes
==========================================

Release 1.4 of ``kidwelly_sde`` is a new layout of the main line at 64 levels that replaces release 1.3 at the chip top with no change there. The cell name, the outline, every pin's name, layer, rectangle and place, the pin order, the met5 straps, the reserved met4 tracks, the clocks, the modes and the port budgets are those of release 1.3, and the sections Outline and pins, Placement at the chip top, Clocks, Resets, Modes, Port budgets and loads, Memory views, Routing layers and reserved tracks and Abstract of the Kidwelly-SDE integration notes hold as written there. ``REVISION`` reads 0x0014, and ``STATUS`` bit 6 behaves as in release 1.3. This document gives what differs. ``make DESIGN=kidwelly_sde_main handoff`` writes the hand-off folder ``build/kidwelly_sde_main/handoff``.

Placement at the chip top
-------------------------

.. outline begins

The outline of the layout of the sign-off run of commit c5c0270 is the L below, in the block's own coordinates with the lower left corner of the die at the origin. ``make outline`` writes this paragraph and the vertices with ``scripts/outline.py`` from the DIEAREA of that layout's final DEF, and ``make handoff`` stops when they differ from the DEF of the layout that it delivers. The bounding box is 3,930.24 x 2,464.32 um, the L covers 7,297,644 um2, and the notch at the top right is 1,731.44 x 1,379.04 um.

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

The placement grid and the orientation of release 1.3 apply: unrotated (N), the origin on a multiple of 4.6 um in x and of 2.72 um in y, not mirrored.

Views that differ
-----------------

The abstract equals that of release 1.3, and so does each pin's layer and rectangle. The views below are those of a new layout and must be taken from this release's hand-off folder.

.. list-table::
   :header-rows: 1

   * - View
     - Difference from release 1.3
   * - timing views (``kidwelly_sde_<corner>.lib``)
     - new arcs and figures from the new layout, the same pins
   * - netlist and parasitics (``kidwelly_sde.v``, ``kidwelly_sde_<corner>.spef``)
     - a new netlist of the same ports, with new instance and net names below the top
   * - spare list and map (``kidwelly_sde_spares.csv``)
     - new groups, names and places (Spare cells)
   * - scan chain order and lengths
     - the same nine chains and ports, restitched by location, so the order of the flip-flops differs (Scan)
   * - pin antenna data (``ANTENNA*`` lines of the abstract)
     - new figures from the new routing
   * - GDS
     - every layer

Clocks and root delay
---------------------

The clocks, their periods and the port budgets are those of release 1.3. The mean ``core_clk`` arrival at the registers lies between 3.45 and 3.55 ns, inside release 1.3's 3.5 ns within 0.1 ns, so that half of that window stays for later metal-only changes (specification, Release 1.4, Clock window). The root delay cell beside the ``core_clk`` pin is a ``clkbuf_4`` (``core_clk_delay_014092``), chosen after the ECO stage's routing. The figures below are those of the project's clock tree check on sign-off's extraction at ss_100C_1v60 for the layout of commit c5c0270.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean insertion
     - Earliest to latest
     - Skew
   * - ``core_clk``
     - 4,955
     - 3.519 ns
     - 3.395 to 3.709 ns
     - 0.314 ns
   * - ``ring_clk``
     - 134
     - 1.677 ns
     - 1.626 to 1.693 ns
     - 0.067 ns

The 20 SRAM clock pins of ``core_clk`` see 3.565 ns on average.

Scan
----

The nine chains have the ports and clocks of release 1.3 and are stitched by location after the global placement of this layout, so the order of the flip-flops along each chain follows the new placement. The chip's test program must take the chain order from the final netlist of this release. In the final netlist of the layout of commit c5c0270 the project's scan check found the lengths below, which equal release 1.3's, and shifted a pattern through every chain. The 486 spare flip-flops, whose clocks are tied, are in no chain.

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

VDD and VSS come in on the met5 straps of release 1.3, 89 shapes of VDD and 90 of VSS. Sign-off's IR analysis of the layout of commit c5c0270 found 166.6 mW in all at tt_025C_1v80, with 8 mW added to each SRAM's own Liberty power, and the drops below. Sign-off gives the drop as a share of its power corner's 1.80 V supply, and the table also gives it as a share of the slow corner's 1.60 V. The rest of the 2.5% is the chip's budget for its own grid and the straps up to the bumps.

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
     - 5.80 mV
     - 0.322%
     - 0.362%

Spare cells
-----------

The layout carries 243 spare groups (3,402 cells, 9.4% of the standard-cell area) with the content of release 1.2 (Kidwelly-SDE integration notes, Spare cells), placed by the flow before routing, so that every logic cell has a spare of every kind within 150 um. In the final layout of commit c5c0270 the farthest logic cell stands 143.57 um from a spare of its kind (``o21ai``). ``kidwelly_sde_spares.csv`` in the hand-off folder lists every spare with its group, kind, cell and place, and the picture below shows each spare as a 20 um black square (``make DESIGN=kidwelly_sde_main spare-map``). A metal-only ECO uses the spares as described for release 1.2. ``REVISION`` comes from the same eight kept tie cells (``u_register_ring.u_revision_tie.g_bit[i].u_cell``).

.. image:: spare_map_1_4.png
   :width: 100%

Abstract
--------

The abstract follows the rules of release 1.3 and equals it: ``make DESIGN=kidwelly_sde_main handoff`` compares the macro's statements, every pin's shapes, the 179 supply shapes on met5 and the obstructions of every layer with their reserved-track openings as geometry, leaving out only the antenna lines, and stops if any differ. It then requires the same comparison to fail on a copy with the pin ``ring_clk`` moved by one track and on a copy with the reserved opening at x = 0.46 um closed over 10 um.

Hand-off files
--------------

The hand-off folder holds the files of release 1.3 (Kidwelly-SDE integration notes, Hand-off files) under the same names: ``kidwelly_sde.gds``, ``.lef``, ``.v``, ``_pins.csv``, a Liberty view and a SPEF for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, ``_func.sdc``, ``_shift.sdc`` and ``_spares.csv``. ``make DESIGN=kidwelly_sde_main handoff`` runs the abstract check, the comparison with release 1.3's abstract and the outline check before the folder counts as written.
