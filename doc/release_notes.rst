Release notes
=============

Release 2.0.1
-------------

Release 2.0.1 is the hand-off of release 2.0's layout of ``kidwelly_sde48`` with corrected timing views, and replaces release 2.0's hand-off at the chip top. Release 2.0's three Liberty views define the cell ``kidwelly_sde``, in libraries ``kidwelly_sde_CORNER``, so a chip netlist that instantiates ``kidwelly_sde48`` links a black box with them, with only a warning, and every path into and out of the block goes untimed. Release 2.0.1's views define ``cell ("kidwelly_sde48")`` in libraries ``kidwelly_sde48_ss_100C_1v60``, ``kidwelly_sde48_tt_025C_1v80`` and ``kidwelly_sde48_ff_n40C_1v95``. The layout, and with it the GDS, abstract, netlist, parasitics and ``REVISION`` 0x0020, is release 2.0's (final DEF SHA-256 ``2dffc579...``); no layout was changed (run record "Release 2.0.1").

* Hand-off. The view step and the model check take the block's top from the build. The model check fails a view that does not define exactly the top's cell or does not link in a wrapper of that top, and a bad case, a view of the other block's cell, runs among the own checks of every final layout (``model_check`` and ``model_check_cell_case``). The views of ``kidwelly_sde`` (releases 1.1 to 1.4 and 3.0) are unchanged.
* Sign-off. The layout rebuilt to its recorded DEF gave ``SIGNOFF PASS`` (31 passed, lock compared) at commit 2c57cd0, with release 2.0's figures, and its 15 own checks passed. Release 2.0.1 is commit 32a6faf (tag ``release-2.0.1``), where ``signoff run signoff/kidwelly_sde48.toml --release`` gave ``SIGNOFF PASS``. A clean clone of the run record's commit after it rebuilt all six layouts to their recorded checksums with ``make signoff``; each configuration gave ``SIGNOFF PASS`` and every own check passed, the model check and its bad case on the four final layouts among them. The views agree with the block's own timing within 0.003 ns (ss), 0.001 ns (tt) and 0.002 ns (ff).

Release 3.0
-----------

Release 3.0 is the speed grade ``kidwelly_sde_100mhz``: release 1.4 of ``kidwelly_sde`` with ``core_clk`` at 10.0 ns (100 MHz), a drop-in replacement for release 1.4 at the chip top for chips whose lines of 1,200 core cycles run faster than 67.5 kHz. Release 1.4 stays the 81 MHz part, and release 2.0 the release of ``kidwelly_sde48``. Its layout is that of commit b9a17fa (run records "Speed grade, trial placement", "Speed grade, closure" and "Release 3.0").

The layout of commit b9a17fa (final DEF SHA-256 ``77f70c73...``) gave ``SIGNOFF PASS`` in ``signoff run signoff/kidwelly_sde_100mhz.toml --record`` with the lock compared, and all 13 own checks of release 1.4 passed on it. ``signoff run signoff/kidwelly_sde_100mhz.toml --release`` in the working tree of commit 6c3e711 gave ``SIGNOFF PASS``. Release 3.0 is commit b854da5 (tag ``release-3.0``). A clean clone of it with an empty build folder rebuilt releases 1.1, 1.2, 1.3, 2.0 and 1.4 to their recorded checksums and the grade to the DEF above with ``make signoff``; each of the six configurations gave ``SIGNOFF PASS``, every own check of the six layouts passed, and ``signoff run signoff/kidwelly_sde_100mhz.toml --release`` in the clone gave ``SIGNOFF PASS`` (30 passed, the record compared). The clone's final DEF of the grade equals that of commit b9a17fa.

* Function. The RTL, testbench and model of release 1.4, with the testbench corrected at the 4:1 clock ratio before it was locked (design review DR-39 and DR-43): the model's window after a core reset opens at the earliest capture, and every run stretches the ring period to 40.037 ns. ``REVISION`` reads 0x0014.
* Constraints. ``core_clk`` at 10.0 ns in ``func``, crossing bounds of 9.7 ns, the port budgets of release 1.4 in nanoseconds, set by the grade's block setting alone.
* Synthesis and placement. Synthesis against 8.5 ns (3.3% more standard-cell area, 45.100% starting utilization), and the traceback region holds the fan-in cone of the traceback's ``level`` and ``pointer`` registers (DR-40, DR-41).
* Closure. Release 1.4's steps, unchanged: the loops, at -0.698 ns placed with ideal clocks, closed by repair after the clock tree; no useful skew was spent.
* Hand-off. Timing views at 10.0 ns with their model check, the SDC for the chip top, the spare list and map, the scan chain order (new: ``kidwelly_sde_scan_chains.csv``), the antenna data and the grade's own integration notes. The abstract equals release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 3.0
   * - ``core_clk`` period
     - 12.345 ns
     - 10.0 ns
   * - final DEF
     - ``eddd47d2...``
     - ``77f70c73...``
   * - setup slack, ss_100C_1v60, ``func``
     - +1.310 ns
     - +0.412 ns
   * - hold slack, ff_n40C_1v95
     - +0.108 ns
     - +0.100 ns
   * - cells after synthesis
     - 27,813
     - 29,733
   * - starting and final utilization
     - 44.974%, 46.286%
     - 45.100%, 46.573%
   * - ``core_clk`` insertion and skew on sign-off's SPEF
     - 3.519 ns, 0.314 ns
     - 3.532 ns, 0.264 ns
   * - spare groups, share, farthest logic cell
     - 243, 9.4%, 143.57 um
     - 227, 8.3%, 145.89 um
   * - power, tt_025C_1v80
     - 166.6 mW
     - 208.8 mW
   * - static IR drop, VDD and VSS, of 1.80 V
     - 0.025%, 0.322%
     - 0.031%, 0.398%

Release 1.4
-----------

Release 1.4 is a new layout of ``kidwelly_sde`` from the main line at 64 levels, a drop-in replacement for release 1.3 at the chip top. Release 1.3 stays buildable and signed off, and release 2.0 stays the release of ``kidwelly_sde48``. Release 1.4 is commit 2635673 (tag ``release-1.4``), whose layout is that of commit c5c0270 (run records "Release 1.4, closure of the respin" and "Release 1.4").

The layout of commit c5c0270 (final DEF SHA-256 ``eddd47d2...``) gave ``SIGNOFF PASS`` in ``signoff run signoff/kidwelly_sde_main.toml --record``, and all 13 own checks of release 1.3 passed on it. A clean clone of commit 2635673 rebuilt all five layouts with ``make signoff``, releases 1.1, 1.2, 1.3 and 2.0 to the checksums of their run records and release 1.4 to the DEF above. Each of the five configurations gave ``SIGNOFF PASS``, every own check of the five layouts passed, and ``signoff run signoff/kidwelly_sde_main.toml --release`` gave ``SIGNOFF PASS``. The layout of commit c5c0270 is that of commit 2635673, since nothing that the flow reads changed between them.

* Function. ``REVISION`` reads 0x0014, the only change against release 1.3. The fold proof's reference is release 1.3's patched copy with ``REVISION`` set to 0x14, and the proof must fail with a second bit altered (design review DR-35).
* Build identity. The respin's block setting ``kidwelly_sde_main`` names the top ``kidwelly_sde``, and the fold proof moved to ``build/fold``; the release 1.1 setting is unchanged (DR-34).
* Layout. Release 1.1's outline, pins, pin order, met5 straps and reserved tracks, the derivative's flow, and the traceback held in the middle channel of the pointer pairs during placement. The abstract equals release 1.3's, and the comparison fails a moved pin and a closed reserved opening (DR-38).
* Clock. ``core_clk`` insertion is judged within 3.45 to 3.55 ns, a window of the block setting, and a stage after the ECO stage trims the root delay on the extraction of the ECO's routing (DR-36).
* Spares. 243 groups cover every logic cell within 143.57 um, with the rows along long connections counted in the plan.
* CI. The 64-level flow through placement, ``--early`` and the placed checks run on the respin (DR-37).
* Sources. The main line (``rtl/``, ``tb/``, ``model/``) carries the function of release 1.3 for both blocks and, at 64 levels, ``REVISION`` 0x0014. Release 1.1's RTL, testbench, model and description stay frozen in ``release_1_1/``, from which the release 1.1 configuration and both ECOs' patched copies start, so that releases 1.1 to 1.3 keep rebuilding to their recorded checksums.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - final DEF
     - ``fd8173a5...``
     - ``eddd47d2...``
   * - setup slack, ss_100C_1v60
     - +1.053 ns
     - +1.310 ns
   * - hold slack, ff_n40C_1v95
     - +0.080 ns
     - +0.108 ns
   * - ``core_clk`` insertion and skew on sign-off's SPEF
     - 3.584 ns, 0.483 ns
     - 3.519 ns, 0.314 ns
   * - spare groups, share, farthest logic cell
     - 133, 5.1%, 149.98 um
     - 243, 9.4%, 143.57 um
   * - power, tt_025C_1v80
     - 168.0 mW
     - 166.6 mW
   * - IR drop VDD, VSS (share of 1.80 V)
     - 0.02%, 0.32%
     - 0.025%, 0.322%
   * - ``REVISION``
     - 0x0013
     - 0x0014

The die box of release 1.4 is 3,930.24 x 2,464.32 um with a notch of 1,731.44 x 1,379.04 um, as in release 1.1. In the ``--record`` run of commit c5c0270 the static IR drop is VDD 0.028% and VSS 0.362% of the slow corner's 1.60 V. Coverage is 100% of lines and 99.07% of branches. The bench fails with ``REVISION`` 0x0013, the fold proof ends NOT-EQUIVALENT with a second ``REVISION`` bit altered, and the abstract comparison fails a pin moved by one track and a reserved opening closed. The spares' share of 9.4% compares with 5.1% in release 1.1 and 10.3% in release 2.0.

Open: the insertion of 3.519 ns stands 0.031 ns below the window's upper edge, the side that later metal-only changes move it towards. The traceback region rests on this netlist's placement. The spares take 9.4% of the standard-cell area, nearly twice release 1.1's share, because they cover the rows around the placed cells and along long wires for the cells that later stages add. ``pointer_valid`` without its reset survives as a mutant and is shown unobservable at the ports. Every SRAM path is timed with the typical-only view plus a 10% derate.

Release 2.0
-----------

Release 2.0 is the first release of the 48-level derivative ``kidwelly_sde48``, at the outline of its RTL freeze. Release 1.3 stays the release of ``kidwelly_sde``, whose layouts of releases 1.1 to 1.3 still rebuild to their recorded checksums. Release 2.0 is commit a9cc52a (tag ``release-2.0``), whose derivative layout is that of commit 11f4e56 (run records "Derivative kidwelly_sde48, closure for release 2.0" and "Release 2.0").

.. image:: layout48.png
   :width: 400
   :alt: layout of kidwelly_sde48, release 2.0

The layout of commit 11f4e56 (final DEF SHA-256 ``2dffc579...``) gave ``SIGNOFF PASS`` in ``signoff run signoff/kidwelly_sde48.toml --record``, with the die area judged by the goal of its locked limits, and all 13 own checks of release 1.3 passed on it. Clean clones of commits 23277e5 and a9cc52a rebuilt all four layouts with ``make signoff``, releases 1.1, 1.2 and 1.3 to the checksums of their run records and release 2.0 to the DEF above. Each of the four configurations gave ``SIGNOFF PASS``, every own check of the four layouts passed, and ``signoff run signoff/kidwelly_sde48.toml --release`` gave ``SIGNOFF PASS`` in the clone of a9cc52a. The layout of commit 11f4e56 is that of commit a9cc52a, since nothing that the flow reads changed between them. The RTL of release 2.0 is frozen at commit 4ae019a, and the outline is that of the first freeze at commit 7bb7ef2 (specification, Derivative ``kidwelly_sde48``, RTL freeze).

* Traceback bound. Where the 6-bit level names more lanes than the row has, a level outside the row reads the backpointer match and a backpointer that steps past an edge lane keeps the level (design review DR-27). The 64-level synthesis is unchanged and proved equal to release 1.3's patched copy. The derivative's equivalence proof takes no unknown as a don't-care.
* Outline. The floorplan keeps the frozen core box and notch of the derivative, so the die stays 3,511.18 x 2,203.20 um (7,735,832 um2), which sign-off now judges against the locked goal.
* Spares. The plan covers the placed cells, the pins and the row bins within 110 um of them: 201 groups and 10.3% of the standard-cell area, against 227 groups and 11.6% with every row (design review DR-32).
* Testbench. The traceback's level is checked within the row in every run, a ``census_align`` of the bench's own must give exactly ``DISPARITY_LEVELS/2`` pad steps, and a directed case of lane detours at the ends of the penalty range kills the lane mutant that survived the first pass. Two faults of the derivative's configuration, the traceback started a lane group high and 32 pad steps, must fail the bench.
* Checks. The four-state check of the final netlist has a bad case of its own, with the driver of ``ring_out_valid`` cut. Concurrent makes write no shared temporary file (design review DR-31).
* Integration notes. The IR drop is given as a share of sign-off's 1.80 V and of the slow corner's 1.60 V.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (commit e07dbd2)
     - Release 2.0 (commit 11f4e56)
   * - cells after synthesis (sign-off)
     - 21,197
     - 21,451
   * - die area judged by sign-off
     - no goal
     - 7,735,832 um2
   * - starting utilization
     - 44.969%
     - 44.977%
   * - setup slack, ss_100C_1v60
     - +1.072 ns
     - +1.060 ns
   * - hold slack, ff_n40C_1v95
     - +0.124 ns
     - +0.128 ns
   * - ``core_clk`` insertion and skew on sign-off's SPEF
     - 3.497 ns, 0.365 ns
     - 3.511 ns, 0.304 ns
   * - power, tt_025C_1v80
     - 132.8 mW
     - 131.9 mW
   * - spare groups, share, farthest logic cell
     - 232, 11.5%, 144.5 um
     - 201, 10.3%, 144.1 um
   * - mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The die box of release 2.0 is 3,511.18 x 2,203.20 um with a notch of 1,702.92 x 1,117.92 um. In the ``--record`` run of commit 11f4e56 the static IR drop is VDD 0.028% and VSS 0.361% of 1.60 V. No met1/met2 piece of the clock trunk is over 10 um. Coverage is 100% of lines and 99.07% of branches, and the bench fails with ``REVISION`` 0x0013. The cell estimate of about 26,000 is the 35,000 of 64 levels scaled to 48 levels. Placement missed setup by 0.171 ns with ideal clocks, which repair after the clock tree recovered.

Open: the spares still take 10.3% of the standard-cell area, twice the share of release 1.2, because they cover the rows around the cells for the cells that later stages add, and the 110 um bound of that cover rests on one layout. Two mutants survive at 48 levels, ``pointer_valid`` without its reset and mutant 7 in the traceback's bound, and both are unobservable at the ports. Mutant 7's arm that keeps the level is taken only on a pointer word that the row never writes (verification notes, Both blocks). The pad-step check runs on a ``census_align`` of the testbench's own, since the block's instance cannot be observed from the ports. Every SRAM path is timed with the typical-only view plus a 10% derate.

Main line and derivative (no release)
-------------------------------------

No released layout changes. The main line's RTL, testbench and model carry the changes of releases 1.2 and 1.3, and the define ``KIDWELLY_SDE48`` makes the 48-level derivative ``kidwelly_sde48`` from them. Its first full pass is signed off with ``SIGNOFF PASS`` (run record "Derivative kidwelly_sde48, first full pass"), and its first release will be release 2.0.

* Release 1.1's RTL, testbench, model and description stand as a frozen tree, from which the layout of release 1.1 and the patched copies of both ECOs are built. Releases 1.1, 1.2 and 1.3 rebuild to the checksums of their run records, and make checks all three.
* The main line's synthesis at 64 levels equals that of release 1.3's patched copy, and the equivalence checker proves the two equal.
* ``REVISION`` reads 0x0020 in the derivative (major 2) and 0x0013 in ``kidwelly_sde`` (major 1).
* The derivative has its own outline, integration notes, hand-off folder, sign-off configuration with locked limits, and spares placed by the flow before routing. Its flow drops the lane and argmin placement regions after placement, which release 1.1's flow does not.
* The own checks add the four-state simulation of the final netlist.

Release 1.3
-----------

Release 1.3 is the layout of release 1.2 with the metal-only ECO eco2, which adds ``STATUS`` bit 6 ``unknown_address`` and raises ``REVISION`` to 0x0013 with nine spare cells and new wires and vias. No cell is added, moved, removed or resized, and the base layers of release 1.2 are unchanged (specification, Release 1.3). Release 1.3 is commit d3cd9ad (tag ``release-1.3``). Builds from clean clones with empty build folders rebuilt releases 1.1 and 1.2, checked each against its recorded checksum, ran the ECO, and signed off the three configurations: ``SIGNOFF PASS`` for each, and every own check of the three layouts passed. ``signoff run signoff/kidwelly_sde_eco2.toml --release`` gave ``SIGNOFF PASS`` (run record Release 1.3, which also gives the first run's memory fault and its fix in ``make signoff``).

.. image:: layout.png
   :width: 400
   :alt: layout of kidwelly_sde, release 1.3

* Unknown-address bit. A request to this node for an address above 0x05, read or write, sets ``STATUS`` bit 6. A ``STATUS`` write with bit 6 set and a ring reset clear it, and a core reset leaves it (interface, Registers). The bit's register is on an ungated ring clock leaf, so that reads set it too (design review DR-21), and it is the 134th flip-flop of the ring chain.
* Revision. ``REVISION`` reads 0x0013. Bit 0 moved from the ``LO`` to the ``HI`` output of its own tie cell.
* Metal-only ECO. The plan finds the ring's decode nets by their function and takes the spares nearest the ring that keep every kind's 150 um reach. Only the 27 nets whose connections change are routed, in a copy of the layout in which every other net is held as fixed shapes, and they are spliced back, so no other wire moves (run record ECO eco2). Timing through every used spare met without a spare buffer. The change needs new masks of mcon, met1, via, met2, via2, met3, via3 and met4. Drawn li1 shapes changed too (32 removed, 41 added, the landing pads of the contacts on cell pins), but the li1 mask is unchanged, since each lies inside a pin's li1.
* Base check. The run record of release 1.2 states its checksum in the base check's form (design review DR-22), and make stops before any edit of eco2 unless the rebuilt release 1.2 DEF has it.
* Testbench. The patched bench checks bit 6 in the ``ring``, ``resets`` and ``random`` runs and ``REVISION`` against 0x0013, and its push check now sees a push started by a read. Two faults of the ECO's configuration must fail it: the revision constant of release 1.2 and the bit's register on the register gate.
* Checks. The spare check reads the ECO's list of used spares, judges the unused ones as before and the used ones as connected, and gives the reach of the unused spares of each kind. The hand-off's spare list marks each used spare with what it became, and the hand-off gains the mask list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, ss_100C_1v60
     - +1.053 ns
     - +1.053 ns
   * - hold slack, ff_n40C_1v95
     - +0.080 ns
     - +0.080 ns
   * - ``core_clk`` insertion and skew on sign-off's SPEF
     - 3.583 ns, 0.488 ns
     - 3.584 ns, 0.483 ns
   * - power
     - 168.01 mW
     - 168.02 mW
   * - spares used and left
     - 0, 1,862
     - 9, 1,853
   * - largest distance to the nearest unused spare of a kind
     - 149.98 um (scan flip-flop without reset)
     - 149.98 um (scan flip-flop without reset), with nor2 at 149.68 um
   * - frozen check: cells added, removed, moved, resized
     - 1,887, 0, 0, 0
     - 0, 0, 0, 0
   * - frozen check: nets rerouted
     - 851
     - 27 (the 27 nets whose connections changed)
   * - mask layers changed
     - front end and interconnect (cells added)
     - 8: mcon, met1, via, met2, via2, met3, via3, met4
   * - ring chain length
     - 133
     - 134
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - own checks passed
     - 10 of 10 on release 1.1 and 11 of 11 on release 1.2
     - 10 of 10, 11 of 11 and 11 of 11 on release 1.3

The figures of release 1.3 against its targets come from the clean-clone run of commit e917ad2, whose layouts are those of commit d3cd9ad (run record Release 1.3, which gives each run).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Throughput
     - 1 cycle per column
     - 1.000
     - testbench workload
   * - Output latency
     - at most 48 cycles
     - 46
     - testbench workload
   * - Setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty
     - no negative slack
     - +1.053 ns
     - sign-off, func
   * - Hold, ff_n40C_1v95
     - no negative slack
     - +0.080 ns
     - sign-off
   * - Starting utilization
     - 45%
     - 44.984% (final 46.161% with the spares)
     - own check, floorplan
   * - Die area
     - 9,640,000 to 9,730,000 um2
     - 9,685,369 um2
     - sign-off
   * - Cells after synthesis
     - about 35,000 (64 levels)
     - 27,992 (release 1.1; the RTL of release 1.3 resynthesized for the proof gives 27,398)
     - sign-off size
   * - core_clk insertion delay, ss
     - 3.5 ns within 0.1 ns
     - 3.584 ns
     - own check on sign-off's SPEF
   * - core_clk skew, ss
     - at most 0.6 ns
     - 0.483 ns
     - own check on sign-off's SPEF
   * - Clock nets above the leaf level: met1/met2 pieces over 10 um
     - none
     - 0 (longest 2.5 um)
     - own check
   * - Clock trunk on met3 and met4
     - at least 95%
     - 99.49%
     - own check
   * - SRAM input slew, ss, all 590 inputs
     - at most 0.3 ns
     - 0.133 ns
     - own check on sign-off's SPEF and reports
   * - Block wires on reserved met4 tracks
     - none
     - 0
     - own check
   * - Cells missing their padding
     - none
     - 0
     - own check
   * - Router violations, DRC, LVS
     - none
     - 0, clean, clean
     - sign-off
   * - Static IR drop per rail, SRAMs at 8 mW
     - at most 2.5%
     - 0.02% VDD, 0.32% VSS
     - sign-off ir
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 20 of 20
     - sign-off mutants, patched copy
   * - ``REVISION`` answer
     - 0x0013
     - 0x0013, and the bench fails with the constant of release 1.2
     - testbench, sign-off faults
   * - ``STATUS`` bit 6 on an unknown address, read or write
     - set
     - set, and the bench fails with the bit's register on the register gate
     - testbench, sign-off faults
   * - Unused spare of every kind within 150 um of every logic cell
     - at most 150 um
     - 149.98 um (scan flip-flop), 1,853 of 1,862 spares unused, 133 groups
     - own check
   * - Cells added, moved, removed, resized against release 1.2
     - 0
     - 0, 0, 0, 0 (27 nets rerouted, the 27 whose connections changed)
     - sign-off frozen
   * - Mask layers changed against release 1.2
     - metal and vias
     - mcon, met1, via, met2, via2, met3, via3, met4
     - hand-off mask list
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, three configurations
     - ``signoff run`` of ``signoff/kidwelly_sde_eco2.toml``, ``_eco1.toml`` and ``signoff/kidwelly_sde.toml``

Open items of release 1.3:

* The ``core_clk`` insertion of 3.584 ns lies 0.016 ns inside its limit, because the routed layout's own ECO chooses the root delay before its edits are routed (specification, Clock tree), and the ECO eco1's rerouting added 3 ps.
* The ``core_clk`` mean insertion moved by 1 ps (3.583 to 3.584 ns) and the earliest register by 5 ps, through the coupling of the new wires to the tree's branch beside the ring. No clock wire moved. Two keep-out routings did not remove it (run record ECO eco2).
* Mutant 29 (``pointer_valid`` without reset) still survives. Its difference lasts one clock edge inside a core reset and reaches no port, shown by 242 resets of a copy with the mutant (verification notes, Testbench).
* The spares' reach is nearly used up: after eco2 the nor2 spares reach 149.68 um, and most single spares of some kinds could not be used without leaving a logic cell beyond 150 um.
* The push check rests on the handshake's timing, with a margin of one ring cycle on each side.
* The other open items of release 1.2 stand.

Release 1.2
-----------

Release 1.2 is the layout of release 1.1 with the ECO eco1, which adds the revision register and 133 spare groups and moves, resizes or removes no cell of release 1.1 (specification, Release 1.2). Release 1.2 is commit 4819bc5 (tag ``release-1.2``). ``make signoff`` from a clean clone with an empty build folder rebuilt release 1.1, checked it against its recorded checksum, ran the ECO, and signed off both configurations: ``SIGNOFF PASS`` for release 1.1 and for the ECO, and every own check of both layouts passed. ``signoff run signoff/kidwelly_sde_eco1.toml --release`` gave ``SIGNOFF PASS`` on the same build (run record Release 1.2).

* Revision register. ``REVISION`` at address 0x05 reads 0x0012 (interface, Registers). Each bit comes from its own tie cell, so a later release changes it in metal. The bench checks the answer against the interface's figure, and fails with the constant at 0x21.
* Spare groups. 133 groups of 14 cells (inverter, buffer, NAND2, NOR2, AND2, OR2, XOR2, MUX2, AOI21, OAI21, scan flip-flops with and without reset, clock gate and tie), every input tied low, every output open, placed in the gaps of the rows so that every logic cell has a spare of every kind within 150 um. The hand-off lists every spare with its kind and place (integration notes, Spare cells).
* ECO method. Make rebuilds release 1.1 and stops unless its final DEF has the recorded SHA-256, then edits, routes and repairs the layout incrementally (run record ECO eco1). The ECO has its own sign-off configuration, ``signoff/kidwelly_sde_eco1.toml``, with the locked limits, a ``[frozen]`` table against the rebuilt layout and the goals of no cell moved or removed.
* Checks. The spare check and the base check are new, and the scan check leaves out spare flip-flops whose clock is tied.
* Flow comments. The power grid script states where the met4 straps stand (centred 1.5 um right of a reserved track), and the congestion map's router-only option moved into the tool hooks. Release 1.1's layout is unchanged by both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - placed cells (taps and fill left out)
     - 37,665
     - 39,552
   * - standard-cell area, taps included
     - 373,613 um2
     - 392,740 um2
   * - final utilization (starting 44.984%)
     - 45.894%
     - 46.161%
   * - setup slack, ss_100C_1v60
     - +1.055 ns
     - +1.053 ns
   * - hold slack, ff_n40C_1v95
     - +0.081 ns
     - +0.080 ns
   * - ``core_clk`` insertion and skew on sign-off's SPEF
     - 3.580 ns, 0.486 ns
     - 3.583 ns, 0.488 ns
   * - power
     - 167.98 mW
     - 168.01 mW
   * - spare groups, cells and area
     - none
     - 133, 1,862, 18,971 um2 (5.1%)
   * - largest distance to the nearest spare of a kind
     - none
     - 149.98 um (scan flip-flop without reset)
   * - frozen check: cells added, moved, removed, resized
     -
     - 1,887, 0, 0, 0
   * - frozen check: nets rerouted
     -
     - 851
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - own checks passed
     - 10 of 10
     - 10 of 10 on release 1.1 and 11 of 11 on release 1.2

The 1,887 added cells are the 1,862 spares, the 24 cells of the revision register and one buffer that repair added on the decode's ``nor3_1`` output. The frozen check counts 851 nets as rerouted. Of the nets of release 1.1, 31 gained a pin and were routed again, and the others were moved aside by the detailed router around the new cells' pins, 32 clock nets among them, which moved the ``core_clk`` insertion by 3 ps.

Open items of release 1.2:

* The spare groups take 5.1% of the standard-cell area, above the estimate of 3 to 4%, because the buffers beside the SRAM inputs and the ports need groups of their own along every macro edge and the die's edges (run record ECO eco1).
* The ``core_clk`` insertion of 3.583 ns lies 0.017 ns inside its limit.
* The frozen check lists the spare flip-flops and clock gates as added clock-tree cells although their clocks are tied low. They stand under ``except`` with that reason.
* The other open items of release 1.1 stand.

Release 1.1
-----------

Release 1.1 keeps the RTL frozen at commit a419a25 and fixes two defects of the release 1.0 layout, with the hand-off outline of the integration notes and the record of the worst paths. Release 1.1 is commit a4c884a (tag ``release-1.1``). ``make signoff`` from a clean clone with an empty build folder gave ``SIGNOFF PASS`` (29 checks passed, both modes, ss, tt and ff, DRC and LVS clean), and all ten of the project's own checks passed. ``signoff run signoff/kidwelly_sde.toml --release`` gave ``SIGNOFF PASS`` on the same build (run record Release 1.1). The layout is byte for byte that of the sign-off run of commit 7e73d31, whose figures are below.

The frozen RTL has 64 disparity levels, the most the specification allows, and synthesis gives 27,992 cells against the estimate of about 35,000. The specification (RTL freeze) states the outline that 45% starting utilization gives for it.

* Clock layers. The rule now reads as the requirement gives it: every clock net above the leaf level routes on met3 and met4, and met1 and met2 serve only for pin access, with no connected piece over 10 um. Each trunk net gets the met3 to met4 range of its own in global and detailed routing and in the ECO, since detailed routing had kept no layer range for the trunk (run record Clock layers and SRAM input slew). The clock-layer check fails any longer piece by net.
* SRAM input slew. Every SRAM data and control input is driven by a buffer beside its pin, and every SRAM input is bound at 0.3 ns at ss_100C_1v60 in the flow's copy of the macro's view (specification, Memories). Repair keeps wires under 1,000 um, and the ECO repairs slews to 95% of their limits, because sign-off's timer reads the far end of a long wire slower than the flow's. The SRAM input slew check times every SRAM input on sign-off's parasitics.
* Hand-off outline. ``make outline`` writes the vertex table of the integration notes (Placement at the chip top) from the final DEF, and ``make handoff`` fails when the table and the DEF differ. The table of release 1.0 gave the upright layout's notch corner.
* Worst paths. The excerpts of sign-off's timing reports and a note on each worst path are kept in the run records (Worst paths).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - clock trunk wire on met1 and met2
     - 3,031 um in 1,014 pieces
     - 324 um in 1,063 pieces
   * - longest met1/met2 piece of a trunk net
     - 456.7 um (``clknet_leaf_3_core_clk``)
     - 2.5 um
   * - met1/met2 pieces over 10 um
     - 39 in 36 nets
     - 0
   * - clock trunk on met3 and met4
     - 95.17%
     - 99.48%
   * - SRAM inputs over 0.3 ns at ss, of 590
     - 285
     - 0
   * - worst SRAM input slew at ss
     - 0.995 ns (``addr0[5]`` of ``u_bank_a_3``)
     - 0.133 ns (``din0[31]`` of ``u_census_right``)
   * - setup slack, ss_100C_1v60
     - +1.145 ns
     - +1.055 ns
   * - hold slack, ff_n40C_1v95
     - +0.112 ns
     - +0.081 ns
   * - ``core_clk`` insertion and skew on sign-off's SPEF
     - 3.506 ns, 0.326 ns
     - 3.580 ns, 0.486 ns
   * - power
     - 168.2 mW
     - 168.0 mW
   * - own checks passed
     - 9 of 9
     - 10 of 10

Open items of release 1.1:

* The ``core_clk`` insertion of 3.580 ns lies 0.020 ns inside its limit. The ECO chooses the root delay before its own edits are routed, and routing them added 0.07 ns.
* Sign-off's max-slew report lists only the SRAM address pins, which exceed the view's 0.04 ns. The 0.3 ns bound is judged by the project's own check, and an SDC cannot carry it.
* The other weaknesses of release 1.0 stand, except the clock trunk's margin.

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
