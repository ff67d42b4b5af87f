Kidwelly-SDE speed grade integration notes
==========================================

The speed grade ``kidwelly_sde_100mhz`` (release 3.0) is release 1.4 of ``kidwelly_sde`` with ``core_clk`` at 100 MHz.

Placement at the chip top
-------------------------

.. outline begins

The outline of the layout of the sign-off run of commit 7108a83 is the L below, in the block's own coordinates with the lower left corner of the die at the origin. ``make outline`` writes this paragraph and the vertices with ``scripts/outline.py`` from the DIEAREA of that layout's final DEF, and ``make handoff`` stops when they differ from the DEF of the layout that it delivers. The bounding box is 3,930.24 x 2,464.32 um, the L covers 7,297,644 um2, and the notch at the top right is 1,731.44 x 1,379.04 um.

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
