Kidwelly-SDE verification
=========================

The RTL is checked by a self-checking testbench against a reference model, both written from the specification and the interface description, and by the sign-off command's function checks (bench, coverage, mutants, gate simulation). The layout is checked by the sign-off command and by the project's own scripts for the targets that the command does not measure.

Testbench
---------

The testbench drives the video and ring ports as the interface description states, compares every output in every cycle with the model, including the zero value of every output whose valid strobe is low, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. Each run has a watchdog. The runs below are the plusargs entries of the design description, and all of them together take a few seconds in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - full 960-column lines at 1,200 cycles per line after a frame start, every disparity checked, the figures ``cycles_per_column`` and ``output_latency``, the activity for power
   * - ``ring``
     - reads and writes of every register, refused lengths, status clear, unknown addresses, other nodes' packets and responses, malformed packets, the four-cycle latency
   * - ``settings``
     - penalty and offset extremes, line-length changes between 960 and 8 and back, line length 1
   * - ``levels``
     - images whose best paths run through every level, ties and both ends of the row, short segments one or two levels off every level at low and high penalties
   * - ``video``
     - short, long and early lines, traceback overrun, missing and repeated flags, flags without valid, lines before the first frame start
   * - ``resets``
     - each reset alone in mid-traffic, and an access in the first accepted cycle after each reset ends
   * - ``review``
     - the design review cases DR-5 to DR-7 and DR-9 to DR-10
   * - ``handshake``
     - the ring released before the core, a core reset between request and acknowledge, a ring reset during a transfer (DR-8), a frame start on the last edge after a core reset that keeps the defaults, eight core resets shorter than a core cycle
   * - ``random``
     - random traffic, settings and resets

The push that follows a core reset cannot reach the pending copy before the edge that the specification derives (Settings handshake), the 26th after the release at 12.345 ns and the 29th at 10.0 ns. The model opens its window for that push half a core period before that edge, and the ``handshake`` run starts a frame on the edge before it, against ring registers that differ from the defaults, at twelve delays of the reset. The bound takes every synchronizer of the handshake as two flops, like those of the status bits. Until the speed grade the model opened the window 14 core periods and two ring periods after the first edge, and the run started its frame on edge 15 + floor(80 / T), the 21st at 12.345 ns. At 10.0 ns both fell on the 23rd edge, where the block still shows the defaults, and the run failed (design review DR-39).

The ring clock runs at 40.037 ns in every run, so that its edges drift through the core period, and each run prints how many of its ring edges fell in each quarter of the core period after a core edge and fails if a quarter has none (design review DR-43). The ``handshake`` run also pulses the core reset for half a core period, twice in each quarter of the core period after a ring edge, and then requires a frame with the ring's settings, which shows that the ring saw ready low and pushed again.

The fourth ``random`` run sets the core clock to 14.2 ns. The settings handshake does not depend on the ratio of the two clocks, but at the functional period the core always captures a push within one ring period of the request. Only a core period above a third of the ring period shows whether the transfer register holds still while the request is high.

Release 1.2
~~~~~~~~~~~

The ECO eco1 patches the bench and the model as it patches the RTL, and sign-off's function checks of its configuration run on the patched copy. The twelve runs stay twelve, and the ``REVISION`` cases extend three of them. The bench checks every answer to address 0x05 against 0x0012, the figure of the interface typed into the bench, as well as against the model, since the model takes the value from the RTL's package and would follow a wrong constant. Answers to addresses above 0x05 are checked against 0 in the same way.

* ``ring`` writes 0x04, 0x05, 0x06, 0x07, 0x80 and 0xFF, reads 0x00 to 0x07 and 0xFF, and checks that no register changed. A push cannot be seen at the ports, so the run times a status clear written right behind a write to 0x05, 0x06 or 0xFF: a read one ring cycle later must show the bit already cleared, as it does after idle, while behind a ``PENALTY_LEFT`` write, whose push holds the clear back, it must still show the bit set.
* ``resets`` reads 0x05 with its header on the first accepted edge after each of the three ring resets, and once after a core reset alone.
* ``random`` draws addresses from 0x00 to 0x07.

On the patched copy sign-off's bench, coverage (100% of lines, 99.1% of branches), gate simulation and mutants (29 of 30, and 20 of 20 in control logic) passed. The release 1.1 bench fails the patched RTL in the ``ring`` run and the four ``random`` runs. With the package constant set to 0x21 the bench fails in ``ring``, ``resets`` and the four ``random`` runs, every error being the typed check (``REVISION answered 0021, expected 0012``). Sign-off's fault run of the ECO's configuration plants that constant and requires the bench to fail. The push check depends on the handshake's timing rather than on a bound of the interface, with a margin of about one ring edge on each side, and a push started by a read of 0x05 is not seen.

Release 1.3
~~~~~~~~~~~

The ECO eco2 patches the bench and the model after eco1's patches. The model predicts ``STATUS`` bit 6, and the bench compares every ``STATUS`` answer with it byte by byte. Each directed case also checks the sequence of bit 6 in its ``STATUS`` answers against the sequence that the interface gives (for example 0, 0, 1), and counts the sets and clears that it saw. ``REVISION`` is checked against 0x0013 typed into the bench. The runs stay twelve.

* ``ring`` has thirteen bit 6 cases: reads and writes of 0x06, 0x07, 0x80 and 0xFF each set the bit, and a ``STATUS`` read after each shows it (design review DR-21). Reads and writes of 0x00 to 0x05, among them a refused ``LINE_LENGTH`` write, a ``STATUS`` write with bit 6 clear and a ``REVISION`` write, leave it as it was, set or clear. A request to another node, a response packet and five malformed sequences, each with an address byte of 0x06, never set it. A ``STATUS`` write with bit 6 set clears it and answers 0 there. The meeting rows run as back-to-back packets: a set then a clear, a clear then a set, and a ``STATUS`` read right behind a set.
* ``resets`` keeps the bit set through a core reset, with two ``STATUS`` reads on each side, and clears it with a ring reset, after which a read of 0x06 whose header is the first accepted byte sets it again.
* ``random`` fails unless it saw at least one set and one clear.

The push check now covers reads. A push started by a read carries the values that the last push carried, so only its timing shows: the handshake holds back a status clear written right behind it. The ``ring`` run writes such a clear one ring cycle behind a read of each of 0x00 to 0x07, 0x80 and 0xFF and behind writes of 0x07 and 0x80, and the next read must show the bit cleared, as it does after idle. On copies of the RTL in which a read of 0x05, a read of 0x06 or every read starts a push, the run fails ("a clear behind a read of 05 was held back") in each of four rounds, and the release 1.2 bench passed all three copies. A sweep of the gap between the clear and the read over 24 clock phases showed the clear after idle at every gap and behind a push only from the third ring cycle, so the check has one ring cycle of margin on each side.

On the patched copy sign-off's bench passed 16 of 16 items, coverage was 100% of lines (592 of 592) and 99.07% of branches (212 of 214, the same two branches as in release 1.2), and mutants were 29 of 30 with 20 of 20 in control logic. Sign-off's draw has no mutant on the new bit, so six more were run on ``register_ring`` by hand, and the bench failed each: the decode as ``>=`` (so that ``REVISION`` sets the bit), the clear left out, the answer tied to 0, any node setting the bit, the answer giving the value before the request, and the register without its ring reset. Sign-off's fault runs of the ECO's configuration plant the revision constant of release 1.2 (the bench fails with "REVISION answered 0012, expected 0013") and the bit's register on the register gate (it fails on the first read of 0x06), and both must fail the bench.

The four-state simulation runs the RTL from unknown state and checks that no control output (``disp_valid``, ``disp_frame_start``, ``disp_line_start``, ``ring_out_valid``, ``ring_out_start``) is unknown after reset. It was seen to fail on a copy whose ``ring_out_valid`` was left undriven.

Two mutants of the sign-off draw cannot be seen at the ports. A ``pointer_valid`` of ``acs_array`` without its reset (mutant 29) keeps its value only up to the first clock edge inside the core reset, which loads 0 from flags that are themselves reset. In that time the pointer store's write strobe and the argmin's last flag are held low by their own resets, and the next line sets the write address and data again before its first write. A copy of the RTL with that mutant was run through 242 core resets of one and three cycles, placed at every cycle of a 24-column line, its flush and its traceback, from a zero and from an all-ones start. ``pointer_valid`` was high at 48 of the resets, and every port was equal to the original's in each of 160,682 core cycles. One such reset, at a core period of 12.345 ns:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
     - RTL
     - Mutant
   * - 619997.601
     - rising edge, first real column at the pointer stage
     - ``pointer_valid`` and ``pointer_first`` are 1
     - the same
   * - 620000.687
     - ``core_rst_n`` falls, the internal reset asserts
     - ``pointer_valid``, ``pointer_first``, ``cost_step``, ``column_real`` and ``write_pending`` are 0
     - ``pointer_valid`` stays 1, the others are 0
   * - 620009.947
     - first rising edge in reset
     - no pulse of the staging clock, ``write_address`` stays 0x017
     - the staging clock pulses, ``write_address`` goes to 0x018 and ``write_word`` reloads, ``pointer_valid`` loads 0
   * - 620022.293
     - release, two more edges in reset
     - only ``write_address`` and ``write_word`` differ
     - the same
   * - 622121.113
     - first column of the next line
     - ``pointer_first`` loads ``write_address`` with 0x000
     - the same
   * - 622133.459
     - first write (``write_pending`` 1, address 0x000)
     - equal from here on
     - the same

A push started by a ring read carries the values that the last push already carried. It can only delay a later write by one handshake, as a write that follows another write is delayed, so the write still arrives within about 8 ring cycles, well inside the 20 that the interface allows. The push check of the release 1.2 bench sees that delay behind a status clear, so the patched bench catches this mutant.

Both blocks
~~~~~~~~~~~

The 64-level block ``kidwelly_sde`` and the 48-level block ``kidwelly_sde48`` are checked by one testbench, one model and one four-state bench. The define ``KIDWELLY_SDE48`` chooses the block for them as it does for the RTL. It sets the module instantiated as ``dut``, and the level count is taken from ``DISPARITY_LEVELS`` of the RTL's package. Every figure that follows the count is derived from it:

* the disparities from ``-DISPARITY_LEVELS/2`` to ``DISPARITY_LEVELS/2 - 1`` before the offset, and the region disparities of the textured images (-20 to +20 at 64 levels, -15 to +15 at 48),
* the levels swept by the ``levels`` run, its step images that must stay inside the row, and the number of disparities that it must check (every line that it sends),
* the output latency. The bench requires the first disparity of every line to be sampled exactly ``14 + DISPARITY_LEVELS/2`` edges after the line's last pixel pair (46 at 64 levels, 38 at 48), as the specification derives in section Pipeline and latency, besides the limit of 48.

The offset register keeps its range of -32 to +31 in both blocks, because it is a register field. ``REVISION`` is typed into the bench for each block, 0x0014 for the 64-level block (0x0013 until release 1.4) and 0x0020 for the 48-level block, and is not taken from the package, so that a wrong constant in the RTL fails the bench. Each block runs the twelve runs of its design description, and each must pass the coverage and mutant bars alone.

At 48 levels the ``levels`` run with the earlier images left two mutants of the sign-off draw alive in the upper lanes, each an error in the sum of a lane's side-step cost (bit 1 of the right penalty in lane 46, bit 5 of the left sum in lane 42). The lane's own choice does not use that sum, so the error only shifts the cost of the lane, and it shows at the ports only where a later choice on the traced path is close. The run therefore adds images whose disparity changes by one or two levels every 4 to 12 columns around every level, once at penalties 3 and 2 and once at 37 and 43. The first pass catches the lane 46 mutant. Whether the lane 42 mutant was caught depended on the image, and it survived the draw of the first pass (design review DR-29).

The ``levels`` run therefore ends with a directed case for the class of fault, a lane's cost bits at the ends of their range. Full 960-column lines run at penalties 63 and 0, and then 0 and 63. Each lane has a stretch of the line whose base disparity lies one level off the lane, with detours of 6 to 30 columns into the lane, and the fine texture is left out around every edge, so the side step into the lane is taken where the Hamming distance is 0. The case uses no random draw, so the seeds of the other images are unchanged, and it requires that the traced paths enter every lane from below and from above. It kills mutant 22 at 48 levels (``seen value 18 occluded 0, expected 17`` at column 140 of a line at penalties 63/0) and the same mutant made by hand at 64 levels, and with it, at 48 levels, bit 5 of ``hamming_left`` in lane 5 and of ``hamming_right`` in lane 20, made by hand. It fails on its own test intent when the detours are cut to one column (``0 of 47 lanes entered from below at a penalty of 63``). It takes the ``levels`` run from 1.4 s to 3.7 s at 48 levels and from 2.6 s to 6 to 8 s at 64 levels, within the bench's budget of 40 s.

Two checks of release 2.0 concern what does not reach the ports. The traceback's level is read back from every output value as ``disp_value - offset + DISPARITY_LEVELS/2`` modulo 128 and must lie within 0 to ``DISPARITY_LEVELS - 1`` (design review DR-27). Each run reports the range that it saw (``traceback levels 0 to 47 in 137760 columns`` at 48 levels, 0 to 63 in 181,920 columns at 64). At 64 levels a 6-bit level cannot leave the row, so there the check can fail only through a wrong value. The RTL's assertion ``level_in_row`` fires half a cycle before the output shows such a level and stops a Verilator run first, so the bench's own message counts on a netlist. The pad steps of ``census_align`` never reach the ports, and sign-off's design check refuses a bench that reaches inside the block, so every run drives a ``census_align`` of the bench's own (design review DR-28). It requires exactly ``DISPARITY_LEVELS/2`` steps from a complete line's last column to the next line's first column or the end of the run, none after a line without a last column, and none inside a line (``5 complete lines with 24 pad steps each``). A wrong connection of the block's own instance would not be seen by this check.

The row never writes a pointer past an edge lane, so the traceback's bound on the level cannot be reached from the ports either. The ``levels`` run drives a ``traceback`` of the bench's own with pointer words made up by the bench, with the block's hand-over timing. Ten short lines step outward at level 0 and at the last level, with random codes in every lane that the path does not use, and each output column is compared with the rule of the specification (Traceback and output), which keeps the level at 48 levels and steps modulo 64 at 64 levels (``12 upper steps at level 47 and 8 lower steps at level 0 kept`` at 48 levels, ``16 upper steps at level 63 and 14 lower steps at level 0 wrapped`` at 64). The case fails on a copy whose keep arm sets bit 2 of the level (``after a lower step at level 0 gave disparity -25 ..., expected disparity -29``) and on a copy without the bound, where ``level_in_row`` stops the run first and the bench's own message follows with assertions off. The arm that reads match for a level outside the row is not reached, because a start level of 48 or more trips the assertion. Two of its intent messages (fewer than four outward steps at an edge, columns that never came out) were not seen to fail.

.. list-table::
   :header-rows: 1

   * - Block
     - Bench
     - Lines
     - Branches
     - Mutants
     - Control mutants
     - Output latency
   * - ``kidwelly_sde`` (64 levels)
     - 16 of 16 items
     - 100% (592 of 592)
     - 99.07% (212 of 214)
     - 29 of 30
     - 20 of 20
     - 46
   * - ``kidwelly_sde48`` (48 levels)
     - 16 of 16 items
     - 100% (593 of 593)
     - 99.07% (214 of 216)
     - 28 of 30
     - 20 of 20
     - 38

The two branches left in each block are those of release 1.3. Coverage is counted by module, so the keep arm of the traceback's bound at 48 levels is covered by the bench's own traceback, and the block's instance never takes it. The survivors are ``pointer_valid`` of ``acs_array`` without its reset in both blocks, which cannot be seen at the ports as traced above, and at 48 levels mutant 7, bit 2 of the kept level stuck at 1 in that arm. Sign-off simulates its mutants on a flat netlist of the block and takes the bench's own units from the unchanged RTL, so the bench's traceback, which kills the same mutant made by hand, cannot kill it there, and the block's instance takes the arm only on a pointer word that the row never writes.

Four faults of the 48-level block must fail its bench. Both patch the RTL, and the bench reads the sources, so they need no build.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
     - First error
   * - ``REVISION`` of the 48-level block at release 1.3's 0x13
     - ``ring``, ``resets`` and the four ``random`` runs
     - ``REVISION answered 0013, expected 0020``
   * - ``HALF_LEVELS`` of ``traceback`` left at 32
     - all but ``ring``
     - every disparity 8 below the model's (``seen value -6 ... expected 2`` in ``workload``)
   * - traceback started one lane group (8 levels) above the argmin's level
     - from ``workload`` on; in ``levels`` the traced level reaches 48 to 55
     - ``seen value 10 occluded 0, expected 2`` in ``workload``; on a build without assertions ``traceback level 48 outside 0 to 47``, and in RTL runs the assertion ``level_in_row``
   * - ``census_align`` with the 32 pad steps of the 64-level block
     - every run
     - ``census_align gave 32 pad steps after a complete line of 80 columns, expected 24``

``census_align`` with the 32 pad steps of the 64-level block passed every run of the first pass at 48 levels, with the latency unchanged at 38, since the extra steps only shift stale entries. A copy of the RTL with one more register on the disparity outputs fails every run but ``ring`` on the latency (``latency 39 differs from the pipeline's 38 at 48 levels``).

``make four-state TB_DEFINES=KIDWELLY_SDE48`` runs the four-state simulation on the 48-level block. It passes on both blocks (six pointer macros are simulated at 48 levels and eight at 64), and ``make four-state-selftest`` fails the undriven copy of each.

Release 1.4
~~~~~~~~~~~

Release 1.4 is the main line at 64 levels, checked by the testbench of both blocks with ``REVISION`` typed as 0x0014. The fault of its configuration sets the package constant back to release 1.3's 0x13, and the bench must fail (``REVISION answered 0013, expected 0014`` in ``ring``, ``resets`` and the four ``random`` runs). The derivative's fault with 0x13 stays as it was, with its description naming release 1.3's value.

The fold proof keeps the main line's function tied to release 1.3's. Its reference is the synthesis of release 1.3's patched copy with one more patch that sets ``REVISION`` to 0x14 (``eco/fold/revision_0014.patch``), and ``make fold`` proves the main line's synthesis equal to it. ``make fold-bad`` runs the same proof on a copy of the main line with bit 6 of ``REVISION`` altered as well (0x54, ``tests/cases/fold_revision_bit6.patch``) and requires the checker's report to read ``NOT-EQUIVALENT``, so an undecided proof does not count. Both run in ``make signoff``. The final netlist of the respin is proved equal to the main line's RTL with the same job, with unknowns free (``make DESIGN=kidwelly_sde_main equiv-final``).

.. code-block:: text

   make fold       Verdict: EQUIVALENT (exit 0)
   make fold-bad   Verdict: NOT-EQUIVALENT (exit 1)
                   fold proof fails the second REVISION bit: expected

The hand-off of the respin compares its abstract with release 1.3's (``scripts/compare_abstract.py``) and must then fail two copies of its own abstract, each made by the same script: one with the pin ``ring_clk`` moved by one met3 track (0.68 um) along the left edge, and one with the reserved-track opening at x = 0.46 um closed by a met4 obstruction over 10 um. A copy with every antenna line removed or changed compares equal, since antenna data may differ. The clock check takes the block setting's window. Its case ``clock_tree_late``, the delayed case with 114 ps of source latency (3.580 ns), passes under the default window of 3.4 to 3.6 ns and fails under the respin's 3.45 to 3.55 ns (``clock_tree_late_window``).

Speed grade
~~~~~~~~~~~

The speed grade runs the same twelve runs at 10.0 ns, where 40 ns is four core periods. Its function configuration, ``signoff/kidwelly_sde_100mhz.toml``, takes the design description ``design_100mhz.json``, so sign-off's bench check runs at 10.0 ns, and the fourth ``random`` run keeps its own 14.2 ns. At 10.0 ns the runs count ring edges in each quarter of the core period after a core edge, for example 2,580, 2,566, 2,566 and 2,599 in ``handshake``, 328, 329, 330 and 339 in ``resets`` and 723, 724, 724 and 691 in the first ``random`` run.

``make bench-cases`` keeps three failing cases of the testbench at 10.0 ns. With the model's window as release 1.4 opened it (``tests/cases/bench_window_release_1_4.patch``) and with the frame start one edge later, on the earliest capture (``tests/cases/bench_bound_late.patch``), the ``handshake`` run fails with ``seen value 10 occluded 0, expected 30 occluded 0`` at column 959 of the frame. With the ring clock at exactly 40 ns the ``resets`` run fails on its test intent (``ring edges in every quarter of the core period``, all 1,327 ring edges in the last quarter). Release 1.4's window with release 1.4's frame start is the release 1.4 testbench, which fails the ``handshake`` run at 10.0 ns as design review DR-39 quotes. The corrected model with release 1.4's frame start passes, since that edge lies before the earliest capture.

The fault of the grade's configuration cuts the quiet window to two cycles (``tests/faults/grade_quiet_window.patch``), which at 10.0 ns leaves ready low for about 37.5 ns after a reset pulse of half a core period. The bench fails on it in the ``handshake`` run. The frame start on the last edge that keeps the defaults then sees the ring's settings (``seen value 30 occluded 0, expected 10 occluded 0``), and in a copy of the bench with that case left out, the reset pulses in the first quarter after a ring edge leave the block on its defaults (``row 0 (length 64, ...): no output within 48 cycles``, twice).

The testbench, the four-state bench and the model were then locked as released, and the grade's layout was closed against them unchanged. Sign-off of the grade's final layout at commit b9a17fa ran the sixteen bench items at 10.0 ns (all passed), coverage at 100% of lines (592 of 592) and 99.07% of branches (212 of 214), mutants 29 of 30 with ``pointer_valid`` without its reset surviving as in release 1.4, control mutants 20 of 20, the quiet-window fault, and gate-level simulation of the final netlist (24 of 24). The project's four-state run of that netlist and its scan shift passed among the own checks (run record "Speed grade, closure").

Own checks
----------

Each check prints its figures, exits non-zero when its target is missed or its input cannot be read, and was seen to fail on a bad input of its own (``tests/cases``), as ``make checks-cases`` repeats.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Bad input that it fails
   * - starting utilization
     - 45% within one point, on the floorplan
     - an almost empty L-shaped core
   * - block shapes on reserved met4 tracks
     - none
     - a met4 wire on a reserved track
   * - clock trunk on met3 and met4
     - no connected met1/met2 piece of a clock net above the leaf level longer than 10 um, and at least 95% of the trunk on met3 and met4
     - a trunk routed on met2, a cut of the release 1.0 layout
   * - padding
     - no cell with six or more signal pins without a free site on each side
     - a mux4 abutting its neighbour
   * - core_clk insertion delay and skew
     - mean within 3.4 to 3.6 ns, or the block setting's window (3.45 to 3.55 ns for release 1.4), skew at most 0.6 ns
     - a clock driven by one buffer, and a delayed clock at 3.580 ns under the window of release 1.4
   * - scan shift
     - every chain shifts a pattern through in exactly its length, and every scan flop is on a chain but spare flip-flops with a tied clock
     - a flop with its scan enable tied low, a flop on the wrong clock, a functional flop off its chain, a ``spare_`` flop with a real clock off its chain
   * - four-state simulation of the final netlist
     - no control output unknown after reset, with the kit's cell models and the block's define
     - the same final netlist with the driver pin of ``ring_out_valid`` cut, which every layout's checks run as ``four_state_netlist_cut`` (``unknown ring control output: valid z``)
   * - manufacturability report
     - every figure measured
     - an unrouted design
   * - SRAM input slew
     - every SRAM input pin within the bound of the flow settings (0.3 ns) at ss_100C_1v60, in sign-off's reports of both modes and timed on the final layout
     - the release 1.0 report, with ``addr0[5]`` of ``u_pointer_store.g_column_3.u_bank_a_3.u_macro`` at 0.995 ns
   * - timing views against the block
     - each view of a final layout defines one cell, named after the block's top, links in a wrapper netlist of that top, and times both ends of each compared port; its arcs are printed against the block's own timing at its corner, with no bound on the difference
     - the slow view with its cell named after the other block (``kidwelly_sde`` for ``kidwelly_sde48``, ``kidwelly_sde48`` for the others), which every final layout's checks run as ``model_check_cell_case``
   * - spare groups (from release 1.2)
     - an unused spare of every kind within 150 um of every logic cell, every unused spare input on its group's tie net, no load on an unused spare output, no unused spare on a chain, padding kept; from release 1.3 every spare in the ECO's list of used spares off its tie net, with driven inputs and a loaded output
     - a logic cell 150 um from every spare of one kind, a spare input on a logic net, a spare output driving a gate, a spare flip-flop abutting its neighbour, a listed spare with an input still tied, a listed spare with no load, an unlisted spare with a load
   * - rebuilt release layout
     - the final DEF of release 1.1, 1.2 or 1.3, rebuilt, has the SHA-256 of its run record (before each ECO, and for release 1.3 in ``make handoff``)
     - any other DEF against each record
   * - hand-off abstract
     - no obstruction or pin in the notch, every port at the die edge on the layer and inset of the pin placement, size and outline equal to the die, supply pins on met5 and no met5 obstruction, met1 to met4 obstructed over at least 99% of the L (on met4, away from the reserved tracks)
     - an obstruction over the whole bounding box
   * - abstract against the replaced release
     - the macro's statements, every pin's shapes, the supply shapes and the obstructions of every layer equal as geometry, antenna lines left out
     - the abstract with one pin moved by a track, and with one reserved opening closed over 10 um
   * - outline in the integration notes
     - every vertex within 0.01 um of the final DEF's DIEAREA, and the paragraph's bounding box, area of the L and notch equal to the DEF's
     - the upright layout's vertex table against the turned layout's DIEAREA, and the derivative's outline against the integration notes of ``kidwelly_sde``
   * - floorplan check
     - utilization, port sides, macro orientation, x offset to the reserved tracks and pin sides, pointer pairs, supply vias clear of the reserved tracks, chains, layers
     - a pointer macro one site right of its offset
   * - macro pins in the routing trial
     - every used pin of the turned SRAM reached by a routed shape of its net
     - the trial layout with the routing of its ``csb0`` net removed
   * - flow checks at global placement
     - no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply
     - a constraint that matches nothing, an unconstrained endpoint, an overlapping macro, a cell without VPWR

``make checks`` runs the first nine checks of the table on the final layout and sign-off's output. With the final utilization, the netlist written for the scan check and the four-state bad case it records twelve verdicts, and thirteen on a layout with spares. ``make DESIGN=kidwelly_sde48 checks`` runs them on the derivative, whose own integration notes hold the outline that its hand-off check reads. All twelve of the checks then passed on the derivative's layout of commit e07dbd2, and all thirteen on its layout of release 2.0 (commit 11f4e56). The four-state simulation of the final netlist was added with the derivative; before it, ten checks passed in the sign-off run of commit 7e73d31.

The clock-layer check joins the met1 and met2 wires of every clock net above the leaf level into connected pieces, reports their count, total length and the longest, and fails any piece longer than 10 um, because such a net may use met1 and met2 only to reach its pins. It keeps the share of at least 95% of the trunk on met3 and met4 as a limit as well, as the requirement states it. Its bad inputs are a trunk routed on met2 (``tests/cases/clock_trunk_met2.def``) and a cut of the release 1.0 layout made by ``scripts/cut_clock_case.py`` (``tests/cases/clock_trunk_release_1_0.def``), which fails with the 456.7 um piece of ``clknet_leaf_3_core_clk``. In the sign-off run of commit 7e73d31 the trunk has 324 um of pin access on met1 and met2 in 1,063 pieces, the longest 2.47 um, and 99.48% of it lies on met3 and met4.

``make checks-eco2`` runs them on the final layout of the ECO eco2 with the list of the spares it used (``reports/used_spares.csv`` of its build folder), which the ECO's plan writes. The base check of eco2 was also run on a copy of the rebuilt release 1.2 DEF with ``third_valid`` of the ring moved one site to the right, and failed (``is not the recorded final layout``), so make stops there before the edit.

``make checks-eco1`` runs the same checks on the final layout of the ECO eco1 and its own sign-off output, and the spare check with them. The spare check measures, for each kind, the largest Manhattan distance from a logic cell to the nearest spare of that kind, and reports the group count, the spare area and its share of the standard-cell area. The scan check leaves out a scan flip-flop only when its name starts with ``spare_`` and its clock is tied, and prints how many it left out. The base check runs before the ECO's first stage and stops the ECO when the rebuilt layout of release 1.1 differs from the recorded one.

The scan shift check follows buffers, inverters and delay cells between two flops of a chain. On the first layout with turned SRAMs, hold repair put a ``clkdlybuf4s50_1`` on chain 5, which the check did not yet follow, and it stopped as unable to run. It follows that cell now.

The SRAM's timing view is characterized up to 0.04 ns of input slew, and sign-off's max-slew report judges the SRAM inputs against the kit's own limits only. The SRAM input slew check reads the reports of both modes at ss_100C_1v60 and judges the pins against the bound that the flow settings give (0.3 ns) instead. The report lists a pin only when it is over its limit, so the check also times every connected SRAM input of the final layout (590 of them) on sign-off's parasitics at the same corner. It cannot run when a report is missing or incomplete, lists no SRAM input pin, or lists one against a limit looser than the bound, or when a pin listed in a report differs from its own timing by more than 2 ps. On the layout of release 1.0 it finds 285 inputs over 0.3 ns, where the reports alone show 138. In the sign-off run of commit 7e73d31 the worst SRAM input is at 0.133 ns (``din0[31]`` of ``u_census_right.u_line_buffer.u_macro``).

The abstract check runs in ``make handoff`` on the delivered abstract, which it must pass before the hand-off counts as written. Its cases are a small L-shaped block with six of the real ports. The outline check runs in ``make handoff`` as well, on the final DEF, and stops the hand-off when the integration notes give another outline (Placement at the chip top). It stops as unable to run when the notes have no outline markers or a table that it cannot read.

The floorplan check's bad input is made from the built floorplan by ``make floorplan-check``, and the macro-pin check's from the trial layout by ``make macro-edge-trial``. Each make rule requires the check to fail on it. The flow checks have no input in ``tests/cases``, because they run inside the flow's stages. They were seen to fail once each on the placed database of commit af57f63 with one line buffer moved onto the other, one cell's ``VPWR`` disconnected and ``ring_clk`` deleted, and the global placement stage's log scan matched the warnings of a false path to a pin that does not exist.

Equivalence
-----------

The netlist of the last placed stage is proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs left out.
