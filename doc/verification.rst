==================================
Focus Estimator Verification Plan
==================================

1. Testbench
============

The testbench ``focus_est_tb`` drives the west port of one ``focus_est``
instance, takes the part of the east neighbor and of the focus servo, and
checks every tag record, read response and z command against a reference
model. The model is the package ``focus_model``. It follows section 3 of the
design specification bit for bit and keeps the state that the interface
specification defines at the ports: registers and counters, framing, swaths and
tiles, the height map, the swath errors and the tap history. Bench and model
were written from the two specifications alone.

Each run is selected by plusargs. The following table lists them.

===================  ============================================================
Plusarg              Effect
===================  ============================================================
``+test=NAME``       Run to perform (section 5)
``+seed=N``          Seed of the stimulus
``+phase_ns=T``      Time of the first ``motion_clk`` edge, 3.1 ns if not given
``+period_ns=T``     Period of ``core_clk``, 7.299 ns if not given (section 5
                     gives the period of each sign-off level)
``+verbose``         Logs every read response and every z command with its error
===================  ============================================================

``motion_clk`` runs at 20 ns. A run passes when its last line is
``BENCH PASS``. Each mismatch prints a line starting with ``BENCH FAIL``. A run
stops after 25 mismatches, or when its watchdog expires after 1 ms of simulated
time (3 ms for the three reset sweeps). Every run starts by reading ``ID`` and
takes the tap count from it.

2. Stimulus
===========

Inputs change 1 ns after the rising edge of ``core_clk``. Idle cycles carry
random data and random markers, which the block must ignore. Resets are
asserted and released asynchronously, at least 0.3 ns away from any clock edge,
and every pulse lasts the minimum of 80 ns unless a case needs it longer.
Nothing at the outputs is judged before a reset has been applied, so a run may
start from any state.

The images are made so that the fit is meaningful. The following table lists
the kinds of patch image.

=========  ========================================================================
Image      Content
=========  ========================================================================
texture    One random texture, scaled in each plane by a contrast that follows a
           parabola in the plane position around the segment's focus. The focus
           tilts across the line, and runs of three segments can be made flat.
flat       Each plane at a constant level, so every energy is 0
stripes    Vertical stripes of amplitude 10, 20 and 30 in planes 0 to 2, so the
           three metrics lie exactly on a line (curvature 0, slope not 0)
convex     Plane 1 at a quarter of the contrast of planes 0 and 2 (negative
           curvature)
wild       Independent random contrast for each plane and segment (clamped errors,
           curvature below its minimum, full confidence)
=========  ========================================================================

The texture focus is mostly positive so that z stays clear of its lower clamp
and every command carries the tap and swath terms.

3. Checks
=========

The following table lists what is checked at each port.

========================  =========================================================================
Item                      Check
========================  =========================================================================
Segment records           Every byte against the model, in order. A record may be missing only if
                          its patch was abandoned less than 24 cycles after the segment closed, or
                          if ``tag_ready`` was low in the 200 cycles before the segment closed.
                          A record that may not be missing must arrive within 300 cycles.
Read responses            Address and data. Registers exactly, counters between their model value
                          at the read and at the response, tile words from before or after an
                          update that meets the read.
Tile read timing          First byte by the 16th edge after the edge that samples the read packet,
                          when no record is waiting in the model and ``tag_ready`` stays high
                          (section 8).
Tag handshake             ``tag_data`` and ``tag_last`` hold while ``tag_valid`` is high and
                          ``tag_ready`` low. ``tag_last`` only on byte 5. ``tag_valid`` low while
                          ``core_rst_n`` is low. No unknown value once a reset has acted.
z commands                Value and order against the model. ``z_valid`` high for one
                          ``motion_clk`` cycle. ``z_command`` holds between commands and is 0
                          while the motion domain is in reset. At most 96 cycles from the last
                          beat of line 15, in every run.
Counters                  All six read at the end of every run, after every expected record,
                          response and command has arrived or been accounted for.
``DROPPED_TAGS``          Exactly the records generated less the records delivered.
``DROPPED_COMMANDS``      Commands missing for a motion reset or a stopped ``motion_clk``. One
                          command lost in flight at each motion reset may go uncounted.
========================  =========================================================================

The project's own bench build (``make bench``) also checks the RTL's
internals through hierarchical references. They are compiled only when
``RTL_CHECKS`` is defined, which the file ``tb/models/rtl_checks.v`` does in
that build alone. Sign-off, the gate-level simulations and the workload check
never read that file. Their netlists have no RTL hierarchy, and sign-off fails
a bench that reaches inside the design, so the checks must stay out of those
builds. Each check is judged at the falling edge of ``core_clk``, from the
edge after the one that releases the synchronized core reset. The following
table lists them.

===================  ================================================================================
Item                 Check
===================  ================================================================================
Plane clocks         Each plane's gated clock runs on exactly the edges for which a line was active,
                     a beat was at the plane's input or in a line buffer or accumulator stage, a sum
                     access was pending, or an abort had to clear the stages.
Fit clock            Runs on exactly the edges for which a segment or an abort arrived, a stage held
                     a segment or a patch mean, or a divide was within its seven cycles. The bench
                     counts the seven cycles from each divider start itself and does not read the
                     divider's ``busy``.
Predictor clock      Runs on exactly the edges for which a patch set, a result or a tile read
                     arrived, the memory clear was running, an update or a tile read was in
                     progress, or a macro access was pending.
Register clock       Runs on exactly the edges for which a decoded write to a writable register was
                     pending.
Test mode            Every gated clock runs on every edge while ``test_mode`` is high.
Divider free         A segment with a vertex never finds the divider busy. The RTL holds the same
                     assertion, which sign-off does not read.
Beat order           Beats reach the planes in line order. Beat 0 starts a new line or a new patch,
                     and every other beat follows the previous beat of its line.
Sum reads            Reads of a plane's sum macro come at least seven cycles apart, because segments
                     close at least seven beats apart.
===================  ================================================================================

4. Outcomes Left Open
=====================

Where the specification allows more than one outcome, the bench accepts each
of them and checks the counts. The following table lists these cases.

==========================================  ===============================================================
Case                                        Accepted
==========================================  ===============================================================
Command in flight at a core reset           Delivered with the right word, or lost. Nothing else appears.
Command near a motion reset                 Delivered, or dropped and counted. One loss per motion reset
                                            may go uncounted. A command issued from edge 3 after the
                                            release must arrive (section 8), and one issued while the
                                            motion domain is seen in reset must not.
Record of an abandoned patch                Sent or discarded if its segment closed less than 24 cycles
                                            before the abandoning beat.
Tile read against the update of its tile    The word from before or from after the update.
Records dropped under random back-pressure  Any, with ``DROPPED_TAGS`` equal to generated less delivered.
                                            Under a hold the first record, the response and three records
                                            come in that order.
Counter read while it changes               Any value between its value at the read and at the response.
==========================================  ===============================================================

5. Runs
=======

The following table lists the runs, what each covers, the rows of the design
review (section 2 of the Focus Estimator Design Review) that each answers, and
its wall time in Verilator on the RTL. All eleven together take about 5.2 s.

=============================================  =========================================================  ============  ======
Run                                            Content                                                    Review rows   Time
=============================================  =========================================================  ============  ======
``+test=workload +seed=1``                     Six patches at full rate with no blanking after a swath    1, 10, 17     0.2 s
                                               start, random patch set with non-zero ``Z_BASE``, tile
                                               reads of the six tiles. Prints both figures.
``+test=config +seed=2``                       Register map: reset values, every bit, read-only and       3, 15         0.2 s
                                               unused addresses, taps beyond the tap count, reserved
                                               field. Full patch sets written right after line 15 at
                                               minimum blanking, and between lines 0 and 1. Least
                                               weight 0 with a flat patch, weight above any sum.
                                               ``test_mode`` high at full rate with ``scan_en`` low:
                                               tap reads and a bad packet that carry other data, and
                                               one patch.
``+test=framing +seed=3``                      Idle cycles inside lines. Line 4 cut by a patch start in   6, 11, 14,    0.4 s
                                               the cycle of a sum write. Short line 7 with packets
                                               after it, long line, missing line marker, patch start      18, 20
                                               after 15 lines, short line 15, seventeenth line,
                                               dropped lines cut short, a swath whose first patch is
                                               cut before line 15. Bad key, check and opcode.
                                               ``BAD_PACKETS`` driven to 65,535.
``+test=swaths +seed=4 +phase_ns=11.7``        Swaths of 4, 3, 3 and 2 patches, alternating               2, 4, 13, 17  0.4 s
                                               directions and wrapping at tile 511. A swath start one
                                               cycle after the last pixel and its patch one cycle
                                               later. A long idle after a swath, a long gap before the
                                               first patch of the next. A tile read meeting its update.
``+test=featureless +seed=5``                  Flat and striped patches, noise thresholds, convex and     5, 15         0.4 s
                                               wild patches, least weight 0, curvature at exactly its
                                               minimum and weight at exactly the least weight, z driven
                                               to both clamps, slope clamped.
``+test=tag_hold +seed=6``                     ``tag_ready`` low across line 15 of two patches with four  7, 19, 23     0.2 s
                                               reads (one answered, three ignored), order of the record
                                               and response after the hold, random back-pressure.
``+test=core_reset +seed=7 +phase_ns=5.3``     Core reset in a slow line (its later beats counted as      2, 6, 7, 11   0.2 s
                                               bad packets), a patch with no swath start, a reset
                                               with a record half sent and ``tag_ready`` low, beats
                                               during the memory clear, a write at edge 259 (ignored)
                                               and a swath start at edge 260 (taken).
``+test=core_handshake +seed=8``               Core reset in each core cycle from 16 before to 20 after   12, 16        1.1 s
                                               the measured latency of a patch, 37 trials.
``+test=motion_reset +seed=9 +phase_ns=17.2``  Motion reset in each core cycle of the same window, in     12            1.1 s
                                               mid-line, held across a patch end, released three edges
                                               before the last beat. ``motion_clk`` stopped across two
                                               patch ends.
``+test=reset_both +seed=10 +phase_ns=8.8``    Random traffic with no reset, then both resets at          12, 16        0.6 s
                                               minimum length in random order. Both resets every
                                               second cycle of the handshake window, and in mid-line.
``+test=mixed +seed=11 +phase_ns=14.4``        Ten patches of every image kind with idle gaps, random     3, 11         0.3 s
                                               packets in the blanking, swath starts and 85%
                                               ``tag_ready``.
=============================================  =========================================================  ============  ======

The testbench of revision 1.2 (``CONTROL`` and ``HOLD_Z``) is part of
``eco/hold_z.patch`` and runs on the patched tree with ``make eco-bench``. It
keeps the eleven runs above, with ``0x16`` moved into the writable addresses
of ``+test=config`` and ``0x17`` as its unused address, and adds one run,
``+test=hold +seed=12 +phase_ns=6.4``, which holds the following cases one
after another with both resets between them, since sign-off allows twelve
runs. Each case can also be run alone by its name.

======================  =========================================================================  ============
Case                    Content                                                                    Review rows
======================  =========================================================================  ============
``control``             Reset value, only bit 0 stored, read-back, bad packets ignored, ``0x17``   R7
                        unused, ID reads ``{16'hF0C5, 8'h02, taps}``, one patch held between two
``hold_swath``          Set before a patch, cleared mid-swath, a held patch of zero weight, a      R5, E1
                        tile read at a held update start, a held first patch that still clears
                        the history, a hold during a motion reset with ``DROPPED_COMMANDS`` at 0
``hold_toggle``         ``HOLD_Z`` toggled every patch, written in blanking and after line 15
``hold_edge``           Register edge one before, at and one after the update start,               R4
                        for weighted and forced-zero patches, then a second pass over the tiles
``hold_blanking``       Writes between lines and after line 15; pixel beats that look like a       E3
                        ``CONTROL`` write do not act
``hold_step``           Case E1: a held run with a 20 um stage step, then the next patches and     E1, R5
                        the next swath over the same tiles against the model
``hold_reset``          Core reset with ``HOLD_Z`` set, between patches and in line 6, writes      E7
                        before edge 260 ignored
``tile_read_order``     Tile reads of both words of two tiles whose bits 0, 8 and 9 differ, each   E4
                        followed before its word returns by a swath start, a bad packet and an
                        ignored read to ``0x00`` or ``0x16``, with ``tag_ready`` high and low
``control_wait``        Reads of ``CONTROL`` and ``ID`` held an odd and an even number of edges    E6
                        by ``tag_ready`` while ``CONTROL`` is written and packets to ``0x00`` and
                        ``0x16`` arrive
``control_adjacent``    Write and read of ``CONTROL`` in adjacent beats, both ways round           E7
======================  =========================================================================  ============

Each of the last three cases fails on a variant of the patched RTL without
the qualifier that it checks (``make eco-variants``, variants in
``eco/variants``): read terms that also act on a tile read's load, terms
that follow the live values while a response waits, and a read that sees a
write one edge late.

The model decides each patch's hold at its update start, from the timing of
section 7.4 of the interface specification, so the bench checks the sample
cycle at the ports. On the release 1.1 narrowed netlist the run fails
(``make eco-bench-1_1``), first on the ID revision and then on the hold.

Rows 8, 9, 21 and 22 are covered by floorplan and layout checks, not by the
bench. The rule of row 1 that a segment never finds the divider busy is held by
an RTL assertion and by the checks of the project's own bench build (section
3), not by the sign-off runs.

The 150 MHz speed grade ``focus_est_fast`` is judged by the released testbench
unchanged, because ``tb/`` is locked as released. Every run of this testbench
for the grade, on the RTL and on every netlist, passes ``+period_ns=6.666``.
Sign-off reads the grade's design file ``build/fast/design.json``, which
``scripts/grade_design.py`` makes from ``design.json`` with a core clock
period of 6.666 ns, and adds the period of its first clock to every run. The
runs of the released levels keep 7.299 ns. The following table lists the runs
of the grade and where each takes its period.

=========================================  ===============================  ==========================================
Run                                        Simulated                        Period
=========================================  ===============================  ==========================================
Sign-off bench, coverage and mutants       RTL                              ``build/fast/design.json``
Sign-off gate-level simulation             Synthesized and final netlists   ``build/fast/design.json``
Sign-off power, workload run               Final netlist                    ``build/fast/design.json``
Own workload check                         Final netlist                    ``build/fast/design.json``, and checked in
                                                                            the run's log
Own scan shift check                       Final netlist                    None, both clocks at 40 ns in its own
                                                                            testbench
Own reset check                            Final netlist                    None, fixed clocks in its own testbench
=========================================  ===============================  ==========================================

The scan shift and reset testbenches run on netlists without delays and judge
only the shifted bits and unknown values, so they need no period. The
released testbench prints its core period in every run's log, in its first
note line (``core_clk 6.666 ns`` in a run of the grade), and the own workload
check holds that line to the design file (Focus Estimator Own Checks, section
2.5).

6. Figures
==========

The workload run prints the two figures that the limits hold. The following
table gives their values on the RTL at 7.299 ns.

============================  ==============  ===========================================================
Figure                        RTL value       Definition
============================  ==============  ===========================================================
``pixels_per_cycle``          4.000           Pixels per plane of the checked patches, per cycle from the
                                              first to the last beat of each of their lines
``patch_latency_cycles``      44.79           Worst patch, from the ``core_clk`` edge that samples the
                                              last beat of line 15 to the ``motion_clk`` edge that sets
                                              ``z_valid``, in core cycles
============================  ==============  ===========================================================

The latency depends on the phase of ``motion_clk`` and lay between 44.8 and
45.1 cycles over fifteen phases of the workload. Over all runs it lay between
35.6 cycles (patches of zero weight) and 45.2
cycles, apart from the command held while ``motion_clk`` was stopped.

The crossing into the motion domain takes a fixed time rather than a fixed
number of core cycles. At the speed grade's 6.666 ns the launch (6.666 ns),
up to 20 ns of phase and three motion edges take 86.7 ns, which rounds up to
14 core cycles in place of 12. The planned latency of the grade is 56 cycles against
the bound of 96 (Focus Estimator Design Specification, section 7).

7. Simulation Files
===================

The bench is built from the RTL (``focus_pkg.sv`` first), the kit's SRAM
models ``RM_IHPSG13_1P_64x64_c2_bm_bist``, ``RM_IHPSG13_1P_256x64_c2_bm_bist``,
``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``RM_IHPSG13_2P_256x32_c2_bm_bist``,
``RM_IHPSG13_1P_core_behavioral_bm_bist`` and
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal`` with ``FUNCTIONAL`` defined,
the clock gate model ``tb/models/sg13g2_slgcp_1.v``, then ``tb/focus_model.sv``
and ``tb/focus_est_tb.sv``. ``make bench`` also reads ``tb/models/rtl_checks.v``
ahead of the RTL, which defines ``RTL_CHECKS``. The bench files carry a time
scale of 1 ns / 1 ps. The clock gate model holds its enable in a latch that is open while ``CLK`` is
low and gives ``GCLK = CLK & latched (GATE | SCE)``. It serves the project's own
RTL simulations only.

8. Testbench Choices
====================

The specifications settle every reading that the bench needs. The bench keeps
the following choices of its own, where it checks less or more than the
specifications allow.

* The model judges a read at the edge that samples it and frees the slot at
  the edge that moves the response's last byte, so it would ignore a read
  sampled one or two edges before that edge, which the block answers
  (interface specification, section 4.3). The bench's random packets
  therefore hold a read only when no read is outstanding and more than four
  cycles after the last response. Its directed reads either wait for the
  previous response or come while a response is held by ``tag_ready``, far
  from that edge.
* It times a tile read only when no record is waiting in the model and
  ``tag_ready`` stays high, and then requires the first byte by the 16th edge
  after the read packet, two edges sooner than the interface specification
  allows (section 7.3). A read that an update delays past the 16th edge is
  sampled at L+27 or L+28, counted from the edge L that samples the patch's
  last beat (L+20 or L+21 for a patch whose error is forced to zero). The
  patch's last record ends at L+29, so such a read is not timed.
* Its resets are released at least 0.3 ns from any clock edge, where the
  simulation takes the release at the next edge. It therefore requires the
  beat sampled at edge 260 after the release of ``core_rst_n`` to be taken
  (``+test=core_reset``) and a command issued from edge 3 after the release
  of ``motion_rst_n`` to arrive. The interface specification (sections 6.1
  and 6.2) promises each one edge later, to allow for a release inside the
  synchronizer's recovery window.
* It accepts a patch outside any swath with or without a count in
  ``LOW_CONFIDENCE``, although the design specification (section 3.4) counts
  every patch whose error is forced to zero. That count is therefore not
  checked for such a patch.

9. Limits
=========

The bench sees only the ports. It cannot tell when the fit hands a record to
the tag buffer, so under random back-pressure only the number of dropped
records is exact, and the response order is checked exactly only after a full
hold. Counter saturation is driven for ``BAD_PACKETS`` alone. A motion reset
may excuse one uncounted lost command, so ``DROPPED_COMMANDS`` has a range in
the motion reset runs. Scan shift and clock periods other than the rated ones
are not exercised. ``test_mode`` is raised only in the config run, at full rate
with ``scan_en`` low. Clock gating is checked directly only in the project's
own bench build, and the sign-off runs see it only through the function that
it must not disturb.

10. Mutants
===========

Five mutants of the sign-off draw survived the bench of run 07. Each changes
a port only with ``test_mode`` high, or changes no port at all. The design is
kept as it is, and each mutant has been given a test. Sign-off simulates every
mutant on a flat netlist that keeps no RTL names, so only a test at the ports
can catch one there. The ports show mutant 107 alone, in the test mode part of
the config run. The checks of section 3 catch the other four in the project's
own bench build. The following table lists the five by their number in the
draw, with the test that sees each.

=======  ======================  ==========================  ==============================================
Mutant   Place                   Change                      Seen by
=======  ======================  ==========================  ==============================================
10       ``divider.sv:113``      ``busy`` of the divider     Divider free, within the first patch of every
                                 never falls once it has     run. The fit clock check fails too, once the
                                 been set                    first patch has left the fit.
11       ``clock_gate.sv:12``    Test enable of the plane 1  Plane clocks, in the first cycles after reset
                                 gate inverted, so the gate  in every run
                                 is open in function mode
23       ``segment_acc.sv:176``  An abort in the cycle of a  Sum reads, at the cut of line 4 in the framing
                                 sum write of plane 1 turns  run
                                 the cancelled write into a
                                 read
25       ``pixel_front.sv:74``   A line start that cuts an   Beat order, at the cut of line 7 in the
                                 active line passes one      framing run
                                 extra beat to the planes,
                                 as beat 0 of the cut line
107      ``packet_unit.sv:159``  The taps load on every      The ports, in the test mode part of the config
                                 edge of the register clock  run. A tap reads back the data of the read or
                                 that finds a tap address    bad packet sent to its address.
=======  ======================  ==========================  ==============================================

Mutants 10, 11, 23 and 25 still survive sign-off, because no port shows them.
Mutant 10 keeps the fit clock open and raises ``done`` every eight cycles, but
every start reloads the step count and the fit takes the quotient seven cycles
after its own start, for a record and for a patch mean alike. Mutant 11 only
costs power, because every register of a plane that keeps state between beats
loads only with a valid stage or an abort, and the stages without an enable
recompute their held inputs. With ``test_mode`` high the plane 1 gate follows
its enable, which scan shift would show but a function run cannot. Mutant 23
adds a read of the sum macro, and the read word is used only at the close of a
segment whose own read came one edge earlier, so the extra word is always
overwritten before any sum uses it. Mutant 25 passes a beat of a patch that
the cut has already abandoned. The beat closes no segment. It restarts the
running sum of segment 0, writes address 0 of the line buffers and may load
the bank and the noise thresholds at line 2, and the next patch sets all of
these again before it uses them.

11. Low-Power Revision
======================

The low-power revision changes the line buffer alone, so the locked
testbench runs unchanged on its RTL (``make lp-bench``, 11 of 11 in run 21)
and on its final netlist (the workload check). Because the read and write
qualifiers change only power, three benches of the revision's own, written
from its specification against the released line buffer, stand beside it.
The following table lists them (``make lp-checks``).

=====================  ==========================================  ==========================================
Bench                  Measures                                    Result (run 21)
=====================  ==========================================  ==========================================
``lp-compare``         The released and revised line buffers side  Passed on 3 seeds of 300 episodes, 791,826
                       by side behind the frozen pixel front,      to 861,947 used rows each, every case
                       with aborted patches, lines cut short,      class reached
                       seventeenth lines, early patch starts,
                       write conflicts and resets in mid-line.
                       Every output must match, top and middle
                       rows only where a window uses them.
``lp-enables``         Macro enables of each plane under the       3,840 writes and 7,168 reads per plane and
                       locked workload, by the line that caused    complete patch, none on lines 0 and 1 or
                       them, from the bench's own line tracking,   on line 15, none in the wrong memory
                       and under the comparison's framing errors
``lp-variants``        Five variants of the qualifiers, each       Each caught: reads on lines 0 and 1 and
                       applied to a copy of the revised RTL        writes on line 15 by the enable count
                                                                   alone, writes into both memories and reads
                                                                   from line 3 by both, the inverted select
                                                                   by the comparison
=====================  ==========================================  ==========================================

The two benches share one line tracker, which follows the framing rules of
the pixel front and is compared with the frozen pixel front on every cycle.
The workload holds 6 complete patches and no aborts or resets, so the
irregular cases are counted only in the comparison bench, which drives one
pair of line buffers with plane 0's data.

The enable count also runs on a final netlist, with the kit's cell and SRAM
models and the same workload (``make lp-enables-netlist``). The macros keep
their instance names as escaped identifiers (``\u_plane_0.u_line.u_lb0.u_macro``),
and the bench counts at their pins, read at the falling edge before the
rising edge that samples them. The netlist's flip-flops change within the
time step of the clock edge, so the line tracker takes the core reset and the
end of the memory clear from the ports instead, by the release through two
flip-flops and the first beat at edge 260, as the simulation takes a release
away from a clock edge (section 8). The reset synchronizer, ``clear_done``
and the pixel front's beat registers keep their names, and the bench
compares the tracker with them at every falling edge. It also holds port A of
each macro to writes and port B to reads, with BIST off and the same edges at
both clock pins. A netlist that lacks one of these names does not elaborate,
so the check fails.

The comparison bench drives the ``line_buffer`` module alone, which a flat
netlist no longer has, so it runs on the RTL only, as do the variants, which
patch the RTL. For the final netlist the equivalence checks stand in its
place: sign-off's comparison of the final netlist with the RTL (by proof, and
over random cycles where the proof is incomplete) and with the synthesized
netlist, and the proof of the gated netlist against the patched RTL
(``make lp-equiv``).

The next stepping, ``focus_est_narrow_lp``, runs the same checks on its merged
tree with revision 1.2's testbench (``make nlp-lp-checks``). Its comparison
takes revision 1.2's line buffer as the released one, and its netlist check
(``make nlp-lp-enables-netlist``) reads its final netlist.

12. Patch Set Bench
===================

The patch set bench ``patch_set_tb`` (``tests/patch_set_tb.sv``) stands
beside the locked testbench and checks one rule of the design specification
(section 3.6) that the locked testbench does not reach: a patch is computed
with its own set even when it starts in the cycle after the last beat of
the previous patch's line 15 and the two patches have different noise
thresholds. The locked testbench sends such pairs (in its config run, for
one), but its random sets hold a Tenengrad threshold of at most 300 and a
Laplacian threshold of at most 6, which are small against its textures. It
passes all 11 runs on the fault described below. The bench drives the ports
alone and takes its expected values from the reference model.

After both resets and the memory clear, the bench writes the patch set and a
swath start, then sends nine patches in one unbroken chain. Every patch start
comes in the cycle after the 256th beat of the previous line 15, and each
patch's ``NOISE`` is written between two lines of the patch before it. The
first five patches alternate ``NOISE`` between 0 and ``0x03FFFFFF``, with the
write after line 14, 0, 7 and 2. The last four take random low and high
thresholds, random idle cycles between lines and writes after a random line.
Weights, curvature minimum, confidence shift, gains, ``Z_BASE`` and the
swath's first tile and direction come from the seed.

Each image is flat apart from lines 13 to 15 of segment 31, where the planes
share one texture and differ only in the last beat of line 15 (columns 1,020
to 1,023, plane 1 sharpest). Only the four windows of window line 14 in that
beat see those columns, so segment 31 has a vertex only when they count. The
random patches also carry texture in some of segments 0 to 29. Before a
patch is sent, the bench computes segment 31 twice, once with the patch's
own thresholds and once with the next patch's thresholds on those four
windows. It keeps an image only when exactly one of the two has a confidence
above 0, and a random image is drawn again up to 40 times. A patch without
such an image fails the run.

Every record and every z command is compared with the model in order, and
all 288 records and 9 commands must arrive. ``tag_last`` must mark byte 5
alone, ``tag_valid`` and ``z_valid`` must never be unknown, and every command
must come within 96 core cycles of its patch's last beat. A run stops after
8 mismatches or when its watchdog expires after 120,000 core cycles.

``make tests`` runs the bench in the simulator on the RTL with seeds 1 and 2,
then on a copy of the RTL for each fault in ``tests/variants``, and fails
unless the RTL passes and every fault ends in the bench's own ``BENCH FAIL``.
The fault ``limit_every_line`` loads the noise thresholds at beat 0 of every
line but line 2, so the last beat of line 15 is judged with the next patch's
thresholds. Sign-off's configuration of the base outline lists the bench as
an extra bench with the same two seeds, so its coverage and mutant checks run
it in Verilator, but a release run leaves it out. The same configuration
plants the fault in a copy of the project for its fault check, which passes
only when ``make tests-rtl`` fails there with ``BENCH FAIL``. The following
table gives the results of run 28.

==========================  ======================  ================================================
Run                         Design                  Result
==========================  ======================  ================================================
``make tests``, seed 1      RTL                     Passed, 288 records and 9 commands
``make tests``, seed 2      RTL                     Passed, 288 records and 9 commands
``make tests``, seed 1      ``limit_every_line``    Failed, first at segment 31 of the first patch
                                                    (confidence 0 and error 0, expected 135 and 103)
``make tests``, seed 2      ``limit_every_line``    Failed, first at segment 31 of the first patch
                                                    (confidence 0 and error 0, expected 216 and 99)
Locked testbench, 11 runs   ``limit_every_line``    Passed, 11 of 11
Sign-off extra bench        RTL                     Passed, seeds 1 and 2 in the mutant check
Sign-off fault check        ``limit_every_line``    Passed (``make tests-rtl`` exited with 2 and
                                                    printed ``BENCH FAIL``)
==========================  ======================  ================================================

The bench keeps ``tag_ready`` high and sends no idle cycle inside a line.
Only ``NOISE`` changes between patches. The taps stay at zero, and counters,
reads and tile reads are not checked.
