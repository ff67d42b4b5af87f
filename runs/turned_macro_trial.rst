Routing trial of a turned SRAM
==============================

Upright, each SRAM has nine used met4 pins on reserved tracks at every site offset, and two earlier trials (the macro's x offset, and the reserved-track obstruction run up to the macro edge) left block met4 on those tracks (Reserved-track gap at the SRAM pin edges). Turned by 90 degrees, the macro's 75 used met4 pins stand on its two vertical edges, parallel to the reserved tracks. With the left edge 0.92 um right of a reserved track (x = 1.38 + 4.6 k um), the nearest reserved tracks stand 0.92 um outside and 3.68 um inside the left edge, and 1.14 um outside and 3.46 um inside the right edge, clear of the 1.06 um deep pins and of a via3 just outside the edge (design review DR-13).

The trial (``make macro-edge-trial``) places one macro, with every input driven from a register and every read bit captured in one, in a die of 641.24 x 892.16 um with the block's reserved tracks, supply grid and met5 straps over the macro's four met4 supply stripes. The obstruction runs the whole height of the die outside the footprint, with no gap at the macro edges. It was run in both orientations that a pointer pair uses, R270 (write data on the left edge, read data on the right) and its mirror MYR90, on the commit that introduced the turned floorplan, at four threads. The result is judged by the reserved-track check and by a macro-pin check that every used pin carries a routed shape of its net.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Macro at (um)
     - Block shapes on reserved tracks
     - Router markers
     - Used pins reached
     - via4 cuts on the stripes
   * - R270
     - 97.980, 123.230
     - 0
     - 0
     - 91 of 91
     - 718
   * - MYR90
     - 97.980, 123.230
     - 0
     - 0
     - 91 of 91
     - 718

The first run of the trial gave two router markers, both via4 cut spacing on VDD in the channels beside the macro: the macro strap's via onto a core met4 strap stood 1.02 um from the core grid's own via4 where the macro strap overlaps a core met5 strap of the same net. Such vias are now left out, since the overlap already joins the two straps. The macro-pin check was seen to fail on the trial layout with the routing of the ``csb0`` net removed.

The trial passed, so the floorplan was redrawn with every SRAM turned.
