Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding below came with a failing case, and the plan was corrected for it. A second review of the plan and requirements, made by reading only, gave the cases DR-8 to DR-10. A review of the revised floorplan with turned macros gave DR-13 to DR-15, a review of the plan of release 1.2 (the ECO eco1) gave DR-16 to DR-20, a review of the plan of release 1.3 (the metal-only ECO eco2) gave DR-21 and DR-22, a review of the plan of the derivative ``kidwelly_sde48`` gave DR-23 to DR-26, a review of the derivative's first pass by reading gave DR-27 to DR-33, a review of the release 1.4 plan by reading gave DR-34 to DR-38, and a review of the speed grade plan by reading, and a bench run at 10.0 ns, gave DR-39 to DR-43. The last column names the test or run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The upright SRAM's met4 pins (0.38 um wide, 0.68 to 13.6 um apart within a bus, DR-15) meet the 4.6 um grid of reserved met4 tracks at every x offset. At the best offset 7 of the 75 used pins of a macro touch a reserved track, and a met4 stub outside the macro would be a block wire on a reserved track.
     - high
     - The reserved-track obstruction stands only outside the macro footprints. An x offset and an obstruction run up to the macro edge both left met4 on reserved tracks, so every macro is turned by 90 degrees (DR-13).
     - routing trial of a turned macro, floorplan check of the offsets and the touching pins, reserved-track report on every routed run
   * - DR-2
     - The macro obstructs met1 to met4 over its whole area, so over the ten footprints (40% of the core) the reserved tracks are never free for chip nets.
     - high
     - No layout fix exists with this macro. The block's own wires keep off every reserved track, the macro columns line up so that the free reserved tracks run straight through the gaps, and the report and hand-off notes give the free reserved-track length with and without the footprints.
     - reserved-track report on every routed run, both figures
   * - DR-3
     - Three sums followed by a compare by the sign of their difference put two 14-bit carry chains in series in the lane loop, over 20 ns at the slow corner against about 10.4 ns available.
     - medium
     - The compare signs come from the cost differences by carry-save subtraction, beside the sums, so one carry chain stands before the select. One lane is synthesized and timed at ss_100C_1v60 before the floorplan.
     - one-lane timing run, placed timing of the block within 5% of the period
   * - DR-4
     - Most of the macro's read address (``addr1[8:2]``, ``csb1``) sits near the port-0 edge, so after mirroring it lies at the write edge, under the row for bank A.
     - low
     - The read address is registered once per macro column and routed up the gap to its right.
     - floorplan check of macro orientation and pin sides, congestion map at the row edge
   * - DR-5
     - Settings taken by a handshake at each frame start fail in four ways: a ring held in reset over a frame start completes the transfer mid-frame with defaults, a length change to or from a value below about 14 mis-frames the first line, an asynchronous reset during capture mixes old and default bits, and a short core reset can meet a stale acknowledge.
     - high
     - The ring pushes its registers into a pending copy in the core after every write and after each reset. The core copies pending to active at the frame start in the same cycle. Transfer registers have no reset and change only while no transfer is pending. After its own reset each side waits to see the other's handshake low. Lengths outside 1 to 960 are refused.
     - testbench runs with the ring reset held across a frame start, a core reset in mid-traffic with a frame start right after release, length changes between 960 and 8, and a ring reset during a transfer
   * - DR-6
     - Reversing the pointer-store mapping at every line start lets a short line corrupt the complete line before it, whose traceback has not yet read the addresses that the third line writes.
     - medium
     - The mapping reverses only when a line is handed to the traceback. A dropped line does not reverse it. Of two tracebacks that would overlap, the later line is dropped.
     - testbench run with a full line, a short line and a full line, every disparity of the first line checked
   * - DR-7
     - The census window of input row y is centred on row y-1, so the first and last rows of a frame, the place of ``disp_frame_start`` and the reference of the latency were undefined.
     - medium
     - One output line per input row y, window rows y-2 to y, rows above the frame repeat the first row, latency counted from the last pixel pair of the input line, the one-row offset stated for the renderer.
     - testbench frame-edge run against the model, the workload's ``output_latency``
   * - DR-8
     - The settings handshake deadlocks when the ring leaves reset while the core is still in reset. The ring raises its request, the core after release waits to see the request low, and the ring holds it high until it is acknowledged. A core reset between request and acknowledge does the same.
     - high
     - The core drives a ready signal, low in reset and until it has seen the request low for 12 core cycles. While ready is low the ring holds its request low and marks a new push.
     - testbench runs with the ring released before the core and with a core reset between request and acknowledge, each followed by a write that must take effect
   * - DR-9
     - A dropped line gives no output, and the output carried no row, so the renderer applied every later line of the frame one row too high. With row 0 dropped, ``disp_frame_start`` never appeared.
     - high
     - An output ``disp_row[10:0]`` carries the input row, dropped lines counted, and ``disp_frame_start`` marks the first output line of each frame. This adds a port to the plan's port table.
     - testbench runs with a dropped line in mid-frame and a dropped row 0
   * - DR-10
     - A frame start after an ordinary line gap, while the previous line's traceback runs, changed the single active offset and length under it. A shorter new length also moved the reversed mapping onto addresses not yet read.
     - medium
     - Each line keeps its own copy of the offset and length to the end of its traceback, and the reversed address is always 959 minus the column, whatever the line length.
     - testbench run with a frame start in the gap after a full line, with offset and length changes pending
   * - DR-11
     - One clock gate per group of eight lanes, opened by the row's step, cannot clock the recursion of a line's last column, which falls one cycle after the last pad step.
     - low
     - Each group has a second gate, opened by the step one cycle later, for its cost and pointer registers. The plan's count of one gate per group becomes two.
     - every testbench run that checks a line's last column
   * - DR-12
     - Line parity alone cannot tell the current line from the line two back. After three consecutive short lines the upper half of the row still held census of an older line with the current parity, and the next complete line had 7,977 wrong cost or pointer entries in a row-level simulation.
     - medium
     - Lanes of the upper half carry a current flag with the right census, cleared as a line's first column passes.
     - row-level simulation of consecutive short lines, testbench run with short lines followed by a full line
   * - DR-13
     - A turned macro's left edge 4.14 or 2.76 um right of a reserved track puts a reserved track 0.46 um inside the left edge or 0.70 um inside the right edge, through the 1.06 um deep pins, as the only met4 track that crosses them. The router's pin access then draws met4 on the reserved track.
     - medium
     - A reserved track stands at least 0.8 um outside and 1.21 um inside each vertical edge. Only the offset of 0.92 um meets both, so every turned macro's left edge stands at x = 1.38 + 4.6 k um.
     - routing trial of a turned macro at that offset with the obstruction at full height, floorplan check of every macro's x offset (seen to fail on a macro one site off), reserved-track report on every routed run
   * - DR-14
     - A turned macro's four horizontal met4 supply stripes each cross about 90 reserved tracks. Via4 cuts at the default pitch would put about 330 met4 enclosures per macro on reserved tracks, block shapes inside the footprint.
     - low
     - The via4 cuts stand between the reserved tracks, two to a pitch, with their enclosures clear of them.
     - reserved-track report with the footprints counted as well as without, floorplan check of supply vias on reserved tracks, sign-off's IR-drop run
   * - DR-15
     - The plan gave the upright pins as 5.4 to 6.8 um apart. They are 0.68 to 13.6 um apart within a bus, and the count on reserved tracks depends on the offset rule (7 at the best site offset, 9 at the first floorplan's offsets).
     - low
     - Figures corrected in the specification's reserved-track section. The reason to turn the macros stands.
     - the specification's reserved-track section, checked against the macro's LEF by the SRAM pin-grid script
   * - DR-16
     - The spare scan flip-flops have scan pins but lie on no chain, so the scan-shift check of the final netlist fails with "scan flops on no chain", and release 1.2 cannot pass its own checks.
     - high
     - Spare registers are the one exception to full scan. The chain check leaves out scan flip-flops whose clock is tied and whose name starts with ``spare_``, and prints how many it left out. A flop that meets only one of the two conditions still counts.
     - scan-shift check on the ECO's final netlist, and its cases: a functional flop off its chain and a clocked ``spare_`` flop off its chain (must fail), tied spares beside good chains (must pass)
   * - DR-17
     - A later metal-only ECO that uses a spare register or clock gate adds a sink or a gate to the clock tree, which a kept ``clock_tree`` forbids, so about half of each group's area could never be used.
     - medium
     - The later ECO keeps ``clock_tree`` with the used spares under ``except`` and a reason, the project's clock-tree check judges insertion and skew, and a used spare register is stitched into its domain's chain by metal (integration notes, Spare cells).
     - spare check of each group's content; the later ECO's own sign-off run
   * - DR-18
     - Every logic cell within 150 um of a group needs far more groups than the 1 to 2% of the cell area first planned.
     - medium
     - The group count is derived from the 150 um rule on the placed cells of release 1.1, and the final utilization with the spares is reported beside the starting figure.
     - spare check of the final layout: the largest distance from a logic cell to the nearest spare of each kind, with a case in which one logic cell stands too far (must fail)
   * - DR-19
     - A bench that reads the expected ``REVISION`` from the RTL's package passes with a wrong constant (0x21 for 0x12), and the proof against the patched RTL passes too.
     - medium
     - The interface gives 0x0012, and the bench checks the answer against that figure typed into the bench.
     - the ring run, and sign-off's fault run of the ECO's configuration with the constant patched to 0x21 (must fail the bench)
   * - DR-20
     - The bench already has the twelve runs that sign-off allows, so a new ``REVISION`` run fails the design check, and the bench, gate simulation, coverage and mutants with it.
     - medium
     - The ``REVISION`` cases extend existing runs: the ring run reads and writes 0x04, 0x05, 0x06 and 0xFF, the resets run reads 0x05 in the first accepted ring cycle after each ring reset, and the random runs draw addresses up to 0x07.
     - design and bench checks of the ECO's sign-off configuration
   * - DR-21
     - The bit's flip-flop on the ring's register gate gets no clock edge on a read of 0x06, because that gate opens only on ``write_request`` or in reset, so the bit stays 0 and the next ``STATUS`` read answers 0. The patched RTL and the layout would carry the same fault, so the equivalence proof would not see it.
     - medium
     - The flip-flop is on an ungated ``ring_clk`` leaf net, and its next state holds the bit when nothing sets or clears it.
     - ring run: a read of 0x06, 0x07, 0x80 and 0xFF, each followed by a ``STATUS`` read that shows bit 6, and the same after a write of each; sign-off's fault run of the ECO's configuration with the flip-flop on the register gate (must fail the bench); gate simulation of the ECO's netlist
   * - DR-22
     - The base check reads a checksum only in the sentence form of the release 1.1 run record, and the release 1.2 record gave the ECO's final DEF checksum in another form, so the rebuilt release 1.2 layout fails the check and make stops before the first edit.
     - low
     - The release 1.2 run record states the checksum in the base check's form and is the base record of the metal-only ECO.
     - base check on the rebuilt release 1.2 layout, and on a DEF with one cell moved (must stop)
   * - DR-23
     - With the ECO changes folded into the main line, the patched copies (the main line with ``eco/eco1/rtl.patch`` applied) stop on "previously applied", the function checks of both ECOs fail, release 1.3's patched copy cannot be built as the reference of the fold's proof, and the release 1.1 configuration judges the release 1.1 layout against the release 1.3 RTL, whose ring run expects a ``REVISION`` that the layout does not have. Reverse patches break once the ``REVISION`` lines differ by block, and a flow step added for the derivative moves the release 1.1 layout.
     - high
     - The release 1.1 RTL, bench, model and design description stay as a frozen tree, which the release 1.1 configuration names and both patched copies start from. Steps added for the derivative run only under the derivative's block settings.
     - clean-clone ``make signoff`` of the four configurations with the three recorded DEF checksums equal; CI's function checks of release 1.1, both ECOs and both blocks of the main line
   * - DR-24
     - A wrapper ``kidwelly_sde48`` around ``kidwelly_sde #(48)`` puts ``u_core.`` in front of every instance, so the floorplan's macro and lane queries find nothing, the synchronizer exceptions and the sign-off crossings match nothing, and ``REVISION`` stays at the package's value. The model and bench would still take 64 levels.
     - medium
     - One define chooses the block. The top module's name, ``DISPARITY_LEVELS`` and ``REVISION`` follow from it, so instance paths are the same in both blocks.
     - the derivative's flow through global placement in CI, which stops on a constraint that matches nothing; the derivative's ring run against the typed 0x0020
   * - DR-25
     - The derivative's own checks as first listed leave out the scan chain check, the scan-shift simulation and the four-state simulation, and the four-state testbench names ``kidwelly_sde``, so it would simulate the 64-level block or fail to elaborate.
     - medium
     - Every own check of release 1.3 runs on the derivative, the chain check with the spare exception, and the four-state testbench takes the block from the same define.
     - the derivative's own checks on its final netlist (eight ``core_clk`` chains and one ``ring_clk`` chain of at most 700 flip-flops), four-state runs of ``kidwelly_sde48``, and the bad-chain cases, which still fail
   * - DR-26
     - The hand-off outline check reads exactly one outline from the integration notes, which hold the outline of release 1.x, so the derivative's check fails, and a second outline in the same notes breaks the check of the three older layouts.
     - low
     - The derivative has integration notes of its own, with its outline, pins, power and spare map, which its hand-off check reads.
     - ``make handoff`` of the four layouts, and a case with the other block's outline, which must fail
   * - DR-27
     - The traceback's 6-bit level can name 64 lanes of the derivative's 48-lane pointer word, and the RTL leaves the read past lane 47 undefined. Any state that steers the level outward at lane 47 or below lane 0 (a corrupted pointer word read from the store) reads a lane that does not exist, and the value is whatever synthesis chose. The equivalence job took that read as a don't-care, and without the rule the proof was INCONCLUSIVE, so the bound of the level was argued and not proved.
     - high
     - Where the field names more lanes than the row has, a level outside the row reads the backpointer match, and a backpointer that steps past an edge lane keeps the level. At 64 levels nothing changes. The don't-care rule is gone.
     - the derivative's equivalence proof with unknowns free (EQUIVALENT); the fold proof of the 64-level synthesis against release 1.3's patched copy (EQUIVALENT, the same netlist); the bench's check that the traceback's level stays within 0 to 47 in every run, and sign-off's fault run with the traceback started one lane group too high (must fail the bench)
   * - DR-28
     - ``census_align`` with the 64-level block's 32 pad steps passes every bench run at 48 levels, because the extra steps only shift stale entries and reach no port, so a wrong pad count goes unseen.
     - medium
     - The bench counts the pad steps that ``census_align`` gives after every complete line and requires exactly ``DISPARITY_LEVELS/2`` (specification, Pipeline and latency). The RTL is unchanged.
     - every bench run at both sizes, and sign-off's fault run with 32 pad steps at 48 levels (must fail the bench)
   * - DR-29
     - Mutant 22 of the sign-off draw at 48 levels (lane 42's ``hamming_left[5]`` stuck at 0) survives the committed bench, because no run makes a lane take its lower transition with a penalty of 32 or more where the cost decides the path.
     - medium
     - A directed case exercises every lane's transition costs at the ends of the penalty range, with images whose disparity steps into each lane from both sides. The design and the random draw are unchanged.
     - the directed case at both sizes, sign-off's mutants check of both blocks, and the mutant made by hand at 48 and 64 levels (must fail the bench)
   * - DR-30
     - The four-state check of the final netlist has no bad case of its own, so a check that passes every netlist would go unnoticed.
     - medium
     - Every layout's own checks run the four-state check again on a copy of its final netlist with the driver pin of ``ring_out_valid`` cut, which must fail.
     - the own check ``four_state_netlist_cut`` of each layout
   * - DR-31
     - The rule of the SRAM's run-time Liberty view runs at every make and wrote one shared ``.new`` file, so two makes side by side (``make signoff`` judges two configurations at a time) collided on it once.
     - medium
     - Each make writes a temporary file of its own (``mktemp``) and renames it into place, for the kit views and for every stamp.
     - clean-clone ``make signoff`` with two configurations at a time
   * - DR-32
     - The derivative's spares take 11.5% of its standard-cell area, 89 of 232 groups in top-left rows that hold little logic.
     - low
     - The plan covers the placed cells, the pins and only the row bins within 110 um of them, since every cell that the later stages added stood within 105 um of a placed cell. 201 groups and 10.3% against 227 groups and 11.6% for the same RTL with every row.
     - the spare check on the final layout of both covers (144.06 um and 144.08 um)
   * - DR-33
     - The derivative's integration notes give each rail's IR drop as a share of 1.8 V, while the targets' slow corner runs at 1.60 V, and do not say which voltage sign-off's percentage is taken of.
     - low
     - The notes say that sign-off takes the drop at its power corner (tt_025C_1v80) as a share of 1.80 V, and give the share of 1.60 V beside it.
     - sign-off's ir check of the release 2.0 layout
   * - DR-34
     - One make name sets the top module, the block setting, the build folder and the hand-off names. Editing the release 1.1 setting rebuilds release 1.1's DEF, which eco1 starts from, so releases 1.1 to 1.3 stop rebuilding. A new name such as ``kidwelly_sde_main`` makes synthesis look for a top of that name and collides with the fold proof's folder ``build/kidwelly_sde_main``, whose recipes override the flow's synthesis and proof.
     - high
     - The respin has its own setting, ``blocks/kidwelly_sde_main.mk``, which names the top ``kidwelly_sde`` (``BLOCK_TOP``), so synthesis, both proofs, the hand-off file names and the abstract's macro read ``kidwelly_sde``. The fold proof moved to ``build/fold``. eco1 and eco2 stay with the release 1.1 setting, which is unchanged.
     - ``make -n DESIGN=kidwelly_sde_main handoff`` and ``make -n signoff`` print no overriding-recipe warning; the respin's abstract reads ``MACRO kidwelly_sde`` and equals release 1.3's (DR-38); the clean-clone ``make signoff`` rebuilds releases 1.1, 1.2, 1.3 and 2.0 to their recorded checksums (run record "Release 1.4")
   * - DR-35
     - The fold proof is a standing rule against release 1.3's patched copy at 0x13. Once ``REVISION`` is 0x14, three tie bits differ and the proof fails at every later commit, while the specification and DR-27's test cite it.
     - medium
     - The fold's reference is release 1.3's patched copy with one more patch, ``eco/fold/revision_0014.patch``, that sets ``REVISION`` to 0x14.
     - ``make fold`` (EQUIVALENT); ``make fold-bad`` proves the main line with bit 6 altered as well (0x54) against the same reference and requires NOT-EQUIVALENT; both run in ``make signoff``
   * - DR-36
     - The clock check has one target for every layout (3.5 ns within 0.1 ns), so a respin at 3.58 ns passes, and tightening it fails releases 1.1 to 1.3 (3.580 to 3.584 ns). The ECO stage chooses the root delay before its own routing, which added 0.07 ns at 64 levels in release 1.1, more than the 0.05 ns half window, and changing that shared script moves release 1.1's and the derivative's layouts.
     - medium
     - The insertion window is part of the block setting (``BLOCK_CLOCK_WINDOW``, 3.45 to 3.55 ns for the respin) and is passed to the clock check, whose default stays 3.4 to 3.6 ns. The respin's setting adds a stage after the ECO stage that reads the extraction of its routing and sizes the tree's root inverter or a root delay cell, and routes their nets again (``BLOCK_CLOCK_TRIM``). No other setting runs it.
     - the case ``clock_tree_late_window`` (3.580 ns) fails under the respin's window and ``clock_tree_late`` passes under the default; the clock check of the respin on sign-off's extraction; the recorded DEFs of releases 1.1 to 1.3 and 2.0 rebuilt unchanged
   * - DR-37
     - CI runs the flow through placement, ``--early`` and the placed checks only for the release 1.1 tree, so the layout being released would reach a placement check and ``--early`` only in ``make signoff``. Adding it beside release 1.1 would overrun CI's time.
     - medium
     - CI's 64-level layout steps run on the respin instead of the release 1.1 tree. Release 1.1 stays proven by its checksum in ``make signoff``.
     - ``bash .ci/run`` in a fresh clone, with the respin's placed DEF checked
   * - DR-38
     - The abstract comparison covers the outline, pins and met5 only, and ``write_abstract.py`` closes a reserved-track opening where block metal comes near, so a release 1.4 abstract with shorter openings where the chip's nets already run would pass. Scan chain order and lengths and pin antenna data also change, and the chip's test program and antenna check read them.
     - low
     - ``scripts/compare_abstract.py`` compares the macro statements, every pin shape, the supply shapes and the obstructions on every layer as geometry, and leaves out only the antenna lines. The integration notes list chain order and lengths and antenna data among the views that differ.
     - the respin's ``make handoff`` compares its abstract with release 1.3's and requires the comparison to fail on a copy with one pin moved by a track and on a copy with one reserved opening closed over 10 um
   * - DR-39
     - The released testbench fails its ``handshake`` run at exactly 10.0 ns: "ERROR handshake at 62360.000 ns (core edge 6236, ring edge 1558): row 0 column 959 (penalties 3/50 offset 13 length 960): seen value 10 occluded 0, expected 30 occluded 0", with 40 errors shown. The run's last frame start that must keep the defaults after a core reset (``READY_CYCLES + 3 + floor(2 x 40 / T)``, edge 23) and the model's window for the push after that reset (14 core periods and two ring periods after the first edge) meet at one instant when 80 ns is a whole number of core periods, and the model then expects the new settings. Locking the testbench first would make the grade's sign-off unreachable.
     - high
     - The model was wrong against the specification: its window counted ready one edge late, three ring edges to the request instead of four, and none of the core's synchronizer and capture edges, so it opened before the earliest capture, and the run's frame start had been set just before it. The model now opens the window at the earliest capture that the specification derives (Settings handshake), the 29th edge at 10.0 ns and the 26th at 12.345 ns, and the frame start is the edge before it. The block was right and was not changed.
     - the twelve runs pass at 10.0 ns in the grade's function configuration, at 12.345 ns, at 14.2 ns (fourth random run) and at 48 levels; ``make bench-cases`` requires the handshake run to fail at 10.0 ns with release 1.4's window and with the frame start one edge later
   * - DR-40
     - Synthesis against 10.0 ns changes nothing, since the flow already synthesizes every block against 10.0 ns, so the same 10.09 ns loop returns. The speed goal gave 48,540 cells against 27,344, which the fixed outline cannot take: the starting utilization counts the macros, and half a point over 45% is about 35,000 um2, 9% of the standard-cell area.
     - high
     - The grade's setting synthesizes against 8.5 ns, within the cap (3.3% more standard-cell area, 45.138% starting utilization). Carry cells of the loops are sized after placement.
     - the grade's starting utilization in the floorplan check; placed worst paths of the loops before and after, in the run record "Speed grade, trial placement"; the loops' worst paths after the clock tree and on the final layout, and sign-off at +0.412 ns, in the run record "Speed grade, closure"
   * - DR-41
     - The budget rests on the ACS loop, but the argmin's first stage was the worst path of releases 1.1 (+1.055 ns) and 2.0 (+1.060 ns) and stands near -1.29 ns at 10.0 ns. Skew spent on the loops gains nothing, since lane 36's cost feeds itself and the traceback's level and pointer feed themselves. Attempts judged against zero placed slack would be judged wrongly, since release 1.4 placed at +0.184 ns and signed off at +1.310 ns.
     - medium
     - The argmin's first stage is among the classes reported at every attempt, skew is kept for one-way paths within the 0.29 ns left under 0.6 ns, and each attempt is judged against the placed-to-sign-off offset of about 1.1 ns (a placed slack near -1.0 ns is the mark).
     - ``make path-classes`` on each placement; run record "Speed grade, trial placement"; ``make stage-path-classes`` after the clock tree (argmin's first stage +0.380 ns) and on the final layout (+0.560 ns), so the skew was not spent, in the run record "Speed grade, closure"
   * - DR-42
     - CI's function step runs the main line at 12.345 ns and ``--early`` runs no testbench, so a change that breaks the grade's design file or fails only at the 4:1 ratio (DR-39) lands unseen. A full function step for the grade would add about six minutes of mutants.
     - medium
     - CI runs the grade's ``lock``, ``design`` and ``bench`` checks. Coverage and mutants stay on the main line, whose sources are the same. CI's 64-level layout steps move from the respin to the grade, and release 1.4 is checked against its recorded checksum in ``make signoff``.
     - ``bash .ci/run`` in a fresh clone
   * - DR-43
     - At 10.0 ns the testbench's clocks keep one phase: ``core_clk`` rises at 5 + 10n ns and ``ring_clk`` at 23.7 + 40k ns, so every ring edge falls 8.7 ns after a core edge, and the request synchronizer never catches a change one core cycle later. The sweep of reset times moves the reset, not the clock phase.
     - medium
     - Every run stretches the ring period to 40.037 ns, so its edges pass through every phase of the core period, and counts its ring edges by quarter of the core period after a core edge. A run fails if a quarter has none. The handshake run adds eight core resets shorter than a core cycle, two in each quarter of the core period after a ring edge, each followed by a frame that must use the ring's settings.
     - the counts printed by the runs at 10.0 ns; the resets run with the ring at exactly 40 ns fails (``make bench-cases``); the grade's fault of a two-cycle quiet window fails the testbench at 10.0 ns
