=======================================
Focus Estimator Interface Specification
=======================================

1. Overview
===========

The focus estimator (``focus_est``) takes three TDI focus planes on its west
edge, sends segment sharpness tags to the defect-detection block on its east
edge and sends one z command per patch to the focus servo on its south edge.
Configuration packets arrive on the pixel bus during line blanking, and read
data returns on the tag stream. This document gives everything that is seen at
the ports and in the registers. The arithmetic of the tags and z commands is
given in the design specification (section 3, Function).

All core-domain ports are sampled or launched on the rising edge of
``core_clk``. In the text below, "edge n after a reset" counts the rising edges
of that reset's clock after the reset input rises, starting at 1, and "the
n-th edge after" an edge counts the rising edges of ``core_clk`` that follow
it. L stands for the ``core_clk`` edge that samples the last beat of line 15
of a patch, and L+n for the n-th edge after it.

2. Ports
========

The following table lists every port. Bus bit 0 is the least significant.

=====================  =====  ======  ==========  =======================================================
Port                   Dir    Width   Clock       Function
=====================  =====  ======  ==========  =======================================================
``core_clk``           in     1       ..          Core clock, 137 MHz (7.299 ns)
``motion_clk``         in     1       ..          Motion clock, 50 MHz (20 ns), asynchronous to the core
``core_rst_n``         in     1       async       Core domain reset, active low
``motion_rst_n``       in     1       async       Motion domain reset, active low
``scan_en``            in     1       ..          Scan shift enable
``test_mode``          in     1       ..          Scan test mode: clock gates open, resets taken from the ports
``scan_in[7:0]``       in     8       see 8       Scan chain inputs
``scan_out[7:0]``      out    8       see 8       Scan chain outputs
``pixel_data[95:0]``   in     96      core_clk    Four pixels of each plane, or a configuration packet
``pixel_valid``        in     1       core_clk    The beat on ``pixel_data`` is valid
``pixel_line_start``   in     1       core_clk    The beat is the first of a line
``pixel_patch_start``  in     1       core_clk    The beat is the first of a patch
``tag_data[7:0]``      out    8       core_clk    Tag record byte
``tag_valid``          out    1       core_clk    ``tag_data`` holds a byte
``tag_last``           out    1       core_clk    The byte is the last of its record
``tag_ready``          in     1       core_clk    The east neighbor takes the byte
``z_command[17:0]``    out    18      motion_clk  z set-point, unsigned
``z_valid``            out    1       motion_clk  One-cycle pulse: ``z_command`` holds a new command
=====================  =====  ======  ==========  =======================================================

3. Pixel Bus
============

3.1 Beats and Lines
-------------------

A beat is a cycle with ``pixel_valid`` high. Cycles with ``pixel_valid`` low
carry nothing, and the markers are read only on beats. Pixel k (0 to 3) of
plane p (0 to 2) of a beat lies at ``pixel_data[32p+8k+7 : 32p+8k]``, and the
beat holds columns 4b to 4b+3 of its line, where b is the beat's position in
the line (0 to 255). A line is 256 beats, so it holds 1,024 columns.

The first beat of a line has ``pixel_line_start`` high. The first beat of a
patch has ``pixel_patch_start`` high, and a beat with ``pixel_patch_start``
high is taken as a line start whatever ``pixel_line_start`` is. A patch is 16
lines, numbered 0 to 15. Lines may follow one another with no idle cycle, and
idle cycles may also stand between the beats of a line. The block never stalls
the bus.

3.2 Framing
-----------

A line is complete when its 256th beat is taken. A patch is complete when its
line 15 is complete. The pixel front counts the following framing errors, once
for each event, in ``FRAMING_ERRORS``:

* a line start before the current line is complete;
* a line start without a patch start after a complete patch (a seventeenth line);
* a patch start before the current patch is complete.

A beat counts at most one framing error, also where it is two of the above (a
patch start inside an unfinished line of an unfinished patch). While pixel
beats are dropped, only a line start before the current line is complete
counts, so a run of extra lines after a complete patch counts once.

A framing error abandons the patch in progress. That patch issues no z command
and writes no tile, and the fit discards its partial sums and every segment
still in its pipeline. A complete patch is no longer in progress, so a
seventeenth line is counted but abandons nothing, and its patch still sends
its records and its z command. Records of segments that closed at least 24
cycles before the abandoning beat are sent. A record of a segment that closed less
than 24 cycles before it may be sent or discarded. After a framing error the pixel beats are dropped until
the next patch start, and a patch start is itself never dropped, so the patch
that it begins is processed normally. Line boundaries are tracked all the same,
so that packets are still recognised while beats are dropped.

After a core reset the pixel front is outside any line and waits for a patch
start in the same way. Beats of a line that was in progress when the reset
ended are therefore taken as packets, fail the check and are counted in
``BAD_PACKETS``.

3.3 Packets
-----------

Every beat outside a line is a packet. The following table gives its fields.

===============  =========  ===============================================================
Field            Bits       Content
===============  =========  ===============================================================
key              [95:80]    ``16'hF0C5``
opcode           [79:72]    ``8'h01`` write, ``8'h02`` read, ``8'h03`` swath start
address          [71:64]    Register address (write and read)
data             [63:32]    Write data, or the swath start fields
reserved         [31:16]    Sent as zero, ignored
check            [15:0]     XOR of the five 16-bit words [95:80] to [31:16], and ``16'h5A5A``
===============  =========  ===============================================================

A packet whose key, check or opcode is wrong is dropped and counted in
``BAD_PACKETS``. Beats between a core reset and the end of the memory clear
(section 6.1) are ignored and not counted.

A write sets the register at once. A read asks for one response record on the
tag stream (section 4.2). A swath start carries the first tile in data[8:0]
and the direction in data[9] (0 counts tiles up, 1 counts down), and its
address field and data[31:10] are ignored. It takes effect at the next patch
start, and a later swath start before that patch start replaces it.

3.4 Swaths and Tiles
--------------------

Each patch has a tile index (0 to 511), set at its patch start. The first patch
start after a swath start gets the swath's first tile. Every later patch start
steps the tile by one in the swath's direction, modulo 512, whether or not the
previous patch completed. After a core reset the tile counter is 0 and counts
up, and every patch start steps it before the patch takes it, so the first
patch after a reset has tile 1 unless a swath start sets the tile. The tap history of the predictor is cleared before the
first patch after a swath start whose first line-15 segment reaches the fit.
A patch abandoned before that point passes the clear on to the next patch.

After a core reset no tile is written and no z command is issued until a
patch that started after a swath start reaches the predictor.

4. Tag Stream
=============

4.1 Handshake
-------------

A byte moves on each rising edge of ``core_clk`` at which ``tag_valid`` and
``tag_ready`` are both high. While ``tag_valid`` is high and ``tag_ready`` is
low, ``tag_valid``, ``tag_data`` and ``tag_last`` hold. A record is never cut,
except by a core reset, which the east neighbor's receiver shares. ``tag_valid`` is low while
the core domain is in reset.

4.2 Records
-----------

Every record is six bytes, sent in the order of the following table, with
``tag_last`` high on byte 5.

======  ===================================  ==================================
Byte    Segment record                       Read response
======  ===================================  ==================================
0       ``{3'b010, segment[4:0]}``            ``8'hE0``
1       ``{7'b0, tile[8]}``                  register address
2       ``tile[7:0]``                        data[31:24]
3       confidence[7:0]                      data[23:16]
4       error[15:8]                          data[15:8]
5       error[7:0]                           data[7:0]
======  ===================================  ==================================

The fit unit sends a segment record for each segment of a patch as the
segment's final sums arrive during line 15. Records of one patch are sent in
segment order, and patches in order. The error is a two's complement number.

4.3 Buffer
----------

The tag buffer holds four segment records and, apart from them, one response
slot. A segment record arrives in the buffer at the 22nd edge after the edge
that samples the segment's closing beat, so with the stream free its first
byte is sampled at the 24th. The record being sent keeps its place until its
last byte has moved. A segment record that finds the four places full,
including one that arrives at the edge on which a place is freed, is dropped
whole and counted in ``DROPPED_TAGS``.

A register read's response takes the slot at the fourth edge after the edge
that samples its packet, so with the stream free its first byte is sampled at
the sixth. A tile read's response takes the slot as section 7.3 gives. A
response is sent next after the record that is in progress when it takes the
slot, ahead of the records still waiting. The slot stays full until the edge
that moves the response's last byte.

A read packet sampled at edge n is ignored and counted in ``IGNORED_READS`` if,
after edge n+2, an earlier read is still outstanding, that is, its response
has not yet moved its last byte. A read sampled at the edge that frees the
slot, or one or two edges before it, is therefore answered.

5. z Command
============

The predictor issues one command per patch. The command is carried into the
motion domain by a four-phase request and acknowledge on two-flop
synchronizers, with the data held in a register that does not change while
the request is high. The motion side puts the command on ``z_command`` and
pulses ``z_valid`` high for one ``motion_clk`` cycle. ``z_command`` then holds
until the next command. Both outputs are low while the motion domain is in
reset.

The error of a patch that has a swath reaches the predictor at its update
start, L+32, or L+25 for a patch whose error is forced to zero. The predictor issues the command at the
fifth edge after the update start (L+37 or L+30), the edge at which the
crossing takes it. The rules below and in section 6.2 count to this edge.

A command issued while the previous handshake is still in progress, or while
the core side sees the motion domain in reset, is dropped and counted in
``DROPPED_COMMANDS``. At the rated clocks the handshake takes under 20 core
cycles and patches are at least 4,096 cycles apart, so this happens only around
a reset or with ``motion_clk`` stopped. With ``motion_clk`` stopped, the first
command after the stop waits in its handshake and is delivered when the clock
runs again, and later commands are dropped and counted until that handshake
ends.

The latency from the ``core_clk`` edge that samples the last beat of line 15 of
a patch to the ``motion_clk`` edge that sets ``z_valid`` is at most 96 core
cycles.

6. Resets
=========

6.1 Core Reset
--------------

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. While it is low and until it is released:

* every register returns to its reset value and every counter to zero;
* the pixel front is outside any line and waits for a patch start;
* no swath is active, so no tile is written and no z command issued;
* ``tag_valid`` is low, and a record in progress is cut;
* the sending side of the z crossing is idle. Its held command word has no
  reset and keeps its value, so a request that the motion domain has already
  begun to take is completed with the right word. A command whose request has
  not reached the motion domain is lost, and no other command appears.

After the release the predictor clears both height-map banks and the swath
error memory, which takes 256 cycles. Beats sampled up to edge 259 after the
release of ``core_rst_n`` are ignored. The release reaches the synchronizer
asynchronously, and one that falls inside its recovery window before edge 1 is
taken at edge 2, which moves every later count by one edge. The beat sampled
at edge 260 may therefore be ignored, and the beat sampled at edge 261 is the
first one certain to be taken.

6.2 Motion Reset
----------------

``motion_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in the motion domain. It is also synchronized into the core
domain, where it holds the sending side of the crossing idle. While it is low,
``z_command`` and ``z_valid`` are low. A command issued before the assertion
and not yet delivered is lost and is not counted. The core domain goes on
working, and commands that it issues while it sees the motion domain in reset
are dropped and counted in ``DROPPED_COMMANDS``. The release reaches the
core-side synchronizer asynchronously and may be taken one edge late, so a
command issued from edge 4 of ``core_clk`` after the release of
``motion_rst_n`` is delivered, and one issued at edge 3 may be dropped and
counted.

6.3 Reset Length
----------------

Each reset must be held low for at least four cycles of the slower clock: 80 ns
in function mode and 160 ns in shift mode. Both resets may be asserted
together, in any order and from any state. Either may be asserted alone in the
middle of traffic.

7. Registers
============

7.1 Register Map
----------------

Registers are 32 bits wide and are reached by write and read packets. Fields
not listed read as zero. A write to a read-only or unused address is ignored,
and a read of an unused address returns zero. The counters are 16 bits wide,
stop at 65,535 and clear only on a core reset.

A read returns the counters as they stand after the second edge after the edge
that samples its packet. A bad packet and an ignored read are counted at the
third edge after the edge that samples them, and a framing error at the
second. A low-confidence patch is counted at L+25, a dropped record at the
edge at which it arrives (section 4.3), and a dropped command at the edge
after the one at which it is issued (section 5). The following table lists
the registers.

==========  =====================  ======  ==============  =================================================
Address     Name                   Access  Reset value     Fields
==========  =====================  ======  ==============  =================================================
``0x00``    ``ID``                 R       see text        ``{16'hF0C5, 8'h01, PREDICTOR_TAPS[7:0]}``
``0x01``    ``BAD_PACKETS``        R       0               [15:0] packets dropped by key, check or opcode
``0x02``    ``FRAMING_ERRORS``     R       0               [15:0] framing errors
``0x03``    ``LOW_CONFIDENCE``     R       0               [15:0] patches whose error was forced to zero
``0x04``    ``DROPPED_TAGS``       R       0               [15:0] segment records dropped in the tag buffer
``0x05``    ``IGNORED_READS``      R       0               [15:0] read packets ignored
``0x06``    ``DROPPED_COMMANDS``   R       0               [15:0] z commands dropped at the crossing
``0x10``    ``NOISE``              RW      ``0x00000000``  [15:0] Tenengrad threshold, [25:16] Laplacian threshold
``0x11``    ``WEIGHTS``            RW      ``0x00004040``  [7:0] Tenengrad weight, [15:8] Laplacian weight
``0x12``    ``CURVATURE_MIN``      RW      ``0x00000001``  [20:0] least curvature for a vertex
``0x13``    ``CONFIDENCE``         RW      ``0x00010004``  [3:0] confidence shift, [28:16] least patch weight
``0x14``    ``GAINS``              RW      ``0x00000100``  [9:0] error gain, [25:16] swath gain
``0x15``    ``Z_BASE``             RW      ``0x00020000``  [17:0] height of a tile not written since reset
``0x20``    ``TILE_INDEX``         RW      ``0x00000000``  [8:0] tile for the two tile reads below
``0x21``    ``TILE_LOW``           R       ..              Height-map word [31:0] of tile ``TILE_INDEX``
``0x22``    ``TILE_HIGH``          R       ..              Height-map word [63:32] of tile ``TILE_INDEX``
``0x40+i``  ``TAP_i``              RW      ``0x00000000``  [11:0] predictor tap i, two's complement, i < ``PREDICTOR_TAPS``
==========  =====================  ======  ==============  =================================================

7.2 Patch Set
-------------

``NOISE``, ``WEIGHTS``, ``CURVATURE_MIN``, ``CONFIDENCE``, ``GAINS``, ``Z_BASE``
and the taps form the patch set. A patch is computed with the values that the registers held
when its patch start was sampled, whatever is written later. A read returns
the last value written. ``TILE_INDEX`` is not part of the set and acts at once.

7.3 Tile Reads
--------------

A read of ``TILE_LOW`` or ``TILE_HIGH`` reads the height-map word of the tile
that ``TILE_INDEX`` names as written before the read packet, so a write of
``TILE_INDEX`` in the next beat does not change it. The predictor serves the
read between its own accesses. A read that reaches the predictor during a
patch's update waits until the update start and the five edges after it are
over. The wait is longest, six edges, for a read sampled at L+27, or at L+20
for a patch whose error is forced to zero. The response therefore takes the
slot from the 10th to the 16th edge after the edge that samples the read
packet, so that its first byte is sampled by the 18th edge when no record is
in progress, unless the tag stream is
held. A tile read that meets the predictor's update of the same tile returns
the word either from before or from after the update. Both are correct.

8. Scan
=======

The block has eight scan chains from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the ``core_clk`` flip-flops and chain 7 those of
``motion_clk``. In shift mode ``scan_en`` and ``test_mode`` are high and both
clocks run at 25 MHz. ``test_mode`` opens every clock gate and takes both resets
straight from their ports. The scan data ports have 30% of the clock period
for their external delay. In function mode ``scan_en`` and ``test_mode`` are low
and ``scan_out`` is not used.

9. Places Where Requests Meet
=============================

The following table gives the outcome wherever two requests can meet on one
address or resource.

==================================  ========================================================================
Resource                            Outcome
==================================  ========================================================================
Line buffer, write against read     The write of a beat trails its read by two cycles, so the two ports
                                    meet on one address only when a line is cut short. The write is then
                                    dropped. That data belongs to an abandoned line and is never used.
Accumulator, line sum against fit   The fit takes the final sum from the accumulator's own adder, so it
                                    never reads the macro. A segment's read and write are two cycles of the
                                    macro and segments close at least seven beats apart, so they never meet.
Height map and swath memory         The predictor's read and write of a tile come first. A tile read is
against tile reads                  served in a free cycle, so it sees the word from before or after an
                                    update (section 7.3).
Register write against patch start  A write sampled before the patch start belongs to that patch's set, a
                                    write after it to the next patch's set.
Swath start against patch start     As for a register write.
Tag buffer, response against        The response goes next after the record in progress (section 4.3).
segment records
Two read packets                    The second is ignored and counted while the first is outstanding.
==================================  ========================================================================

10. Low-Power Revision
======================

The low-power revision of the base outline (level ``focus_est_lp``) has the
ports, registers, cycle timing and ``ID`` word (revision 01) of release 1.1,
so every section above holds for it unchanged. Inside each plane its line
buffer writes line r of a patch into memory r mod 2 only, reads both
memories on lines 2 to 15 and writes lines 0 to 14, with the memory select
taken from each beat's own line number. On lines 0 and 1 of a patch the
line buffer's top and middle row outputs hold whatever the memories last
gave, a word of an earlier line or patch, and no window uses them. The
bottom row, the row valid, index and line outputs are those of release 1.1
on every line. A write that meets a read on one address (section 9) is
dropped as before.
