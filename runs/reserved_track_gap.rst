Reserved-track gap at the SRAM pin edges
========================================

The reserved met4 tracks stop 1.0 um short of each macro's pin edges, and the routed block carries 208 met4 shapes (53.3 um) on reserved tracks in those gaps, where the router reaches the nine used met4 pins per macro that lie on reserved tracks (design review DR-1). The trial below asked whether an obstruction that runs up to the macro edge would make the router reach those pins from met3 inside the pin instead.

Both trials are the routing trial of one macro's pin edges (``make macro-edge-trial``) on commit af57f63, at four threads, once as committed and once with ``reserved_macro_gap`` set to 0.

.. list-table::
   :header-rows: 1

   * - Gap (um)
     - Pins on reserved tracks
     - Via from met3 inside the edge
     - met4 beyond the edge (um)
     - Router markers
   * - 1.0
     - 9
     - 4 (0.04 um inside)
     - 3.025 at the pins, 0.680 elsewhere
     - 0
   * - 0
     - 9
     - 4 (0.04 um inside)
     - 11.865 at the pins
     - 19 (8 spacing, 11 shorts)

With no gap the router still placed five of the nine vias outside the macro, now over the obstruction, and one of them 9.2 um away. The met3 obstruction of the macro starts 0.62 um inside its edge, which leaves no room for a via3 with its spacing inside the pin. The gap stays at 1.0 um, and the shapes in it remain a listed miss.
