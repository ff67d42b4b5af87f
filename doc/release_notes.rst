Release notes
=============

Release 1.0
-----------

Release 1.0 of ``kidwelly_sde`` is the routed, signed-off block with every SRAM turned by 90 degrees, so that no wire, via or pin of the block lies on a reserved met4 track. It contains:

* the RTL frozen at commit a419a25 with 64 disparity levels, its testbench and reference model;
* the constraints of both modes, ``func`` and ``shift``;
* the flow from RTL to GDS, with its ECO stage on the routed layout;
* the hand-off set that ``make handoff`` writes: the GDS, an abstract that obstructs only the L and leaves the reserved met4 tracks open, Liberty views and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the final netlist, the constraints of both modes and the pin order;
* the specification, interface, integration notes, verification notes, design review and manufacturability report.

Release 1.0 is commit 9147b48. ``make signoff`` from a clean clone with an empty build folder gave ``SIGNOFF PASS`` (29 checks passed, both modes, ss, tt and ff, DRC and LVS clean), and all nine of the project's own checks passed. ``signoff run signoff/kidwelly_sde.toml --release`` gave ``SIGNOFF PASS`` on the same build (run record Release 1.0). The main figures are a setup slack of +1.145 ns at ss_100C_1v60, a hold slack of +0.112 ns at ff_n40C_1v95, a ``core_clk`` insertion of 3.506 ns with 0.326 ns of skew, no block shape on a reserved track, 95.17% of the clock trunk on met3 and met4, and a static IR drop of 0.32% at most.

Changes since the first sign-off
--------------------------------

* Every SRAM is turned by 90 degrees, with its left edge 0.92 um to the right of a reserved track. The eight pointer macros stand in one row of four pairs with their read edges facing, and the notch is now 1,731.4 x 1,379.0 um in the same box (specification, Floorplan).
* A met5 strap lies over each horizontal met4 supply stripe of a turned SRAM, with via4 cuts between the reserved tracks.
* The ECO and final stages read OpenROAD's extraction of the routed layout, which reads the clock tree as sign-off does (run record Clock extraction against sign-off).
* The hand-off folder, the abstract and its check, the pin order file and the timing views' comparison with the block's own timing are new.

Open items
----------

Nothing is on the sign-off's pending list. The following weaknesses are known:

* The clock trunk keeps 95.17% on met3 and met4, 0.17 points over its target, because the router moved three trunk nets to met1 and met2 in the congested channel above pair 3 (run record Turned SRAMs).
* Every macro path is timed with the SRAM's typical-only view and a 10% derate, so macro timing is an estimate.
* Sign-off's IR run adds the 8 mW of the target to each SRAM's own Liberty power, so each SRAM draws about 12.5 mW in it.
* The abstract needs an OVERLAP layer in the chip's technology LEF to carry its L outline, and OpenROAD's own global router cannot use its one-track reserved openings (integration notes, Abstract).
* Mutants 29 and 99 survive, because no port can show them (verification notes).
* The block carries no metal fill, and sign-off's DRC did not check metal density.
