====================================
Focus Estimator Design Specification
====================================

1. Design
=========

The focus estimator (top module ``focus_est``) is one block of the sensor
front-end ASIC of a brightfield wafer inspector, in IHP SG13G2. Three TDI focus
taps at fixed defocus offsets deliver four 8-bit pixels per plane in every
cycle of a 1,024-pixel line. The block measures the sharpness of every
32-pixel by 16-line segment in each plane, fits the focus error of every
patch from the three planes, predicts the next stage height and sends one z
command per patch to the focus servo. It runs at 137 MHz (``core_clk``,
7.299 ns), with the z command crossing into a 50 MHz motion clock
(``motion_clk``, 20 ns). The ports, packets, registers and resets are given in
the interface specification.

The block is implemented flat. Its 12 SRAM macros are the kit's, and every
macro, clock gate and synchronizer stands behind a wrapper module.

2. Geometry
===========

A line is 256 beats of 96 bits, 1,024 columns. A segment is 32 columns, so a
line holds 32 segments and segment s covers columns 32s to 32s+31. A patch is
16 lines. A swath holds at most 512 patches, and a patch's position in its
swath is its tile index.

3. Function
===========

This section is the bit-exact definition of the tags and z commands. The
reference model in ``tb/focus_model.sv`` follows it line by line. All
divisions truncate toward zero, and ``>>>`` is an arithmetic shift (toward
minus infinity).

3.1 Window Energies
-------------------

For each plane, P[r][c] is the pixel of line r (0 to 15) and column c (0 to
1,023) of the patch, as an unsigned 8-bit number. Windows are centred on lines
1 to 14 and columns 1 to 1,022, so a patch depends only on its own 16 lines.
For each window:

.. code-block:: text

   Gx = (P[r-1][c+1] + 2 P[r][c+1] + P[r+1][c+1]) - (P[r-1][c-1] + 2 P[r][c-1] + P[r+1][c-1])
   Gy = (P[r+1][c-1] + 2 P[r+1][c] + P[r+1][c+1]) - (P[r-1][c-1] + 2 P[r-1][c] + P[r-1][c+1])
   T  = Gx*Gx + Gy*Gy                                   0 to 2,080,800 (21 bits)
   L  = |2 P[r][c] - P[r][c-1] - P[r][c+1]| + |2 P[r][c] - P[r-1][c] - P[r+1][c]|   0 to 1,020

The noise thresholds of the patch set apply to each window: T counts only if
``T >> 5`` is at least the Tenengrad threshold, and L counts only if it is at
least the Laplacian threshold. A window that does not count adds zero.

3.2 Segment Sums
----------------

For segment s and each plane, ST[s] is the sum of the counted T over the
windows of lines 1 to 14 whose column lies in the segment, and SL[s] the same
for L. ST is at most 932,198,400 and SL at most 456,960, so both fit in 32
bits.

3.3 Segment Fit
---------------

With the weights w_T and w_L of the patch set, each plane p gives a metric:

.. code-block:: text

   M[p] = (w_T * (ST[p] >> 12) + w_L * SL[p]) >> 8          0 to 681,989 (20 bits)

The three planes lie at defocus -1, 0 and +1 plane spacings. The vertex of the
parabola through the three metrics follows from the curvature C and the slope
term N:

.. code-block:: text

   C = 2 M[1] - M[0] - M[2]
   N = M[2] - M[0]

A segment has a vertex only if C > 0 and C is at least ``CURVATURE_MIN``. A
segment without one, including a featureless segment (C = 0), gets error 0 and
confidence 0, and no divide is made. Otherwise:

.. code-block:: text

   q          = min(floor(|N| * 512 / C), 16383)
   error      = q if N >= 0, else -q                 units of 1/1024 plane spacing
   confidence = min(C >> confidence_shift, 255)

The error is the vertex position times 1,024, clamped to plus or minus 16
plane spacings. The segment record of section 4.2 of the interface
specification carries the error (sign-extended to 16 bits) and the
confidence.

3.4 Patch Error
---------------

Over the 32 segments of a patch:

.. code-block:: text

   S = sum of confidence[s] * error[s]         signed, within 28 bits
   W = sum of confidence[s]                    0 to 8,160 (13 bits)

If W is 0, or W is below the least patch weight of the patch set, the patch
error E is 0 and ``LOW_CONFIDENCE`` counts the patch. A zero weight always takes
this path, whatever the threshold, so 0/0 is never divided. Otherwise
E = floor(abs(S) / W) with the sign of S, and abs(E) is at most 16,383.

3.5 Prediction
--------------

The predictor keeps the errors of the recent patches of the swath in a tap
history h, with h[0] the current patch and h[i] the patch i places before it.
Entries before the start of the swath are zero. Abandoned patches have no
error and do not enter the history, and a low-confidence patch enters with 0.
For a patch with error E at tile t:

.. code-block:: text

   X = sum over i < PREDICTOR_TAPS of tap[i] * h[i]
   A = swath error stored at tile t (two's complement, 16 bits)
   D = ((g_E * E) >>> 8) + (X >>> 10) + ((g_S * A) >>> 8)
   z_old = height word [17:0] of tile t if its bit 47 is set, else Z_BASE
   z_new = min(max(z_old + D, 0), 262143)
   slope = min(max(z_new - z_old, -32768), 32767)

g_E and g_S are the error and swath gains of the patch set, unsigned, and the
taps are two's complement. The predictor then writes the tile back as
``{16'b0, 1'b1, W[12:0], slope[15:0], z_new[17:0]}``, where bit 47 marks a
written tile, stores E (sign-extended to 16
bits) as the swath error of tile t, and issues z_new as the z command. The
height map and the swath error memory read zero after a core reset, so every
tile starts from the base height ``Z_BASE`` of the patch set until it is first
written.

3.6 Patch Set and Swath State
-----------------------------

The patch set of a patch is captured at its patch start. The window units load
the noise thresholds from it at the first window line, and the fit unit and
predictor load the rest when the patch's first line-15 segment reaches the
fit. The next patch start cannot come before that point, so a patch is always
computed with one set, however short the blanking. The tile index, the history
clear and the swath-valid flag travel with the patch in the same way.

4. Units and Pipeline
=====================

Every unit is one module in one file. The following table lists the units in
the order of the data flow.

====================  ====================  ==============================================================
Unit                  Module                Function
====================  ====================  ==============================================================
Pixel front           ``pixel_front``       Registers the west port, tracks lines and patches, separates
                                            packets, checks framing
Plane                 ``plane``             One plane's line buffer, window unit and accumulator behind one
                                            clock gate (three instances)
Line buffer           ``line_buffer``       Writes the current line and reads the two previous lines
Window unit           ``window_unit``       Four 3x3 windows per cycle, Tenengrad and modified Laplacian
Segment accumulator   ``segment_acc``       Line sums per segment, read-modify-write of the patch sums
Fit unit              ``fit_unit``          Plane metrics, vertex divide, confidence, patch mean, records
Divider               ``divider``           Radix-4 unsigned divider, 14-bit saturating quotient
Predictor             ``predictor``         Tap history, parallel tap products, tile update, z command
Packet unit           ``packet_unit``       Packet decode, registers, counters, patch set, tile reads
Tag unit              ``tag_unit``          Record buffer and east port
z crossing            ``z_crossing``        Four-phase handshake into the motion domain
====================  ====================  ==============================================================

The wrappers ``sram_2p_256x32``, ``sram_1p_64x64``, ``sram_1p_256x64``,
``sram_1p_256x32``, ``clock_gate``, ``sync_bit`` and ``reset_sync`` hold every
kit macro and special cell.

A beat's windows are computed when the beat arrives. The windows of beat b are
centred on columns 4b-1 to 4b+2, which need columns 4b-2 to 4b+3, so only the
last two pixels of the previous beat are kept and a line needs no flush. The
window on column 4b-1 belongs to the previous segment when b is a multiple of
8, so segment s closes with beat 8s+8, and segment 31 with beat 255, seven
beats after segment 30. The vertex divider takes seven cycles (radix 4, seven
quotient digit pairs), so it is free again when the next segment arrives. The
same divider forms the patch mean three cycles after the vertex of segment 31,
and the next patch's segment 0 comes at least 14 lines later.

The latency from the edge that samples the last beat of a patch to the edge
of ``motion_clk`` that sets ``z_valid`` is bounded at 96 core cycles. The
following table gives the planned allocation. The workload run measures
44.79 cycles on the RTL and on both final netlists, with the front end taking
9 cycles to the last segment, the fit 12, the patch mean 10, the predictor 5
and the crossing about 8.

======================================================  ===========
Step                                                    Core cycles
======================================================  ===========
Input register, line buffer read, windows, energies     6
Segment close, sum read-modify-write                    5
Fit of segment 31 (metrics, vertex divide, confidence)  14
Patch mean (accumulate, divide)                         11
Predictor (tile read, tap products, sum, clamp, write)  6
Crossing (launch, phase, two synchronizers, output)     12
Total planned                                           54
Bound                                                   96
======================================================  ===========

5. Memories
===========

The block holds 12 SRAM macros of the kit. The following table lists them.

========================================  ==================================  ==============================================
Instance                                  Macro                               Use
========================================  ==================================  ==============================================
``u_plane_N.u_line.u_lb0``, ``u_lb1``     RM_IHPSG13_2P_256x32_c2_bm_bist     Lines n-1 and n-2 of plane N, one beat a word
``u_plane_N.u_acc.u_sums``                RM_IHPSG13_1P_64x64_c2_bm_bist      Address {bank, segment}, bank the patch parity,
                                                                              word {SL, ST}
``u_pred.u_height0``, ``u_height1``       RM_IHPSG13_1P_256x64_c2_bm_bist     Even and odd tiles, address tile[8:1]
``u_pred.u_swath``                        RM_IHPSG13_1P_256x32_c2_bm_bist     Swath error of tiles 2a (low half) and 2a+1
                                                                              (high half) at address a
========================================  ==================================  ==============================================

Every macro is driven from registers, and every read word is registered
before any logic, because the slow-corner clock-to-output of the macros is 5.3
to 5.5 ns of the 7.299 ns period. ``A_DLY`` and ``B_DLY`` are tied high, the
BIST inputs are tied off and the bit masks are tied to all ones, so the swath
error memory is updated by read-modify-write of the whole word. Each tile is
read before it is overwritten, so the swath error memory needs no second bank.

6. Clocks, Resets and Modes
===========================

The block has two asynchronous clock domains. The following table lists them.

==============  ========  ===============  ==========  ==========================================
Clock           Port      Function mode    Shift mode  Sinks
==============  ========  ===============  ==========  ==========================================
``core_clk``    north     7.299 ns         40 ns       All logic and the 12 SRAMs (18 clock pins)
``motion_clk``  north     20 ns            40 ns       z crossing receiver and output registers
==============  ========  ===============  ==========  ==========================================

Each domain has its own reset, asserted asynchronously and released through
``reset_sync``. The motion reset is also synchronized into the core domain,
where it holds the sending side of the z crossing idle. The crossing uses a
four-phase handshake, whose idle level is also the reset level of both sides,
so a reset of either side can end a handshake but never start one.

Clock gates cut each plane's clock when no line is active and no pipeline
stage holds a valid beat, the fit and predictor clocks when they hold no work,
and the configuration registers except on a write. ``test_mode`` opens every
clock gate through its test enable and bypasses the reset synchronizers.

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz and ``scan_en`` and ``test_mode`` are high. Every flip-flop is a scan
flip-flop in one of eight chains, chains 0 to 6 on ``core_clk`` and chain 7 on
``motion_clk``.

7. 150 MHz Speed Grade
======================

The speed grade ``focus_est_fast`` is the same RTL laid out in the base
outline with ``core_clk`` at 6.666 ns (150 MHz) in function mode. The motion
clock, the shift mode, the port budgets in ns, the drivers and loads, the
latency bound of 96 core cycles and the outline, pins and SRAM places of the
base are unchanged. Four pixels per plane in every cycle give 600 Mpixel/s a
plane.

The crossing's part of the latency is fixed in time: 6.666 ns of launch, up
to 20 ns of phase and three motion edges take 86.7 ns, which rounds up to 14
core cycles in place of 12. The following table gives the grade's planned
allocation.

======================================================  ===========
Step                                                    Core cycles
======================================================  ===========
Input register, line buffer read, windows, energies     6
Segment close, sum read-modify-write                    5
Fit of segment 31 (metrics, vertex divide, confidence)  14
Patch mean (accumulate, divide)                         11
Predictor (tile read, tap products, sum, clamp, write)  6
Crossing (launch, phase, two synchronizers, output)     14
Total planned                                           56
Bound                                                   96
======================================================  ===========

Every testbench run of the grade drives ``core_clk`` at 6.666 ns
(``period_ns=6.666``), so its latency, throughput and switching activity are
the grade's own.

8. Low-Power Revision
=====================

The low-power revision ``focus_est_lp`` is the base outline at the released
period (``core_clk`` 7.299 ns) with workload power of 86.0 mW or less at the
typical corner, from sign-off's power check on the final netlist with the
locked testbench's workload. Every other target of the base holds, in the
base's die, SRAM column and pins, and every port keeps release 1.1's cycle
timing, so the latency allocation of section 4 is unchanged.

Its one RTL change is to the line buffer. Line r of a patch is written into
memory r mod 2 only, over line r-2, and both memories are read on lines 2 to
15, the lines whose windows a patch uses. The two read words are registered
at the macro pins as before and go to the top and middle rows through a
select on the parity of r, the first logic after the row registers. The
following table gives the macro accesses of one plane for a complete patch.

=====================  ==================  ==================
Access                 Release 1.1         Revision
=====================  ==================  ==================
Writes                 2 x 16 x 256        15 x 256
Reads                  2 x 16 x 256        2 x 14 x 256
=====================  ==================  ==================

Synthesis replaces the enable multiplexer of every bank of eight or more
register bits that share an enable with a clock gate of the kit
(``sg13g2_slgcp_1``), except the banks behind a unit's own gate (the three
planes, the fit unit, the predictor and the packet unit's configuration
registers), so that no clock passes two gates. The inferred gates take
``scan_en`` as their test enable, so that scan shift clocks every flip-flop
and capture keeps each bank's enable, and the wrappers' gates keep
``test_mode``.

The revision drops into the base's place, so its neighbours stay balanced to
the base's mean clock arrival (integration notes, section 4.1). Every port
of both clocks must meet its budget of section 4.2 counted from that mean at
every corner and in both modes, besides sign-off's budgets counted from the
revision's own mean. The clock tree meets sign-off's clock slew of 150 ps at
the typical corner at every pin of the tree, and the bounds of the floorplan
document (section 7) at slow and fast. Its insertion delay stays at 3.0 ns
or less and its skew below 0.6 ns at every corner, as on the base.
