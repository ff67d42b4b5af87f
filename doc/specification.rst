Kidwelly-SDE specification
==========================

Kidwelly-SDE is the scanline stereo disparity estimator of the stereo TV depth-adjust chip. It receives the left and right luma of a 960-column image, one pixel pair per cycle, computes a 3x3 census transform of each view, matches the two views along each scanline by dynamic programming over ``DISPARITY_LEVELS`` disparity levels, and traces the best path back to emit one signed disparity and one occlusion flag per column, in descending column order. The block is one flat level, ``kidwelly_sde``, on sky130hd, with ``core_clk`` at 81 MHz and ten 512x32 SRAM macros (``sky130_sram_2kbyte_1rw1r_32x512_8``). Its derivative ``kidwelly_sde48`` is the same function at 48 levels with eight macros, built from the same sources (Derivative ``kidwelly_sde48``).

The ports and registers are tabulated in the interface description. This document describes the function as built, the pipeline, the memories, clocks and resets, and the floorplan.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``DISPARITY_LEVELS``
     - 64
     - number of lanes, one per disparity level, 48 to 64 accepted
   * - ``MAX_COLUMNS``
     - 960
     - longest line, and the size of the pointer store
   * - ``RING_NODE``
     - 6'h15
     - the block's node number on the register ring
   * - ``FLUSH_CYCLES``
     - 48
     - cycles after the last pixel pair of a complete line before the next line may start
   * - ``OUTSIDE_COST``
     - 8
     - Hamming cost of a lane whose right column lies outside the line

The levels run from 0 to ``DISPARITY_LEVELS - 1``. Level ``d`` stands for the disparity ``d - DISPARITY_LEVELS/2``, so level 0 is the most negative disparity (-32 at 64 levels) and the last level the most positive (+31). At 48 levels the disparities run from -24 to +23 and the pointer store has six macros.

Function
--------

Lines and frames
~~~~~~~~~~~~~~~~

A pixel pair is taken in every cycle in which ``vid_valid`` is high. ``vid_line_start`` marks the first pair of a line and ``vid_frame_start`` the first pair of a frame. Both flags are read only together with ``vid_valid``. A frame start is also a line start.

Each line is counted in the frame. The line that carries ``vid_frame_start`` is row 0, and every later line start (kept or dropped) adds one, up to 2047, where the count stays. A line is complete when it has received ``line_length`` pixel pairs, where ``line_length`` is the line length of the active settings at its line start.

A complete line is processed and traced back, and gives one output line of ``line_length`` disparities tagged with its row. A line that is dropped gives no output, but it keeps its row number, so the rows on ``disp_row`` show the renderer which lines are missing. ``disp_frame_start`` marks the first output line of each frame, whether or not that line is row 0.

Census transform
~~~~~~~~~~~~~~~~

The census window of input row ``y`` covers rows ``y-2`` (top), ``y-1`` (centre) and ``y`` (bottom), and columns ``x-1`` to ``x+1``. Its centre pixel is row ``y-1``, column ``x``. Rows above the first row of a frame repeat the first row when it is kept. After a dropped row 0 the next line reads the line buffer as the dropped line left it. Columns outside the line repeat the edge column: column -1 reads as column 0 and column ``line_length`` as column ``line_length - 1``.

The census value is 8 bits. Bit ``i`` is 1 when neighbour ``i`` is strictly less than the centre pixel. The neighbours are numbered in raster order:

.. list-table::
   :header-rows: 1

   * - Bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Row
     - y-2
     - y-2
     - y-2
     - y-1
     - y-1
     - y
     - y
     - y
   * - Column
     - x-1
     - x
     - x+1
     - x-1
     - x+1
     - x-1
     - x
     - x+1

The output line that follows input row ``y`` carries the disparities of this window and counts as row ``y``. Its content is centred on the image row ``y-1``. The renderer must apply this one-row offset. Row 0 and row 1 of a frame are both centred on image row 0.

Line buffer contents
~~~~~~~~~~~~~~~~~~~~

Each view's line buffer holds two stored rows per column, the older and the newer. Word ``k`` of the buffer holds columns ``2k`` and ``2k+1`` of both. When a line runs, word ``k`` is read before its columns arrive, and it is rewritten with the old newer row as the older row and the current line as the newer row. The rewrite happens when column ``2k+1`` arrives, or when column ``2k`` arrives and is the last column of a complete line. On row 0 of a frame the read data are not used, both window rows above the current line are taken from the current line, and both stored rows of each word are written with the current line.

The read of word ``k+1`` is issued when column ``2k`` arrives and the write of word ``k`` when column ``2k+1`` arrives, so the macro sees at most one access per cycle. Word 0 is read before a line's first column can be known, so it is also held in registers beside the macro, and the macro's copy of word 0 is never read. In a line of odd length the unused half of the last word takes the old newer row as older and the repeated edge pixel as newer, and no later window reads it before it is rewritten.

A line that is dropped as short rewrites only the words whose pair it completed. The next line then reads, for the columns that the short line did not reach, the older contents. Pixel pairs that are ignored (before the first frame start, after a line is complete, or in a line that started early) do not touch the buffer.

Cost recursion
~~~~~~~~~~~~~~

For the left column ``x`` and level ``d``, the right column is ``r = x - (d - DISPARITY_LEVELS/2)``. The Hamming cost is

``H[d](x) = popcount(census_left(x) XOR census_right(r))`` if ``0 <= r < line_length``, else ``OUTSIDE_COST``.

The path cost is

``C[d](0) = H[d](0)``

``C[d](x) = H[d](x) + min(C[d](x-1), C[d-1](x-1) + P_left, C[d+1](x-1) + P_right)`` for ``x > 0``

where the terms of the missing neighbour are left out at level 0 (no lower level) and at the last level (no upper level). ``P_left`` and ``P_right`` are the line's 6-bit penalties.

The backpointer of level ``d`` at column ``x`` is 2 bits.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - The minimum came from
   * - 0
     - match
     - ``C[d](x-1)``
   * - 1
     - lower
     - ``C[d-1](x-1) + P_left``
   * - 2
     - upper
     - ``C[d+1](x-1) + P_right``

On a tie, match wins over lower, and lower over upper. Code 3 is never written. At column 0 every backpointer is match.

Path costs are kept modulo 2^14 and are compared by the sign of their 14-bit difference. Between neighbour levels the costs differ by at most ``8 + 63 = 71``, because each level can always take its neighbour's path with one penalty. The spread between any two levels of one column is therefore at most ``(DISPARITY_LEVELS - 1) x 71``, which is 4,473 at 64 levels and 3,337 at 48 levels. Both are below 2^13, and a compare term adds at most one penalty (63), so every difference that is compared lies within plus or minus 2^13 and its sign is exact.

Traceback and output
~~~~~~~~~~~~~~~~~~~~

The traceback of a line starts at the last column ``x = line_length - 1``, at the level with the lowest path cost (the lowest level on a tie). At each column ``x`` it emits

* ``disp_value = level - DISPARITY_LEVELS/2 + offset``, a signed 7-bit value, where ``offset`` is the line's signed 6-bit disparity offset,
* ``disp_occluded = 1`` when the backpointer of the level at column ``x`` is lower or upper, else 0,
* ``disp_column = x`` and ``disp_row``, the line's row,

and then steps to column ``x-1`` at ``level - 1`` (lower), ``level + 1`` (upper) or ``level`` (match). The traceback emits one column per cycle, from ``line_length - 1`` down to 0, without a gap. ``disp_line_start`` is high with column ``line_length - 1`` and ``disp_frame_start`` with the same column of the first output line of a frame.

The row never writes a lower backpointer at level 0 or an upper one at the last level, so the traceback stays on the levels of the row. A pointer word read from the pointer store is still not trusted to index the word it came with. Where the 6-bit level can name more lanes than the row has (48 levels), a backpointer that steps below level 0 or above the last level keeps the level, and a level outside the row reads the backpointer match. At 64 levels every value of the field is a level, and the level steps modulo 64 as in release 1.3.

Settings
~~~~~~~~

The settings are the two penalties, the disparity offset and the line length. The ring pushes them into a pending copy in the core (see Clocks and resets). At every frame start the core copies the pending settings to its active settings in the same cycle, so the frame's first line already uses them. The copy takes the pending settings as they stand after the edge that samples the frame start. A frame start that comes early is dropped with its line, but it still copies the settings, restarts the row count and marks the frame. Each line takes its own copy of the active settings at its line start and keeps it to the end of its traceback, so that a frame start during a running traceback changes nothing of that line.

Input errors and dropped lines
------------------------------

Every condition below sets a sticky status bit, which stays set until the ring clears it.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Status bit
   * - A line start comes before the line in progress is complete
     - the incomplete line is dropped, the new line starts normally
     - ``short_line``
   * - A pixel pair with no line start comes after the line is complete
     - the pair is ignored, until the next line start
     - ``long_line``
   * - A line start comes fewer than ``FLUSH_CYCLES`` cycles after the last pixel pair of the previous complete line
     - the new line is dropped, and its pixel pairs are ignored
     - ``early_line``
   * - A line completes while the traceback of the previous line would still run at its hand-over
     - the new line is dropped, the running traceback ends normally
     - ``traceback_overrun``
   * - ``vid_frame_start`` without ``vid_line_start``, or either flag without ``vid_valid``
     - a frame start alone is taken as a frame start, a flag without ``vid_valid`` is ignored
     - ``flag_error``
   * - A line start before the first frame start after a core reset
     - the line and its pixel pairs are ignored (pairs without a line start there are ignored without a status bit)
     - ``unframed``
   * - A ring write of a line length outside 1 to 960
     - the write is refused and the register keeps its value
     - ``length_refused``

A line start in the same cycle as the last pixel pair of a line is impossible, because each cycle carries one pair. A dropped line does not reverse the pointer-store mapping. Of two tracebacks that would overlap, the later line's is dropped. The traceback overrun can only follow a frame start that shortens the line length.

Pipeline and latency
--------------------

The column stream moves through the units below. Edge 0 is the rising edge of ``core_clk`` that samples a line's last pixel pair from the ports, and each row gives the edge at which the step's register takes that column.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
     - Unit
   * - 0
     - input register at the notch corner
     - ``video_input``
   * - 1
     - transport register, keep or drop decided, line descriptor handed to the traceback
     - ``video_input``
   * - 2 to 3
     - window columns, the last one with the repeated edge column
     - ``census``
   * - 4
     - census of the last column
     - ``census``
   * - 5
     - transport to the row's level-0 end
     - ``census_align``
   * - 6 to 5 + ``DISPARITY_LEVELS/2``
     - lookahead, one pad step per edge, the last step in a copy for each lane group
     - ``census_align``, ``acs_array``
   * - 38
     - Hamming cost
     - ``acs_array``
   * - 39
     - recursion of the last column, its backpointers out
     - ``acs_array``
   * - 40 to 42
     - argmin over the levels
     - ``level_argmin``
   * - 43
     - transport to the traceback
     - ``traceback``
   * - 44
     - traceback loop holds the last column
     - ``traceback``
   * - 45
     - output register, first disparity on the ports
     - ``traceback``

The edges after 5 are given for 64 levels, and the total is ``13 + DISPARITY_LEVELS/2`` edges. The first disparity is on the ports after edge 45 and is sampled by the renderer at edge 46, which is the figure ``output_latency`` that the testbench measures against the limit of 48. After the last pixel pair, the census produces the last column with its repeated right neighbour, and ``census_align`` then feeds ``DISPARITY_LEVELS/2`` pad steps into the row, so that the lanes of negative disparity can finish the last columns. The row advances only on such steps, and its clock gates are closed otherwise.

The last column's backpointers are staged at edge 40 and written at edge 41. The read of the second-to-last column is issued at edge 41, where the pointer-store mapping flips, and its word is registered at edge 44, in time for the traceback's second step. The traceback takes the argmin result when ``best_valid`` follows the last column by exactly three cycles, which an assertion checks.

A line that completes is dropped as a traceback overrun when its last pixel pair comes fewer than ``line_length`` cycles (the running line's length) after the running line's last pair. At exactly that distance it is kept, and its output follows the running line's without a gap.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``video_input``
     - input registers, line and row counting, flag and length checks, drop decisions, active settings, line descriptors
   * - ``census`` (two)
     - line buffer in one SRAM, 3x3 window, 8-bit census
   * - ``census_align``
     - transport of both census streams, delay of the left census by ``DISPARITY_LEVELS/2 - 1`` steps, pad steps after a complete line
   * - ``acs_array``, ``acs_lane``
     - one lane per level, right census shifting along the lanes, the last left delay step copied in each group of eight lanes and broadcast to its lanes, two clock gates per group
   * - ``level_argmin``
     - lowest path cost of the last column and the backpointer of that level
   * - ``pointer_store``
     - write staging, address mapping, the pointer SRAMs, read prefetch
   * - ``traceback``
     - one column per cycle from the last column down to column 0, output registers
   * - ``register_ring``
     - ring node and registers, settings handshake to the core, status crossing
   * - wrappers
     - ``sram_512x32``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``

The cost loop
~~~~~~~~~~~~~

Each lane closes a one-cycle loop through its own cost and both neighbours' costs. To keep one carry chain in that loop, the lane registers ``H``, ``H + P_left`` and ``H + P_right`` a cycle ahead. In the loop cycle it forms the three candidate sums and, in parallel, the three compare signs from the cost differences (``C[d] - C[d-1] - P_left``, ``C[d] - C[d+1] - P_right`` and ``C[d-1] + P_left - C[d+1] - P_right``) by carry-save subtraction, so that each sign needs one carry chain. The signs then select the sum and the backpointer.

Lane validity
~~~~~~~~~~~~~

Each right census travelling along the lanes carries a flag that it is a real column and the parity of its line. A lane takes ``OUTSIDE_COST`` unless the right census it holds is real and of the same line parity as the left census. This covers the columns before 0 and after the last column without a comparison of column numbers.

Parity alone cannot tell the current line from the line two back, which the upper half of the row can still hold after consecutive short lines. Each lane of the upper half therefore also carries a current flag with its right census. The flag is cleared as the left census of a line's first column passes, and a census entering at lane 0 is always current.

The penalties do not travel down the delay line. ``census_align`` keeps one pair of penalty registers for each line parity and hands the left column the pair of its own parity. Only a line dropped as short can share the delay line with a later line of the same parity, and its costs are never used.

Memories
--------

Every SRAM is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind the ``sram_512x32`` wrapper. Port 0 is used only for writes and port 1 only for reads. The macro registers its inputs on the rising edge and gives read data after the falling edge, so read data are taken on the next rising edge. The macro's Liberty is typical only, so every timing figure of a macro path at the slow corner is an estimate.

.. list-table::
   :header-rows: 1

   * - Instance
     - Content
     - Address
   * - ``u_census_left.u_line_buffer``, ``u_census_right.u_line_buffer``
     - two stored rows of one view, two columns per word, 8 bits per pixel
     - word ``k`` holds columns ``2k`` and ``2k+1``, words 0 to 479
   * - ``u_pointer_store.u_bank_a_0`` to ``_3``
     - backpointers of columns at addresses 0 to 511
     - macro ``j`` holds lanes ``16j`` to ``16j+15``, lane ``16j+i`` in bits ``2i+1:2i``
   * - ``u_pointer_store.u_bank_b_0`` to ``_3``
     - backpointers of columns at addresses 512 to 959
     - as bank A, macro address = address - 512

The pointer store holds one line. Its mapping is forward (column ``x`` at address ``x``) or reversed (column ``x`` at address ``959 - x``, whatever the line length). The mapping reverses each time a line is handed to the traceback, so the next line writes each address shortly after the traceback has read it. A dropped line does not reverse the mapping. The traceback reads with the mapping its line was written with.

The macro's Liberty view is characterized for input slews up to 0.04 ns, which no cell of the kit can deliver. Every data and control input that is not tied off is therefore driven by a ``buf_2`` placed just outside the 8 um halo beside its pin, and every macro input, the clock pins included, is bound at 0.3 ns of slew at ss_100C_1v60. A buffer beside the pin delivers about 0.13 ns, and the clock tree up to about 0.22 ns, so the bound keeps the view's tables extrapolated no further than necessary, with margin for both. The flow applies the bound in its run-time copy of the macro's view (flow setting ``sram_input_slew``), because an SDC slew limit takes only clocks, ports and designs. In the sign-off run of commit 7e73d31 the worst SRAM input slew at ss_100C_1v60 is 0.133 ns (``din0[31]`` of ``u_census_right.u_line_buffer``), over all 590 connected inputs.

A read and a write never address the same word of a macro in the same cycle. In the line buffer the read of word ``k+1`` stands beside the write of word ``k``. In the pointer store the writes of a line start at least ``FLUSH_CYCLES`` cycles after the previous line's last pixel pair and so trail the traceback's reads. The ``sram_512x32`` wrapper carries an assertion of this rule, which every testbench run checks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
   * - ``core_clk``
     - 12.345 ns (81 MHz), 1,200 cycles per 1080p60 line
     - 50 ns (20 MHz)
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``core_clk``
     - 50 ns (20 MHz)

Each domain has its own reset port, asserted asynchronously and released through a ``reset_synchronizer`` of two flip-flops. In test mode the synchronizers pass the port directly.

Settings handshake
~~~~~~~~~~~~~~~~~~

The ring pushes its settings to the core with a four-phase handshake. The request, acknowledge and ready signals each cross through a ``synchronizer`` of two flip-flops. The ring side holds a transfer register with the penalties, the offset, the line length and a status clear mask. It has no reset, and it is loaded only while the request is low and the synchronized acknowledge is low, one cycle before the request rises. The core captures the transfer register into its pending copy when it sees the synchronized request high, raises its acknowledge, and lowers it when the request has fallen.

The core also drives a ready signal to the ring. Ready is low in core reset and stays low after it until the core has seen the synchronized request low for 12 consecutive core cycles (148 ns at 81 MHz, 120 ns at 100 MHz). The core accepts a request only while ready is high. While the synchronized ready is low, the ring holds its request low, abandons a push in progress and marks the settings for a new push. A push that a core reset abandons drops its clear mask. A ``STATUS`` write while the ring sees ready low clears through the first push after the reset, so it also erases events that the core registers before that capture. This removes the deadlock in which a request raised during a core reset is never seen low by the core.

After its own reset the ring starts a push only once it has seen the synchronized acknowledge low for 4 consecutive ring cycles and the synchronized ready high. The ring pushes after every accepted register write and after every ring reset, and again after every core reset (once ready returns).

The ring must see ready low at least once after every core reset, or it does not push again and the core keeps its defaults. Ready is low for the reset itself, the two cycles of the reset synchronizer and the 12 quiet cycles, so its low time is at least 14 core periods whatever the reset's width: 172.8 ns at 81 MHz and 140 ns at 100 MHz. It must exceed one ring period (40 ns) plus the setup time of the ring's synchronizer. At 100 MHz a quiet window of 2 cycles would leave 40 ns, which a ring edge can miss.

After a core reset the push that follows is captured no earlier than a fixed edge. Counting the first core edge after the release as edge 1, ready rises at edge 14, the ring's synchronizer, its load of the transfer register and its request take four ring edges after that, and the core's synchronizer and capture take three core edges after the request. With core period T and ring period R the earliest capture is at edge floor((13 T + 3 R) / T) + 4, the 26th at 12.345 ns and the 29th at 10.0 ns, and a frame start on any earlier edge takes the defaults.

Status bits are sticky in the core and cross to the ring through two-flop synchronizers, bit by bit. A ring write to the status register clears the core bits named in its data through the clear mask of the next push. The clear takes effect when the core captures that push. An event sampled on the capture edge or on one of the two edges before it sets its bit again. The ``length_refused`` bit lives in the ring and is cleared by the write directly.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - the line in progress and its traceback are dropped, the output stops (``disp_valid`` low), the video input is ignored until the first frame start after release, the active and pending settings return to their defaults until the ring pushes again, the core status bits clear, the pointer-store mapping returns to forward
   * - ``ring_rst_n`` alone
     - the ring registers return to their defaults, packets in flight are dropped, ``ring_out_valid`` is low, the core keeps running with its active settings. The defaults reach the pending copy after the reset ends and become active at the next frame start

No port accepts a transfer while the logic behind it is in reset.

Scan and clock gating
---------------------

Scan is full, with nine chains: eight on ``core_clk`` and one on ``ring_clk``, stitched by location after the first global placement, each of at most 700 flip-flops, and none ending on the first stage of a synchronizer. The scan ports stand in the RTL with the outputs tied low until the chains are stitched. In shift mode ``test_mode`` and ``scan_en`` are both 1.

Every clock gate is a ``clock_gate`` wrapper around ``sky130_fd_sc_hd__sdlclkp_1`` with its test enable on ``scan_en``. Each group of eight lanes has two gates: the shift and Hamming registers run on a gate opened by ``step``, and the cost and pointer registers on a gate opened by ``step`` one cycle later, because the recursion of a column follows its Hamming cost by one cycle and no step follows the last pad step. The left delay line of ``census_align`` has its own gate. There is one gate for each census stream, one for the pointer write staging, one for the traceback and one for the ring registers. The gates of the ring registers and of the left delay line are also opened during their domain's reset, so that the reset acts even when it starts before the first clock edge. Datapath registers have no reset, so that they map to ``sdfxtp`` and need no padding.

Floorplan
---------

The outline is an L. Its bounding box has an aspect ratio of 1.6, and the notch at the top right, where the video downscaler sits, takes a quarter of the box. The notch has no rows, cells, power or wires. The utilization is the area of the standard cells and macros over the L-shaped core with the notch left out, and the core is sized for 45% at the floorplan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - cell area
     - synthesized netlist with every flop in its scan form
     - 308,448 um2
   * - macro area
     - 10 x 683.1 x 416.54 um
     - 2,845,385 um2
   * - tap share
     - one 0.46 um tap per 28 um of every row
     - 1.64% of the row area
   * - core area
     - (cells + macros + taps) / 0.45, with the taps over the core less the macros
     - 7,162,685 um2
   * - bounding box
     - core / 0.75, at 1.6:1, on the site and row grid
     - 3,910.0 x 2,442.6 um
   * - bottom strip
     - output channel 100 + one turned macro 683.1 + channel 30 + row 250, on the row grid
     - 1,063.5 um high
   * - notch
     - the box above the strip, a quarter of the box's area
     - 1,731.4 x 1,379.0 um
   * - core margin
     - to the die edge, for pins and the supply straps
     - 10.12 um left and right, four rows above and below

The figures above come from the floorplan of the netlist built for area against 10 ns. The outline follows the netlist: the flow derives it again from the cell area whenever the netlist changes.

Every SRAM is turned by 90 degrees, so that it is 416.54 um wide and 683.1 um tall and all its met4 pins stand on its two vertical edges (Reserved tracks).

The bottom strip holds, from the bottom edge up, the output channel with the traceback and the ``disp_*`` pins, one row of the eight pointer macros, a 30 um channel and the ACS row. The pointer macros stand in four pairs. Pair ``j`` holds bank A and bank B macro ``j`` (lanes ``16j`` to ``16j+15``) and is centred under the quarter of the row that holds those lanes. Both macros of a pair are turned so that their write-control met3 pins (``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``) face up to the row and their read-address met3 pins (``addr1[6:2]``, ``csb1``) face down to the output channel.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Write edge (met4)
     - Read edge (met4)
   * - bank A macro ``j``, ``u_census_left`` line buffer
     - R270
     - left
     - right
   * - bank B macro ``j``, ``u_census_right`` line buffer
     - MYR90 (R270 mirrored about the vertical axis)
     - right
     - left

The read edges of a pair face each other across the pair's 71.1 um channel. The traceback reads one bank at a time, chosen by the address, and each step of its loop selects one lane's pointer from the registered read words. With the read edges facing, the read data of both banks of a pair (70 used pins) and their bank select meet in one channel, close to the output channel. The write edges (40 used pins each) face the channels between pairs, which the staged pointer word reaches from the row above. The pair's left edge stands 487.6 um (106 reserved pitches) from its right macro's left edge, so both keep the offset to the reserved tracks. The channels between pairs are 71.1 to 75.7 um wide, and the outer channels 37.3 and 38.4 um. The row of macros stands 112.4 um above the core's bottom edge, where each macro's met5 straps clear the core's met5 straps (Power grid).

The 64 lanes are held in lane order by one placement region each along the top of the strip, level 0 at the left, 16 lanes above each pair, and the argmin in a band above them. The two line-buffer macros stand at the lower left of the top-left region, turned as a pair with their read edges facing, about 82 um above the strip, next to the row's level-0 end, with the census logic below them. The ring logic and its pins are at the left edge above them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``core_clk``, ``core_rst_n``, ``vid_right``
     - notch bottom edge, from the inner corner
     - met2
   * - ``vid_valid``, ``vid_line_start``, ``vid_frame_start``, ``vid_left``
     - notch side edge, from the inner corner
     - met3
   * - ``disp_*``
     - bottom edge, centred
     - met2
   * - ``ring_*``
     - left edge, above the line buffers
     - met3
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - left edge, beside pair 0
     - met3

Pins stand 5.52 um apart. The order is written in the pin script and listed in the integration notes.

Power grid
~~~~~~~~~~

The cells take their supply from met1 rails. Straps of 1.6 um on met4 stand between two reserved tracks with their centre 1.5 um to the right of the left one (x = 1.96 + 4.6 k um), one pair of VDD and VSS every six reserved pitches (27.6 um), and straps of 1.6 um on met5 run horizontally every 13.6 um, VSS and VDD in turn, across the whole core except the notch. The met5 straps are the block's supply pins.

A turned SRAM takes vccd1 and vssd1 from four horizontal met4 supply stripes, 1.74 um tall, VSS and VDD within 7 um of its bottom edge and VDD and VSS within 7 um of its top edge. A core met5 strap would cross them only by chance, so a 1.6 um met5 strap is laid over each stripe. It runs the macro's width and 40 um further into the channels on both sides, where via4 joins it to the core's met4 straps of its net. On the stripe, via4 cuts stand two to each reserved pitch, at a quarter and three quarters of the pitch from a reserved track, so their met4 enclosures (1.18 um) keep 0.41 um from every reserved track. The macros' y is chosen so that each of these straps either overlaps a core met5 strap of its own net or keeps the met5 spacing of 1.6 um to every core strap. The static IR drop is judged with every SRAM at 8 mW.

Reserved tracks
~~~~~~~~~~~~~~~

The reserved met4 tracks are every fifth met4 track of the block, counted from the first met4 track of the die at x = 0.46 um from its left edge, so they stand at x = 0.46 + 4.6 k um. Outside the macro footprints each is a 0.3 um routing obstruction on met4 from the setup script onward, over the whole height of the core, so no wire, strap or pin of the block can lie on it. Over the footprints the macros obstruct met1 to met4 themselves.

Upright, each SRAM has 75 used met4 pins, 0.38 um wide, side by side along its bottom and top edges, 0.68 to 13.6 um apart within a bus. At every site offset some lie on reserved tracks: 7 at the best offset, and 9 at the offsets of the first floorplan. Such a pin is reached only by a met4 stub on its own track, because the macro's met3 obstruction starts 0.62 um inside the edge. Turned, all met4 pins stand on the macro's vertical edges, 1.06 um deep, and the router reaches each with a via3 just outside the edge. A reserved track must then stand at least 0.8 um outside each vertical edge and at least 1.21 um inside it. The macro is 90 reserved pitches and 2.54 um wide, so on the 0.46 um site grid only one offset meets both: the left edge 0.92 um to the right of a reserved track (x = 1.38 + 4.6 k um). The nearest reserved tracks then stand 0.92 um outside and 3.68 um inside the left edge, and 1.14 um outside and 3.46 um inside the right edge. Every macro of the block is placed at that offset.

Clock tree
~~~~~~~~~~

The neighbouring blocks clock their registers 3.5 ns after the ``core_clk`` pin at ss_100C_1v60, so the mean clock arrival at the block's registers is 3.5 ns within 0.1 ns, with at most 0.6 ns of skew. The tree builder makes the tree alone faster than that, and the ECO stage sets a root delay of up to two cells beside the pin on the routed tree. It reads OpenROAD's extraction of the routed layout with the kit's maximum RC rules, which sign-off also uses. The place-and-route tool's own extraction leaves out the coupling between parallel wires on different layers and read the tree 2.1% faster than sign-off (Clock extraction against sign-off), so it is not used for the clock. The ECO chooses the root delay on the parasitics of the routed layout before its own edits are routed, and routing them adds a little: in the sign-off run of commit 7e73d31 it read 3.508 ns after choosing a ``clkbuf_16``, the final layout read 3.576 ns on its own extraction and sign-off 3.580 ns, 0.020 ns inside the limit.

Clock layers and padding
~~~~~~~~~~~~~~~~~~~~~~~~

Every clock net above the leaf level routes on met3 and met4. met1 and met2 serve such a net only for pin access, so no connected met1/met2 piece of it is longer than 10 um, and at least 95% of the trunk's length lies on met3 and met4. Leaf nets may use every signal layer. The flow gives each trunk net the met3 to met4 range of its own before global routing, again before detailed routing and in the ECO, because the clock layer range that the flow sets for all clock nets together bounds only the global routes. Every cell with six or more signal pins keeps one free site on each side at every placement and legalization. The tie cell keeps one free site on each side as well.

RTL freeze
----------

The RTL is frozen at commit a419a25 with ``DISPARITY_LEVELS`` at 64. At that size synthesis gives about 28,000 cells, below the planned 35,000 at every accepted level count, so 64 is the value nearest the plan. The outline that 45% starting utilization gives for this netlist is a bounding box of 3,910.0 x 2,442.6 um with a notch of 2,080.1 x 1,147.8 um, a core of 7,162,765 um2 and a die of 9,685,369 um2 (Floorplan). Turning the SRAMs later shortened the bottom strip, which moved the notch to 1,731.4 x 1,379.0 um with the same box and die and a core of 7,162,685 um2. Later changes are made as ECOs on the frozen design.

Release 1.2
-----------

Release 1.2 adds a revision register and spare logic to the routed layout of release 1.1 as the ECO eco1. Every cell of release 1.1 keeps its place, the clock tree and the pins are unchanged, and no port is added. The RTL, bench and scripts of release 1.1 stay as they are, so that make still rebuilds its layout, and the changes to the RTL, bench and model are patches in ``eco/eco1/`` that make applies to a copy.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` at ring address 0x05 reads 0x0012, bits 7:4 the major and bits 3:0 the minor release (Interface, Registers). Each of its eight bits comes from its own ``sky130_fd_sc_hd__conb_1`` in the wrapper ``revision_tie``, which synthesis keeps, so the value is not folded into the read logic. A bit's net is on the tie cell's ``HI`` output for a 1 and on ``LO`` for a 0, so a later release changes a bit by moving that one connection in metal. The RTL carries the value as the package constant ``REVISION``.

In the layout the register is a read path only: the request decode of the RTL (a request to this node with address 0x05) and, for each of the eight low answer bits, an ``a21o`` that ORs the revision bit into the next state of the first data byte of the ring pipeline (``first_data``). The old next state is 0 for address 0x05, so the other addresses answer as before. The decode takes eight gates, the read 8 ``a21o`` cells and the value 8 tie cells, 24 cells in all, placed beside the ring's pipeline registers.

Spare cells
~~~~~~~~~~~

Spare cells stand in groups in the gaps of the rows of release 1.1. A group holds one cell of each kind below and its own tie cell. The drive of each kind is the commonest drive of its function in the netlist of release 1.1. The netlist has one 2:1 mux of each of three drives, so the spare mux takes the smallest.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area (um2)
     - Cells of the function in release 1.1, at this drive
   * - inverter
     - ``inv_1``
     - 3.75
     - 6,778, 3,118
   * - buffer
     - ``buf_2``
     - 5.00
     - 3,475, 1,646
   * - two-input NAND
     - ``nand2_1``
     - 3.75
     - 2,801, 2,656
   * - two-input NOR
     - ``nor2_1``
     - 3.75
     - 2,002, 1,769
   * - two-input AND
     - ``and2_0``
     - 6.26
     - 380, 163
   * - two-input OR
     - ``or2_0``
     - 6.26
     - 103, 44
   * - two-input XOR
     - ``xor2_1``
     - 8.76
     - 908, 862
   * - 2:1 mux
     - ``mux2_1``
     - 11.26
     - 3, 1
   * - AOI21
     - ``a21oi_1``
     - 5.00
     - 1,057, 952
   * - OAI21
     - ``o21ai_0``
     - 5.00
     - 1,819, 1,068
   * - scan flip-flop without reset
     - ``sdfxtp_1``
     - 26.28
     - 4,788, 3,776
   * - scan flip-flop with reset
     - ``sdfrtp_1``
     - 31.28
     - 270, 254
   * - clock gate
     - ``sdlclkp_4``
     - 22.52
     - 22, 12
   * - tie
     - ``conb_1``
     - 3.75
     - 52, 52

A group takes 142.6 um2. Every input of a spare is on the ``LO`` output of its group's tie cell, which keeps every output still: a register's clock is low, the reset of the flip-flop with reset is held, and the clock gate's clock and enable are low. Every output is open. The spares are in no scan chain, keep the padding rule like every other cell (the flip-flop with reset and the tie cell keep a free site on each side), and are marked so that no repair moves, sizes or removes them. Their instance names are ``spare_GGG_KIND`` (for example ``spare_017_flop_reset``), and the group's tie net is ``spare_GGG_low``.

Every logic cell must have a spare of every kind within 150 um, Manhattan distance between cell centres. The groups are found on the placed cells of release 1.1: the logic cells are counted in 10 um bins, and groups are chosen one at a time, each where it covers the most bins not yet covered within 130 um, among the bins that hold free sites. The 20 um held back leaves room for the spread of a group's cells around its centre. Each group's cells are then placed on the free sites nearest its centre, largest first, and a further group is placed at any logic cell that is still farther than 150 um from a spare of some kind. On release 1.1 this gives 130 groups and 3 further ones, 133 groups of 1,862 cells and 18,971 um2, which is 5.1% of the standard-cell area. The estimate of about 80 groups counted the main logic regions only. The buffers that stand beside every SRAM input since release 1.1, along all the macros' edges, and the port buffers along the die's edges need groups of their own.

The change on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Make rebuilds the final layout of release 1.1 and stops unless its DEF has the SHA-256 that the run record of release 1.1 gives. The ECO then removes the fill under the spare groups, places them at the planned sites, places the revision cells beside the cells that they connect, with every cell of release 1.1 locked, and connects the new nets. Nets of release 1.1 that gain a pin lose their wires. Global and detailed routing then run incrementally, with the clock trunk nets on their met3 to met4 range and the reserved-track obstruction of the floorplan in place, and the rows are filled again. Repair runs on the extracted parasitics of that layout at both corners. It fixes slew, capacitance and fanout, and setup or hold only where they fail, and never sets the root delay again, which belongs to the frozen clock tree.

No cell of release 1.1 moves, because every one of them is locked while the revision cells are legalized, the spares take only sites that fill held, and repair adds cells but moves none. The timing, clock tree and pin places of release 1.1 therefore carry over, and only the nets that gain a pin and the neighbours that the router moves aside are routed again. The core_clk insertion delay moves by a few picoseconds where the router reroutes clock nets beside the new cells, and the project's clock-tree check judges it on the ECO's own extraction.

Release 1.3
-----------

Release 1.3 adds the status bit ``unknown_address`` (``STATUS`` bit 6) and raises ``REVISION`` to 0x0013, as the metal-only ECO eco2 on the routed layout of release 1.2. Spare cells of release 1.2 and new wires and vias make the whole change. No cell is added, moved, removed or resized, and the base layers of release 1.2 are kept, fill included. The patches of the RTL, bench and model are in ``eco/eco2/`` and make applies them after those of eco1 to a copy of its own.

Unknown-address bit
~~~~~~~~~~~~~~~~~~~

A request to this node with an address above 0x05 sets the bit, a ``STATUS`` write with data bit 6 set and a ring reset clear it, and every other cycle holds it (Interface, Registers). In the RTL it is the register ``unknown_address`` of ``register_ring``, whose next state is

.. code-block:: text

   unknown_address_next = unknown_request | (unknown_address & ~(status_write & ring_in_data[6]))
   unknown_request      = node_request & (address > 0x05)

and the ``STATUS`` answer carries ``unknown_address_next`` in bit 6, the value after the request as for every register. A set and a clear can never meet, because each needs a request and requests are at least four ring cycles apart.

The bit's register needs a clock edge on every request that can set it. The ring's register gate opens only on ``write_request`` and in reset, so a register behind it would miss a read of an unknown address (design review DR-21). The register therefore takes an ungated ``ring_clk`` leaf net, and its next state holds the bit between requests. It is reset asynchronously by the ring domain's reset, the net that resets the ring pipeline registers, so that a core reset leaves it. It is a scan register of the ring chain like the others.

The change in metal
~~~~~~~~~~~~~~~~~~~

The ECO starts from the rebuilt final layout of release 1.2, which make compares with the SHA-256 recorded in the run record of release 1.2 before any edit (design review DR-22). A plan script finds every object by name or by query. The ring registers are found by name. The decode nets of release 1.2 that the change reuses are found by their function: the script simulates the combinational logic of the netlist on 2,048 random requests, each with one of the request's conditions broken in about a third of them, and takes the nets that equal the node request, its complement, the ``STATUS`` write, the address 0x04 and the OR of address bits 7 to 4. The proof of the final netlist against the resynthesized RTL then stands for the choice. The spares are taken from the groups nearest the answer register ``first_data[6]``, each only where the unused spares of its kind keep every logic cell within 150 um.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Cell
     - Inputs
     - Output
   * - address bits 7 to 3 zero
     - ``spare_114_nor2``
     - ``nor2_1``
     - ``second_data[3]``, OR of address bits 7 to 4
     - ``unknown_address_upper``
   * - address bits 2 and 1 not both set
     - ``spare_112_nand2``
     - ``nand2_1``
     - ``second_data[2]``, ``second_data[1]``
     - ``unknown_address_pair``
   * - request to an address above 0x05
     - ``spare_112_aoi21``
     - ``a21oi_1``
     - the two above, complement of the node request
     - ``unknown_request``
   * - clear, inverted
     - ``spare_110_nand2``
     - ``nand2_1``
     - ``STATUS`` write, ``ring_in_data[6]``
     - ``unknown_clear_n``
   * - bit kept
     - ``spare_112_and2``
     - ``and2_0``
     - ``unknown_address``, ``unknown_clear_n``
     - ``unknown_hold``
   * - next state
     - ``spare_114_or2``
     - ``or2_0``
     - ``unknown_request``, ``unknown_hold``
     - ``unknown_address_next``
   * - register
     - ``spare_112_flop_reset``
     - ``sdfrtp_1``
     - ``unknown_address_next``, ring clock leaf, ring reset, ring chain
     - ``unknown_address``
   * - request to ``STATUS``
     - ``spare_110_and2``
     - ``and2_0``
     - address 0x04, node request
     - ``unknown_status_select``
   * - answer bit 6
     - ``spare_112_mux2``
     - ``mux2_1``
     - ``revision_read[6]``, ``unknown_address_next``, select
     - ``unknown_answer``, into ``first_data[6]``

Nine of the 1,862 spares are used, from groups 110, 112 and 114. The address decode is ``(a7 | a6 | a5 | a4 | a3) | (a2 & a1)``, which within the node request gives every address above 0x05, because 0x06 and 0x07 are the only ones below 0x08 with bits 2 and 1 both set. For a request to ``STATUS`` the answer's bit 6 is the next state, and otherwise the mux passes the answer of release 1.2, whose bit 6 is 0 for ``STATUS``. ``REVISION`` bit 0 moves from the ``LO`` to the ``HI`` output of its own tie cell ``u_revision_tie.g_bit[0].u_cell``.

The register's clock pin moves from its group's tie net to ``clknet_leaf_2_ring_clk``, its reset pin to the ring reset net of the nearest ring register, and its scan pins into the ring chain between ``transfer_clear_mask[2]`` and ``transfer_clear_mask[3]``, the link on the ungated ring clock that the register lengthens least (by 110 um), away from the synchronizers so that no first stage drives more than its second. Its scan enable is that of the next flip-flop of the chain. The ring chain grows from 133 to 134 flip-flops. Every other spare keeps each input on its group's tie net and its output open.

The connections change on 27 nets: 9 new ones and 18 of release 1.2 that gain or lose a pin (among them the three groups' tie nets, the ring clock leaf, the reset and scan-enable nets and the chain link). Those 27 are routed on met1 to met4 in a scratch copy of the edited layout, in which each of the other 40,392 nets is a special net with its wires as fixed shapes, so that the router can move none of them. The routed nets are then spliced into the edited layout, whose other lines stay as they were, so that every other net, clock nets included, keeps its wires. The reserved-track obstructions are part of the layout and stay in place. No cell changes, so the repair is by metal and spare buffers alone, and timing through every used spare met without one.

Derivative ``kidwelly_sde48``
-----------------------------

``kidwelly_sde48`` is the same function at 48 disparity levels, a second hard block for a chip whose depth range is narrower. It keeps the column rate, the ports, both clocks, both modes, the register map of release 1.3 and every target of the requirements, and has eight SRAMs and a smaller outline. Its first release will be release 2.0.

One source
~~~~~~~~~~

Both blocks come from the RTL of the main line, which carries the changes of releases 1.2 and 1.3 folded in from the patches of ``eco1`` and ``eco2``. The define ``KIDWELLY_SDE48`` chooses the block. With it the top module is ``kidwelly_sde48``, ``DISPARITY_LEVELS`` is 48 and ``REVISION`` is 0x20, and without it the top is ``kidwelly_sde`` with 64 levels and 0x14 (0x13 until release 1.4). No unit is copied and no wrapper is used, so every instance below the top has the same path in both blocks, and the floorplan, constraints, crossings and checks find the same names. The testbench, the four-state testbench and the model take the block from the same define.

The layouts of releases 1.1 to 1.3 keep rebuilding. Their patches apply only to the sources of release 1.1, so the RTL, testbench, model and design description of release 1.1 stay as a frozen tree, ``release_1_1/``, which the release 1.1 configuration names and both patched copies start from. Steps added to the flow for the derivative run only under the derivative's block settings. Make compares each rebuilt release layout with the SHA-256 of its run record (design review DR-23).

The main line's synthesis at 64 levels is proved equivalent to the synthesis of release 1.3's patched copy. At commit e23289f both synthesized netlists have 27,408 cells and are the same file, and the equivalence checker proves them equal. From release 1.4 the reference carries one more patch, which sets ``REVISION`` to 0x14 (Release 1.4, Function), and the proof runs in ``build/fold``.

Sizes at 48 levels
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - 64 levels
     - 48 levels
   * - levels and disparity before the offset
     - 0 to 63, -32 to +31
     - 0 to 47, -24 to +23
   * - ``disp_value`` with the offset (-32 to +31)
     - -64 to +62
     - -56 to +54
   * - ACS lanes and clock-gated groups of eight
     - 64, 8
     - 48, 6
   * - path-cost spread, levels - 1 times 71
     - 4,473
     - 3,337, below 2^13, so the 14-bit costs compare exactly
   * - pad steps after a line (``DISPARITY_LEVELS/2``)
     - 32
     - 24
   * - pointer macros, two banks
     - 8 (``u_bank_a_0`` to ``_3``, ``u_bank_b_0`` to ``_3``)
     - 6 (``u_bank_a_0`` to ``_2``, ``u_bank_b_0`` to ``_2``)
   * - pointer word per column
     - 128 bits
     - 96 bits
   * - SRAMs in all
     - 10
     - 8
   * - ``REVISION``
     - 0x0013
     - 0x0020

Macro ``j`` of each bank holds lanes ``16j`` to ``16j+15``, lane ``16j+i`` in bits ``2i+1:2i``, and the banks hold addresses 0 to 511 and 512 to 959 as at 64 levels. The traceback's level has 6 bits in both blocks. At 48 levels it stays on lanes 0 to 47, because lane 0 has no lower neighbour and lane 47 no upper one. A corrupted pointer word that steps past either edge keeps the level, and the 16 lanes that the field can name beyond the 96-bit word read as match (Traceback and output), so every read of the word has a defined result and the equivalence proof takes no unknown as a don't-care (design review DR-27).

The column stream moves as in Pipeline and latency, with 24 lookahead steps in place of 32:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
     - Unit
   * - 0 to 5
     - as at 64 levels, up to the transport to the row's level-0 end
     - ``video_input``, ``census``, ``census_align``
   * - 6 to 29
     - lookahead, one pad step per edge, the last step in a copy for each lane group
     - ``census_align``, ``acs_array``
   * - 30
     - Hamming cost
     - ``acs_array``
   * - 31
     - recursion of the last column, its backpointers out
     - ``acs_array``
   * - 32 to 34
     - argmin over the levels
     - ``level_argmin``
   * - 35
     - transport to the traceback
     - ``traceback``
   * - 36
     - traceback loop holds the last column
     - ``traceback``
   * - 37
     - output register, first disparity on the ports
     - ``traceback``

A line's first disparity is on the ports after edge 37, 13 + 24 edges after its last pixel pair, and the renderer samples it at edge 38, within the limit of 48. The testbench measures 38 (figure ``output_latency``) and one column per cycle.

Cell count
~~~~~~~~~~

The first synthesis of the derivative, at commit 7bb7ef2, gave 21,205 cells, 4,029 of them registers. With the bounded traceback of commit 4ae019a (design review DR-27) synthesis gives 21,459 cells with the same 4,029 registers, and sign-off's size check counts 21,451. The plan scaled the planned 35,000 cells by the level count to about 26,000. Release 1.1 gave 27,992 cells at 64 levels, and scaling that figure gives about 21,000, which the derivative meets. The level count sets the size, which is neither padded nor cut.

Floorplan
~~~~~~~~~

At its RTL freeze the outline was derived as for ``kidwelly_sde`` (Floorplan), from the cell area with every flop in its scan form, the eight macros and the taps, at 45% utilization, aspect ratio 1.6 and a notch of a quarter of the box. The outline is now fixed. The block settings give the flow its core box and notch width, so a later change of the cell count moves the starting utilization and not the outline. The table gives the outline and the figures of the layout of release 2.0.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cell area at the floorplan
     - 238,387 um2 (237,894 um2 at the RTL freeze of commit 7bb7ef2)
   * - macro area
     - 8 x 683.1 x 416.54 um, 2,276,308 um2
   * - core
     - L of 5,711,548 um2 in a box of 3,490.94 x 2,181.44 um
   * - bottom strip
     - 1,063.5 um high, as at 64 levels
   * - notch
     - 1,702.92 x 1,117.92 um at the top right, no rows, cells, power or wires
   * - die
     - box of 3,511.18 x 2,203.20 um (ratio 1.59), L of 5,832,103 um2
   * - starting utilization
     - 44.977% (44.969% at commit 7bb7ef2), final 46.170% with the spares and the flow's buffers

All eight macros are turned, each with its left edge 0.92 um right of a reserved track. The bottom strip holds, from the bottom edge up, the output channel with ``traceback`` and the ``disp_*`` pins, the three pointer pairs, pair ``j`` under lanes ``16j`` to ``16j+15`` with the facing edges of release 1.1, a 30 um channel and the 48-lane ACS row in lane order, level 0 at the left. The three pairs spread over the width of the core, so the channels between them are 259.7 um wide, against 71.1 to 75.7 um at 64 levels, and the channel inside each pair keeps its 71.1 um. The line buffers stand at the lower left of the top-left region next to the row's level-0 end, with the census logic between them and the row, the ring logic at the left edge and the video input registers at the notch's inner corner. The pins keep their edges: video input on the two notch edges, disparity output on the bottom edge centred on the block, ring and test on the left edge. The derivative has its own integration notes with the outline's vertices and the pin order.

The lanes and the argmin are held in lane order by one placement region each during placement, as at 64 levels. The derivative drops the regions once its cells are placed, before the spares and the clock tree, because legalization kept every clock buffer out of them (Clock tree). The power grid, the macros' met5 straps, the reserved-track obstruction, the clock-layer rule and the padding rule are those of ``kidwelly_sde``. The scan chains are nine, eight on ``core_clk`` and one on ``ring_clk``, each at most 700 flip-flops.

Clock tree
~~~~~~~~~~

The root delay is chosen as for ``kidwelly_sde`` (Clock tree). In the first layout of the derivative the tree builder placed every buffer of the ``core_clk`` tree in the 30 um channel between the pointer macros and the ACS row, because legalization keeps cells that are not members of a placement region out of it, and the lane and argmin regions fill the row. The leaf buffers of the argmin registers stood up to 263 um below them, and the project's clock check read 0.666 ns of skew on sign-off's extraction. Moving the leaf buffers into the regions of their registers lengthened the nets above them and made it worse (0.825 ns in the flow's reading). With the regions dropped after placement the tree is built among the cells, and the flow's reading of the layout of commit e07dbd2 is 3.492 ns of mean insertion and 0.366 ns of skew. Its ECO stage set a ``clkdlybuf4s15_2`` as root delay. In the layout of release 2.0 the ECO stage set a ``clkdlybuf4s18_1`` (flow's reading 3.484 ns), and the project's clock check on sign-off's extraction reads 3.511 ns of mean insertion and 0.304 ns of skew.

Spare groups
~~~~~~~~~~~~

``kidwelly_sde48`` carries spare groups from its first layout. They have the kinds, cells, names, tie nets and connections of release 1.2 (Spare cells) and the same 150 um rule, and the place stage of the flow places them after the repair and legalization passes and before the clock tree. The scan chains are stitched at global placement, before the spares exist, so no spare is in a chain.

The stages after placement add cells that did not exist when the groups were placed: port and hold buffers beside the pins, clock buffers, and buffers on long wires between placed cells. The first layouts of the derivative had such cells up to 183 um from a spare when only the placed cells were covered. The plan therefore covers the placed logic cells, the signal pins and the rows around them. The rows are counted in 10 um bins, and a row bin counts when it lies within 110 um of a bin that holds a placed cell or a pin. In the first closure run of release 2.0 every cell that the later stages added stood within 105 um of a cell of the placed layout, because repair and the clock tree buffer the wires between placed cells and pins. The spare check on the final layout stays the judge of the rule. Each group is centred on the bin that covers the most bins not yet covered within 130 um. The cells of a group start in three rows around its centre, largest first, and are then legalized with every other cell locked, so no logic cell moves. The flow then measures the distance from every logic cell and from a point every 10 um along the middle of each counted row bin to the nearest spare of each kind, and adds a group at the farthest point until every kind is within 145 um. The spare check on the final layout judges the 150 um rule.

The first pass covered every bin of every row. Both covers were built from the RTL of release 2.0 and judged by the spare check on their final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Every row bin
     - Row bins within 110 um (release 2.0)
   * - groups (planned and added by the fix loop)
     - 227
     - 201 (177 and 24)
   * - spare cells
     - 3,178
     - 2,814
   * - spare area and share of the standard cells of the final layout
     - 32,379 um2, 11.62% of 278,650 um2
     - 28,670 um2, 10.32% of 277,788 um2
   * - farthest logic cell of the final layout from a spare of each kind
     - 144.08 um (``sdlclkp``)
     - 144.06 um (``sdfxtp``)

The first pass of commit e07dbd2 had 232 groups and 11.5%. The share stays about twice that of release 1.2 (5.1%), because release 1.2 placed its groups on the routed layout, where every cell already stood, while the derivative covers the rows around its cells for the cells that the later stages add (design review DR-32).

RTL freeze
~~~~~~~~~~

The derivative's RTL was frozen at commit 7bb7ef2, the main line with the define ``KIDWELLY_SDE48``. The outline that 45% starting utilization gives for it is the one above: a die box of 3,511.18 x 2,203.20 um (7,735,832 um2 with the notch) with a notch of 1,702.92 x 1,117.92 um, a core of 5,711,548 um2 and a die of 5,832,103 um2. The RTL changed once after the freeze, at commit 4ae019a, for design review DR-27: the traceback's reads past the row got a defined result. The 64-level synthesis is unchanged by it, and the outline stays that of the freeze. The RTL of release 2.0 is frozen at that commit. Later changes to the RTL need a reason from a report, a review finding or a failing test.

Release 1.4
-----------

Release 1.3 can take no further metal-only change. Its unused spares reach the farthest logic cell at 149.98 um against the 150 um rule, its ``core_clk`` insertion delay is 3.584 ns, 16 ps inside its window, and it is built from the frozen release 1.1 tree through two patch chains. Release 1.4 therefore builds the base layers again from the main line at 64 levels, which already carries the function of release 1.3, with the derivative's flow, and renews the spares and the clock margins. The block and its level count are unchanged, so the release number stays 1.x and ``REVISION`` reads 0x0014, major 1 standing for the 64-level block.

What the chip top sees
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 replaces release 1.3 at the chip top with no change there. The block name, the outline (the die box and notch of release 1.1), every pin's name, layer, shape and place, the pin order, the met5 straps, the clocks, the port budgets and the reserved met4 tracks are those of release 1.3. The hand-off abstract is compared with that of release 1.3 in the macro's size, origin and symmetry, every pin's shapes, the supply shapes on met5 and the obstructions on every layer with their reserved-track openings, as geometry. Only the pins' antenna lines are left out. The comparison must fail on a copy with one pin moved by one track and on a copy with one reserved opening closed (design review DR-38). The timing views, the netlist and parasitics, the spare list, the scan chain order and the pins' antenna data differ, as the release 1.4 integration notes list.

Function
~~~~~~~~

The RTL, testbench and model are those of the main line at 64 levels. The only change of function against release 1.3 is ``REVISION`` 0x0014. The traceback's bound on the level field is inactive at 64 levels, where every value of the 6-bit field is a lane. The fold proof stays a make rule that runs again whenever the main line's RTL changes. Its reference is release 1.3's patched copy with one more patch that sets ``REVISION`` to 0x14, so the proof shows that ``REVISION`` is the only change. With bit 6 of ``REVISION`` altered as well (0x54) the same proof must end not equivalent (design review DR-35). The testbench types 0x0014 and fails on 0x0013, a fault of the configuration. The final netlist of release 1.4 is proved equivalent to the main line's RTL with unknowns free.

Flow and block setting
~~~~~~~~~~~~~~~~~~~~~~

The respin has a block setting of its own, ``blocks/kidwelly_sde_main.mk``, which names the top module ``kidwelly_sde`` apart from the setting's name (design review DR-34). Synthesis, the proofs, the hand-off file names and the abstract's macro read ``kidwelly_sde``, and the build folder is ``build/kidwelly_sde_main``. The fold proof runs in ``build/fold``. The release 1.1 setting, ``blocks/kidwelly_sde.mk``, is unchanged, and eco1 and eco2 follow it. Each step that the respin adds runs only under its setting, and the recorded final layouts of releases 1.1, 1.2, 1.3 and 2.0 rebuild unchanged.

The setting gives the core box of release 1.1 (3,910.00 x 2,442.56 um) and its notch width (1,731.44 um), so the die box is 3,930.24 x 2,464.32 um and the notch 1,731.44 x 1,379.04 um whatever the cell count. The floorplan is that of release 1.1: turned macros at the reserved-track offset, the eight pointer macros under their lane groups and the line buffers in the top-left region next to the row's level-0 end. Starting utilization is 44.974% against the planned 45% (own check, 45.012% in the floorplan's own estimate). The derivative's steps apply: the lane and argmin regions are dropped after placement, before the spares and the clock tree, and the spare groups and revision tie cells are placed before routing.

One step is new. During placement the ``traceback`` cells are held in a region in the channel between the two middle pointer pairs, from the bottom of the core to the middle of the macros (x 1,934.72 to 1,994.38 um, y 10.88 to 464.78 um), where release 1.1's placement had put them. Without it the placement put the traceback's level and pointer registers under the ACS row, about 1 mm further from the lane select of the pointer word, and the loop from ``level`` through the pointer word to ``pointer`` missed setup by 1.099 ns with ideal clocks. With the region the placement meets setup by 0.184 ns. The region is dropped with the others.

Clock window
~~~~~~~~~~~~

``core_clk`` insertion must lie between 3.45 and 3.55 ns on the signed-off layout, so that half of the 0.1 ns window stays for later metal-only changes, with at most 0.6 ns of skew and the trunk above the leaf level on met3 and met4 (design review DR-36). The window is part of the block setting and is passed to the project's clock check. Releases 1.1 to 1.3 and 2.0 keep 3.5 ns within 0.1 ns. The ECO stage chooses the root delay before its own repair and routing, which move the mean arrival by up to 0.07 ns, so the respin adds a stage after it. The stage reads OpenROAD's extraction of the ECO stage's layout, chooses the root delay cell's size again (or, with none, the size of the tree's root inverter, and then tries one delay cell), and routes the clock pin's net and the changed cells' nets again. In the layout of release 1.4 the ECO stage set a ``clkbuf_2`` for 3.518 ns, its routing moved the mean arrival to 3.563 ns, and the trim stage chose a ``clkbuf_4`` (3.502 ns on the old wires, 3.515 ns on the extraction of the trimmed layout). The project's clock check on sign-off's extraction reads 3.519 ns of mean insertion (3.395 to 3.709 ns at the registers) and 0.314 ns of skew.

Spare cover
~~~~~~~~~~~

Every logic cell of the final layout must have an unused spare of every kind within 150 um. The groups are those of release 1.2, placed as in the derivative (Derivative ``kidwelly_sde48``, Spare groups), with one addition. The plan also counts the row bins within 110 um of both L-shaped routes from each driver to each load farther than 110 um away, because repair after the spares are placed buffers such wires in empty rows. The first respin layout, without them, had a buffer on a wire across the empty top-left region 470 um from the nearest placed cell, 194.66 um from a clock-gate spare, and failed the spare check. With them the plan covers 118,197 row points instead of 98,647.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1)
     - ``kidwelly_sde48``, release 2.0
     - Release 1.4
   * - groups
     - 133
     - 201
     - 243
   * - share of the standard-cell area
     - 5.1%
     - 10.3%
     - 9.44% (34,661 um2 of 366,996 um2)
   * - farthest logic cell from a spare of its kind
     - 149.98 um in release 1.3
     - 144.06 um
     - 143.57 um (``o21ai``)

The farthest logic cell of each kind in release 1.4 stands at 142.94 um (``inv``), 140.46 um (``buf``), 140.81 um (``nand2``), 138.68 um (``nor2``), 140.52 um (``and2``), 141.07 um (``or2``), 142.96 um (``xor2``), 143.04 um (``mux2``), 141.51 um (``a21oi``), 143.57 um (``o21ai``), 141.73 um (``sdfxtp``), 143.17 um (``sdfrtp``), 143.41 um (``sdlclkp``) and 142.48 um (``conb``). The share is nearly twice release 1.1's, because release 1.2 placed its groups on the routed layout where every cell already stood, while the respin covers the rows around its cells and wires for the cells that later stages add.

Speed grade ``kidwelly_sde_100mhz``
-----------------------------------

The speed grade is release 1.4 with ``core_clk`` at 100 MHz (10.0 ns), for chips whose lines of 1,200 core cycles run faster than 67.5 kHz. At 100 MHz the block carries such lines at up to 83.3 kHz. The RTL, testbench, model, outline, pins and abstract are those of release 1.4, so the grade takes the same place at the chip top, and only its layout and timing views are new. It is numbered release 3.0, a part of its own beside release 1.4, which stays the 81 MHz part. ``REVISION`` reads 0x0014, as in release 1.4, because the function is the same, and the grade is known at the chip level, not from a register.

What the chip top sees
~~~~~~~~~~~~~~~~~~~~~~

The abstract must equal release 1.4's in outline, every pin's layer and shape, the met5 shapes and the met1 to met4 obstructions with their reserved openings, and the comparison of design review DR-38 runs against release 1.4's abstract with its two failing cases. The timing views, the SDC for the chip top, the spare list and map, the scan chain order and the antenna data differ. The port budgets stay in nanoseconds, because they stand for the neighbours' own delays and the wires across the chip, which do not shrink with the clock.

.. list-table::
   :header-rows: 1

   * - Clock or port
     - Release 1.4
     - Speed grade
   * - ``core_clk``, functional
     - 12.345 ns
     - 10.0 ns
   * - ``ring_clk``, functional
     - 40 ns
     - 40 ns
   * - both clocks, scan shift
     - 50 ns
     - 50 ns
   * - ``vid_*`` input delay
     - 4.9 ns
     - 4.9 ns, leaving 4.7 ns after the 0.4 ns uncertainty
   * - ``disp_*`` output delay, 20 fF
     - 6.2 ns
     - 6.2 ns, leaving 3.4 ns
   * - ``ring_*`` input and output delay
     - 18 ns
     - 18 ns
   * - other ports, share of the period
     - 40%
     - 40%
   * - crossing bounds (``set_max_delay -ignore_clock_latency``)
     - 12.0 ns
     - 9.7 ns
   * - ``core_clk`` insertion, skew
     - 3.45 to 3.55 ns, at most 0.6 ns
     - the same

The crossing bounds are at most one core period and keep the share of the period that 12.0 ns is of 12.345 ns. The grade has its own mode constraints, which set the functional period and the bound on the shared constraint files, so no other release's constraints, netlist or layout change.

Function at 100 MHz
~~~~~~~~~~~~~~~~~~~

Throughput stays one column per cycle and the latency 46 cycles. Every count that rests on the ratio of the two clocks holds at 100 MHz against 25 MHz. The quiet window keeps 12 cycles, and ready stays low for at least 140 ns after a core reset, against the 40 ns ring period that must see it (Settings handshake). The earliest capture after a core reset is the 29th core edge, and the testbench starts a frame on the 28th to see the defaults. Because 40 ns is exactly four core periods, a testbench with a 40 ns ring clock would meet the core in a single phase, so the testbench stretches the ring period to 40.037 ns in every run, which moves its edges through every phase of the core period.

Timing budget at 10.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~

With 0.4 ns of setup uncertainty and about 0.5 ns of setup time, a register-to-register path at the slow corner has about 9.1 ns of data path, clock-to-output included, before clock skew. Three loops and one half-period path set the grade's timing.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 10.0 ns
     - Note
   * - ACS loop, a lane's cost through its add-compare-select back to its own and its neighbours' costs
     - about 9.1 ns
     - a loop, so clock skew cannot help it; release 1.4's data path was 10.09 ns, of which six full-adder carries took 5.7 ns
   * - argmin first stage, the lane costs to ``u_level_argmin.first_cost``
     - about 9.0 ns
     - one-way, so useful skew at the capture can add up to the 0.29 ns left under the 0.6 ns skew limit
   * - traceback step, ``level`` and ``pointer`` through the lane select of the pointer word back to themselves
     - about 9.1 ns
     - a loop whose select reaches the pointer words of all four pointer pairs
   * - SRAM read, macro output after the falling edge to ``read_word``
     - about 4.5 ns
     - half a period less the macro's delay (5.6 ns at 12.345 ns), timed with the typical-only view and its 10% derate, so an estimate

Cell area of the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is release 1.1's, and the starting utilization counts the macros, so half a point of utilization is about 35,800 um2 of the 7,162,685 um2 L-shaped core. The floorplan check holds the starting utilization within half a point of 45%, so the standard cells can grow by about 9% over release 1.4's before the outline is full. The grade is synthesized against 8.5 ns for its loops, where every other block is synthesized against 10.0 ns. That gives 29,743 cells with the ten SRAMs (release 1.4: 27,823) and 284,934 um2 of standard cells (release 1.4: 275,891 um2, 3.3% more), for a starting utilization of 45.138% (45.10% in the floorplan check).

Traceback region of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade holds in the traceback region, beside the traceback's registers, the logic in front of its ``level`` and ``pointer`` registers, back to the registers that feed it (201 cells). The lane select of the pointer word then stays in the middle channel, and the traceback step no longer crosses the block; only the pointer words, which are registers, travel from the four pointer pairs to the channel, with a whole period to do so. Without it the placement spread the select over the four pointer pairs, and the step at 10.0 ns ran about 3 mm of wire for a data path of 11.3 ns.

Power and IR drop
~~~~~~~~~~~~~~~~~

Power rises with the clock, from 166.6 mW in release 1.4 to an estimated 206 mW. For the IR-drop limit each SRAM is taken at 9.9 mW, the specification's 8 mW scaled from 81 to 100 MHz, and the static drop must stay within 2.5% on each rail.

Closure of the grade
~~~~~~~~~~~~~~~~~~~~

The grade's layout is release 1.4's flow on the grade's placement: the clock tree with repair on its estimate, global routing with repair, antenna repair and detailed routing, the ECO stage on the extracted routing with the root delay and hold repair at 50 ps, and the trim of the root delay, each stage saved as a database at eight threads. The loops closed by repair after the clock tree: the sizing there took the ACS loop from -0.698 ns with ideal clocks to +0.318 ns with the tree, and the argmin's first stage from -0.665 ns to +0.380 ns, so no useful skew was spent and no lane group was held tighter. Sign-off of the layout of commit b9a17fa gave +0.412 ns of setup at ss_100C_1v60 in ``func`` and +2.162 ns in ``shift``, +0.100 ns of hold at ff_n40C_1v95, a ``core_clk`` insertion of 3.532 ns with 0.264 ns of skew, 208.8 mW, and static drops of 0.031% on VDD and 0.398% on VSS with each SRAM at 9.9 mW (run record "Speed grade, closure").

The grade's hand-off has its own timing views at 10.0 ns, constraints for the chip top, spare list and map, scan chain order and integration notes (Kidwelly-SDE speed grade integration notes). Its abstract equals release 1.4's.
