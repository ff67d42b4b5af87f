Kidwelly-SDE interface
======================

This is what is seen at the ports and registers of ``kidwelly_sde`` (64 disparity levels) and of its derivative ``kidwelly_sde48`` (48 levels). Both blocks have the same ports, clocks, modes and register map, and differ only in the level count, the disparity range and ``REVISION``. The function behind it is in the specification. Every output is registered, and every output other than a valid strobe is 0 in a cycle in which its valid strobe is low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 81 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``vid_valid``
     - in
     - 1
     - ``core_clk``
     - a pixel pair is present
   * - ``vid_frame_start``
     - in
     - 1
     - ``core_clk``
     - first pair of a frame, read only with ``vid_valid``
   * - ``vid_line_start``
     - in
     - 1
     - ``core_clk``
     - first pair of a line, read only with ``vid_valid``
   * - ``vid_left``
     - in
     - 8
     - ``core_clk``
     - left luma
   * - ``vid_right``
     - in
     - 8
     - ``core_clk``
     - right luma
   * - ``disp_valid``
     - out
     - 1
     - ``core_clk``
     - a disparity is present
   * - ``disp_frame_start``
     - out
     - 1
     - ``core_clk``
     - first disparity of the first output line of a frame
   * - ``disp_line_start``
     - out
     - 1
     - ``core_clk``
     - first disparity of a line (its last column)
   * - ``disp_value``
     - out
     - 7
     - ``core_clk``
     - signed disparity, level - ``DISPARITY_LEVELS``/2 + offset
   * - ``disp_occluded``
     - out
     - 1
     - ``core_clk``
     - the path entered this column from a neighbour level
   * - ``disp_column``
     - out
     - 10
     - ``core_clk``
     - column index, descending within a line
   * - ``disp_row``
     - out
     - 11
     - ``core_clk``
     - row of the line within its frame, counting dropped lines
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_in_start``
     - in
     - 1
     - ``ring_clk``
     - the byte is a packet header
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring byte is present
   * - ``ring_out_start``
     - out
     - 1
     - ``ring_clk``
     - the byte is a packet header
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test modes, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     - per chain
     - chain inputs, 0 to 7 on ``core_clk``, 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - per chain
     - chain outputs, tied low in the RTL

Video input
-----------

A pixel pair is sampled at every rising edge of ``core_clk`` with ``vid_valid`` high. There is no backpressure. A line is ``line_length`` consecutive or non-consecutive valid pairs from a line start, and the next line may start at the earliest ``FLUSH_CYCLES`` (48) cycles after the last pair of a complete line. The normal input gives 960 pairs in each 1,200-cycle line.

Disparity output
----------------

A complete line gives ``line_length`` consecutive cycles with ``disp_valid`` high, columns ``line_length - 1`` down to 0. The first of them comes at most 48 cycles after the edge that sampled the line's last pixel pair. Output lines never overlap and keep the input order.

Register ring
-------------

Packets
~~~~~~~

A packet is four bytes on four consecutive cycles with ``ring_in_valid`` high, and ``ring_in_start`` high with the first byte only.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0, header
     - bit 7 write, bit 6 response, bits 5:0 node
   * - 1
     - register address
   * - 2
     - data, bits 15:8
   * - 3
     - data, bits 7:0

Every byte (with its valid and start bits) leaves on ``ring_out_*`` exactly 4 ring cycles after it arrived. A byte sampled at ring edge n is sampled by the next node at edge n+4. A packet whose response bit is 0 and whose node is ``RING_NODE`` (6'h15) is a request to this node. It is answered in place: the header leaves with the response bit set and the same write bit and node, the address unchanged, and the two data bytes replaced by the register's value after the request (after the write, for a write). Every other packet, a response to any node, and any byte sequence that is not a well-formed packet leave unchanged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Default
     - Access
   * - 0x00
     - ``PENALTY_LEFT``
     - 5:0
     - 10
     - read and write
   * - 0x01
     - ``PENALTY_RIGHT``
     - 5:0
     - 10
     - read and write
   * - 0x02
     - ``DISPARITY_OFFSET``
     - 5:0, signed
     - 0
     - read and write
   * - 0x03
     - ``LINE_LENGTH``
     - 9:0
     - 960
     - read and write, 1 to 960
   * - 0x04
     - ``STATUS``
     - 7:0
     - 0
     - read, write 1 to clear
   * - 0x05
     - ``REVISION``
     - 7:4 major, 3:0 minor
     - 0x0014 (``kidwelly_sde``), 0x0020 (``kidwelly_sde48``)
     - read only

Unused data bits read 0 and are ignored on writes. ``REVISION`` gives the block and its release, with bits 15:8 zero. The major number tells the blocks apart, and software takes the level count from it.

.. list-table::
   :header-rows: 1

   * - Major
     - Block
     - Levels
     - Disparity before the offset
     - ``disp_value`` range
     - Releases
   * - 1
     - ``kidwelly_sde``
     - 64
     - -32 to +31
     - -64 to +62
     - 0x0012 (release 1.2), 0x0013 (release 1.3), 0x0014 (release 1.4)
   * - 2
     - ``kidwelly_sde48``
     - 48
     - -24 to +23
     - -56 to +54
     - 0x0020 (release 2.0)

A write to ``REVISION`` changes nothing, starts no settings push and is answered with the value. An address above 0x05 reads 0, and a write to it is answered with 0. Such a request, read or write, sets ``unknown_address`` (``STATUS`` bit 6), changes nothing else and starts no settings push. Release 1.1 has no ``REVISION`` and answers 0x05 as an unused address, and releases 1.1 and 1.2 read ``STATUS`` bit 6 as 0. A write of ``LINE_LENGTH`` outside 1 to 960 is refused, sets ``length_refused`` and is answered with the unchanged value.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Name
     - Set when
   * - 0
     - ``short_line``
     - a line start came before the line in progress was complete; a line dropped at its line start is not in progress
   * - 1
     - ``long_line``
     - a pixel pair came after a complete line with no line start
   * - 2
     - ``early_line``
     - a line start came within ``FLUSH_CYCLES`` of the previous complete line's last pair
   * - 3
     - ``traceback_overrun``
     - a line completed while the previous traceback would still run at its hand-over
   * - 4
     - ``flag_error``
     - a frame start without a line start, or a flag without ``vid_valid``
   * - 5
     - ``unframed``
     - a line start came before the first frame start after a core reset
   * - 6
     - ``unknown_address``
     - a request to this node, read or write, had an address above 0x05
   * - 7
     - ``length_refused``
     - a ring write of ``LINE_LENGTH`` was refused

Bits 7 and 6 live in the ring domain. Each is cleared by a ``STATUS`` write with the bit set and by a ring reset, and a core reset leaves them. ``unknown_address`` is set on the ring edge that samples the last byte of the request, so every later request sees it: a ``STATUS`` read whose header arrives at least one ring cycle after that byte (the next packet at the earliest) answers bit 6 set. A request to another node, a response packet and a byte sequence that is not a well-formed packet never set it, whatever their address byte. A ``STATUS`` write is answered with bit 6 after the write, so a write with bit 6 set answers 0 there.

Bits 5:0 are set in the core and reach ``STATUS`` through two-flop synchronizers, so a read shows an event at most 3 ring cycles after it. Clearing them takes effect when the core captures the push that follows the write, and a read can show them for up to 20 ring cycles after the write.

Settings path
~~~~~~~~~~~~~

An accepted write of ``PENALTY_LEFT``, ``PENALTY_RIGHT``, ``DISPARITY_OFFSET`` or ``LINE_LENGTH`` reaches the core's pending copy within 20 ring cycles, and becomes active at the next frame start, for the line that carries it.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a push captured on the edge that samples ``vid_frame_start``
     - the frame takes the pushed values, because the active copy is loaded from the pending copy as it stands after that edge
   * - a push captured on a later edge
     - the new values wait for the next frame start
   * - two ring writes before one push
     - the push carries the register values at its start, a later write starts another push
   * - a status event whose pair is sampled on the capture edge of a clear of its bit, or on one of the two edges before it
     - the bit stays set, because the core registers an event two edges after the edge that samples its pair
   * - a line-buffer read and write
     - never on one word in one cycle (the read is one word ahead)
   * - a pointer-store read and write
     - never on one address in one cycle (the writes trail the traceback)
   * - a frame start during a running traceback
     - the traceback finishes with its own line's offset, length and mapping
   * - two tracebacks that would overlap
     - the later line is dropped (``traceback_overrun``)
   * - a line start during the flush of the previous line
     - the new line is dropped (``early_line``)
   * - ``vid_line_start`` on consecutive pairs
     - every line but the last is dropped as short
   * - a response packet addressed to this node
     - forwarded unchanged
   * - a request that sets ``unknown_address`` in the packet before a ``STATUS`` write with bit 6 set
     - the write clears the bit and answers bit 6 as 0
   * - a ``STATUS`` write with bit 6 set in the packet before a request that sets ``unknown_address``
     - the bit is set after the request
   * - a request to an address above 0x05 in the first accepted ring cycle after a ring reset
     - the request sets ``unknown_address``, as in any later cycle

Resets
------

A reset port is synchronized in its own domain. The logic stays in reset for the two rising edges after the port is released, so the first transfer that a port accepts is the one sampled at the third rising edge of its clock after the release. In test mode the ports act directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports during reset and after
   * - ``core_rst_n``
     - ``disp_valid`` is low and the other ``disp_*`` outputs are 0. Video pairs are ignored during the reset and after it until the first accepted frame start. The output resumes with the traceback of the first complete line after that. The ring continues, and its next push follows once the core is ready (within 40 ring cycles of the release).
   * - ``ring_rst_n``
     - ``ring_out_valid`` is low and ring bytes are ignored, packets in flight are lost. The registers return to their defaults. The video path runs on with its active settings. The defaults reach the core's pending copy within 20 ring cycles of the release, while the core is out of reset, and become active at the next frame start. A ring reset before the core captures the push of a ``STATUS`` write drops its clear.
