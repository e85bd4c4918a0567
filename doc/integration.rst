=================================
Focus Estimator Integration Notes
=================================

1. Design
=========

The focus estimator is a hard block of the sensor front-end ASIC. It is
delivered in two revisions with the same ports and function: the base outline
(level ``focus_est``) and the narrowed outline (level ``focus_est_narrow``),
whose east neighbor takes a full-height strip of the base's east edge.
Revision 1.2 of the narrowed outline (level ``focus_est_narrow_eco``,
section 9) adds a control register by a metal-only change, and the 150 MHz
speed grade (level ``focus_est_fast``, section 10) lays out the same RTL in
the base outline for a core clock of 6.666 ns. The low-power revision
(level ``focus_est_lp``, section 11) takes the base's place, and the next
stepping's level (``focus_est_narrow_lp``, section 12) takes revision 1.2's
place with revision 1.2's function and the low-power changes. The
block takes the pixel bus on its west edge, sends tags on its east edge and
z commands on its south edge, and receives clocks, resets and scan on its
north edge. It runs on ``core_clk`` (137 MHz) and ``motion_clk`` (50 MHz),
holds 12 SRAM macros and has its supply pins on TopMetal1.

Every figure below names the make target or run that made it.
``make integration-figures`` prints the clock and scan figures of both
revisions into ``build/views/integration_figures.txt``, so that sections 4
and 6 can be brought up to date from a later layout.

2. Hand-off Views
=================

``make views`` builds the following views of each revision into
``build/views/``, with ``LEVEL`` standing for ``focus_est``,
``focus_est_narrow``, ``focus_est_narrow_eco`` (revision 1.2 of the
narrowed outline, section 9), ``focus_est_fast`` (the 150 MHz speed grade,
section 10), ``focus_est_lp`` (section 11) or ``focus_est_narrow_lp``
(section 12).

==================  ======================================  ==================================================
View                File                                    Content
==================  ======================================  ==================================================
GDS                 ``LEVEL.gds``                           Final layout with fill cells, no TopMetal2
Netlist             ``LEVEL.v``                             Final netlist with the scan chains
Abstract            ``LEVEL.lef``                           Outline, signal pins, supply pins and obstructions
Timing, function    ``LEVEL_CORNER.lib``                    Timing model of the ``func`` mode
Timing, shift       ``LEVEL_shift_CORNER.lib``              Timing model of the ``shift`` mode
Parasitics          ``LEVEL_CORNER.spef``                   Extracted parasitics of the final layout
Constraints         ``LEVEL_MODE.sdc``                      Stand-alone SDC of the ``func`` or ``shift`` mode
Pin order           ``LEVEL_pins_EDGE.txt``                 Pins of one edge in order, with layer and centre
Picture             ``LEVEL.png``                           Macros, cells and Metal5 routing
==================  ======================================  ==================================================

The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.2 V, 25 C) and ``fast``
(1.32 V, -40 C, with the SRAMs at -55 C, the nearest view of the kit). The
modes are ``func`` and ``shift``, and the edges ``west``, ``north``, ``east``
and ``south``.

2.1 What Each View Models
-------------------------

The following table gives what each view models and what it leaves out.

==============  ==========================================  ===================================================
View            Models                                      Leaves out
==============  ==========================================  ===================================================
GDS             Every mask shape of the block               Seal ring, density fill of the metals (left to the
                                                            top), any TopMetal2
Netlist         Every cell of the layout, the SRAMs as      The SRAMs' contents
                instances of the kit's macros
Abstract        Outline, pins, TopMetal1 supply pins,       Antenna values of the pins, the TopMetal1 wiring
                obstructions on Metal1 to Metal5            other than the pins
Timing models   Port arcs of one mode at one corner, clock  Paths inside the block, path exceptions with
                tree latency, pin capacitance               ``-through`` or ``-to`` (the model may be tighter
                                                            than the block), power
Parasitics      Every routed net, with the flow's nominal   Rule sets of their own for the slow and fast
                extraction rules scaled by 1.12 at slow     corners
                and 0.88 at fast
Constraints     Clocks, port budgets, loads, drivers,       The sign-off command's procedures, in whose place
                exceptions and case analysis of one mode    the reference registers are named
==============  ==========================================  ===================================================

Each timing model is written in a session of its own, with one corner
loaded, from the mode's SDC without its ``set_driving_cell`` lines, because a
driver on the clock port would be counted into every arc. Its delay arcs
hold the block's delays without derates, and its setup and hold arcs hold
the block's internal paths with the derates of the SDC (0.95 early, 1.05
late). A top that applies the same derates to the model therefore sees the
block's own timing. Each model is checked against the flat layout with the
same SPEF: its ports against the netlist, an arc at every port except
``scan_en`` and ``test_mode``, the same arc count at every corner, and the
clock-to-output (late and early) and input setup of one port group, to
within 0.02 ns. The groups are ``tag_data`` and ``pixel_data`` in ``func``,
and ``scan_out[6:0]`` and ``scan_in[6:0]`` in ``shift``. The following table
gives the results of ``make views`` on the final layouts of run 13
(revision 1.1), from the models, which agree with the flat layout to within
the check's 0.02 ns.

=====================================  ==========  ==========  ==========  ==========
Figure (ns)                            Base func   Base shift  Narr. func  Narr. shift
=====================================  ==========  ==========  ==========  ==========
Clock-to-output, late, slow            3.203       3.659       3.645       5.010
Clock-to-output, early, fast           1.001       1.025       1.108       1.047
Input setup, slow                      -0.244      -0.001      -0.213      -0.065
=====================================  ==========  ==========  ==========  ==========

The abstract check reads the LEF against the kit's technology LEF with the
netlist and finds every port with its direction, the supply pins on
TopMetal1 only (12 straps of each net on the base, 11 on the narrowed
revision) and obstructions on Metal1 to Metal5.

3. Placement
============

3.1 Outline
-----------

The following table gives the outline of both revisions. The core lies
10.08 um inside the die on the west and east edges and 11.34 um on the north
and south edges, and this margin holds only the pin access.

===========================  ==================  ==================
Size                         Base                Narrowed
===========================  ==================  ==================
Die (um)                     1235.04 x 1973.16   1145.76 x 1973.16
Core (um)                    1214.88 x 1950.48   1125.60 x 1950.48
TopMetal1 straps per net     12                  11
===========================  ==================  ==================

The narrowed revision keeps every west, north and south pin of the base at
the same place. Its east pins move with the east edge and keep their heights
and order.

3.2 Pins
--------

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges. The following table gives the groups.

=======  =================================================  ========
Edge     Pins, in order                                     Layer
=======  =================================================  ========
West     ``pixel_data[31:0]``, ``pixel_data[63:32]``,       Metal3
         ``pixel_valid``, ``pixel_line_start``,
         ``pixel_patch_start``, ``pixel_data[95:64]``,
         south to north
East     ``tag_data[7:0]``, ``tag_valid``, ``tag_last``,    Metal3
         ``tag_ready``, south to north
North    ``scan_in[7:0]``, ``scan_en``, ``test_mode``,      Metal2
         ``core_rst_n``, ``core_clk``, ``motion_clk``,
         ``motion_rst_n``, ``scan_out[7:0]``, west to east
South    ``z_command[17:0]``, ``z_valid``, west to east     Metal2
=======  =================================================  ========

Each pin order file is plain text with one header line and one line for each
pin, in the columns below. The neighbors place their own pins from these
files.

=========  ==============================================================
Column     Content
=========  ==============================================================
``order``  Position on the edge from 0, west to east or south to north
``pin``    Port name, bus bits as ``name[bit]``
``layer``  Pin layer
``x_um``   Pin centre from the die's lower left corner (um)
``y_um``   Pin centre from the die's lower left corner (um)
=========  ==============================================================

4. Clocks
=========

4.1 Insertion Delay
-------------------

Both clocks enter on the north edge. The following table gives the insertion
delay from the clock port to the clock pins of the flip-flops, the spare
flip-flops and the 18 SRAM clock pins (5,374 pins on ``core_clk`` in the
base and 5,372 narrowed, 26 on ``motion_clk``). The figures count from an
ideal edge at the port, without a driver and without derates, on the final
layouts of run 13 with the parasitics of the flow's extraction, and come
from ``make integration-figures``. The release 1.1 layouts rebuilt in runs
20 and 25 gave the same figures, which the low-power revision's port check
reads as the base's mean.

==========  ======  =====================  =====================
Clock       Corner  Base (ns)              Narrowed (ns)
                    earliest/latest/mean   earliest/latest/mean
==========  ======  =====================  =====================
core_clk    slow    1.559 / 1.846 / 1.659  1.590 / 1.918 / 1.709
core_clk    typ     0.978 / 1.176 / 1.048  1.017 / 1.268 / 1.112
core_clk    fast    0.643 / 0.782 / 0.692  0.680 / 0.868 / 0.753
motion_clk  slow    0.386 / 0.431 / 0.413  0.576 / 0.595 / 0.583
motion_clk  typ     0.258 / 0.287 / 0.275  0.378 / 0.390 / 0.382
motion_clk  fast    0.177 / 0.197 / 0.188  0.261 / 0.268 / 0.264
==========  ======  =====================  =====================

The port budgets of section 4.2 count from the register nearest the mean
arrival, so the neighbors balance their own trees to the mean of this table.
In run 10 the clock tree paths of the timing models gave the same latest
arrival at an ideal edge as this table; that comparison was not repeated on
revision 1.1.

4.2 Port Budgets
----------------

The following table gives the external delays that the constraints of both
modes assume. Each delay counts from the clock edge at the register of this
block nearest the mean clock arrival, and every minimum delay is 0 ns.

============================================  ==========  ==========  ==========
Ports                                         Clock       func (ns)   shift (ns)
============================================  ==========  ==========  ==========
``pixel_*`` inputs                            core_clk    2.6         12.0
``tag_ready`` input                           core_clk    3.3         12.0
``tag_data``, ``tag_valid``, ``tag_last``     core_clk    3.3         12.0
``z_command``, ``z_valid``                    motion_clk  9.0         12.0
``scan_in[6:0]``, ``scan_en``, ``test_mode``  core_clk    2.19        12.0
``scan_out[6:0]``                             core_clk    2.19        12.0
``scan_in[7]``, ``scan_out[7]``               motion_clk  6.0         12.0
============================================  ==========  ==========  ==========

The constraints drive every input with ``sg13g2_buf_4`` and the clock ports
with ``sg13g2_buf_8``, and load ``tag_*`` and ``scan_out`` with 0.020 pF and
``z_*`` with 0.030 pF. The clock uncertainty is 0.22 ns on ``core_clk`` and
0.60 ns on ``motion_clk`` for setup and 0.05 ns for hold. The two clocks are
asynchronous, and the z command crosses between them inside the block.

5. Power
========

5.1 Supply Pins
---------------

``VDD`` and ``VSS`` are pins on the block's vertical TopMetal1 straps (5 um
wide, 100 um pitch, VDD and VSS 50 um apart), which run the full core height.
The block draws nothing on TopMetal2, which is left to the top level's grid.
The top joins the straps from its own TopMetal2 straps by vias only.

5.2 Decoupling Cells
--------------------

The rows hold the kit's decap cells in every gap that the ECO reserve leaves
(floorplan document, section 9), placed before the detailed route and clean
under the kit's whole DRC deck. The following table gives them, with the
block's own capacitance between the rails as estimated by
``scripts/decap_budget.py`` and the droop figures that the top level's
power integrity analysis needs.

=============================================  ==================  ==================
Figure (revision 1.1, run 13)                  Base                Narrowed
=============================================  ==================  ==================
sg13g2_decap_8 / sg13g2_decap_4 cells          22,509 / 2,918      10,012 / 2,866
Decap area (um2)                               307,060             147,961
Decap capacitance, typical (nF)                0.851               0.407
Own capacitance between the rails, estimate    0.35 nF             0.41 nF
Decap leakage, typical / fast (uW)             19.2 / 71.5         9.2 / 34.1
Charge of a cycle at the workload (nC)         0.61                0.62
Droop allowed below 1.08 V by setup slack      2.20% (26.4 mV)     1.88% (22.5 mV)
Block grid dynamic drop, VDD and VSS           1.61% (19.3 mV)     1.53% (18.4 mV)
Left to the chip's network                     0.59%               0.35%
=============================================  ==================  ==================

The dynamic drop assumes that a cycle's charge is drawn evenly within 2 ns of
the clock edge, through the grid resistance that the sign-off's static drop
of both rails gives, and a grid fed as section 5.4 requires. The droop of
the chip's network at the package resonance must stay within the share
left to it, in % of 1.2 V. The block cannot supply a cycle's charge from its
own capacitance, which would droop by 30% (base) to 39% (narrowed).

5.3 Spare Cells
---------------

Clusters of spare cells, named ``spare_cNN_KIND``, stand over both logic
columns and the channels, so that every standard cell lies within 300 um
(Manhattan) of a cluster's centre. Each cluster holds one of each kind in
the following table and three ``sg13g2_tielo`` cells (``spare_cNN_tieN``,
four in the motion cluster) that hold every input low. Every output is
open. The cluster nearest the ``motion_clk`` registers also holds ``spare_cNN_sdfrbp_motion`` and
``spare_cNN_sdfrbp_motion_b`` on ``motion_clk``.

==================  ========================================================
Kind                Cell
==================  ========================================================
Logic               sg13g2_inv_2, sg13g2_buf_2, sg13g2_nand2_1, sg13g2_nor2_1,
                    sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1, sg13g2_mux2_1
Flip-flop           sg13g2_sdfrbp_1 on the nearest ``core_clk`` register
                    leaf, gated or not, reset held low, outside the chains
Hold and fan-out    sg13g2_dlygate4sd3_1, a second sg13g2_buf_2
Constants           sg13g2_tiehi, sg13g2_tielo
==================  ========================================================

The base holds 32 clusters (515 cells, 6,938 um2) and the narrowed revision
30 (483 cells, 6,514 um2). A metal fix cuts a spare's input from its tie
net and routes the new signals. A spare flip-flop that a fix puts into use
joins the nearest chain and reset net through the cluster's spare buffer:
one load of the nearest ``scan_en`` leaf and one of the reset net move onto
the cluster's two spare buffers, which those nets then drive, so that every
net keeps eight loads or fewer. A spare flip-flop behind a unit's clock gate
is clocked only while that unit is enabled; a fix that needs another clock
moves its clock pin to a leaf of that clock with fewer than eight loads (28
of the base's 34 spare flip-flops and 22 of the narrowed revision's 32 are
behind a clock gate). A fix on a path with less than about 0.6 ns of setup
slack needs a spare nearer than 300 um.

5.4 Static Drop
---------------

The sign-off of run 13 measured the static drop below with the whole length
of every TopMetal1 pin held at the supply. It covers the
rails, the via stacks and the Metal5 straps over the SRAMs, but not the
drop along the TopMetal1 straps themselves.

======  ========================  ========================
Rail    Base                      Narrowed
======  ========================  ========================
VDD     3.09 mV (0.26%)           3.07 mV (0.26%)
VSS     2.19 mV (0.18%)           1.97 mV (0.16%)
======  ========================  ========================

The drop along a strap depends on how the top feeds it. The floorplan
document (section 6.2) estimates it for 180 mW over the core, which is more
than the 99.9 mW of run 13. The following table gives the estimate and the
share of the 3% per rail that is left to the top level's grid, since the
drops add.

==============================================  ==============  ===================
Feed of each TopMetal1 strap                    Strap drop      Left to the top
==============================================  ==============  ===================
Both ends (north and south edge)                1.05%           1.8%
Crossed by TopMetal2 straps at 200 um or less   0.01% or less   2.8%
One end only                                    4.2%            none, not allowed
==============================================  ==============  ===================

Every strap must be crossed by TopMetal2 straps of the same net at a pitch
of 200 um or less. A feed at both ends alone keeps the static drop within
3%, but the dynamic drop that follows from it would exceed the droop that
the block's setup slack allows (section 5.2). The shares above count the
block's drop of run 10 (0.16%); revision 1.1 measured 0.26% on both
(run 13), which leaves 0.1 point less to the top.

6. Test
=======

6.1 Scan Chains
---------------

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The
following table gives them as ``make integration-figures`` traces them in the
final netlist, which matched the chain lists of the layout at both ends of
every chain. Both revisions have the same chains. Revision 1.2 of the
narrowed outline adds three spare flip-flops to chains 0 and 1, which then
hold 762 flops each, with the same first and last flops (section 9).

=====  =====  ==========  ========================================  ========================================
Chain  Flops  Clock       First flop                                Last flop
=====  =====  ==========  ========================================  ========================================
0      760    core_clk    ``u_plane_0.u_win.square_x[8]``           ``u_pred.swath_word[21]``
1      761    core_clk    ``u_plane_0.u_win.previous_bottom[4]``    ``u_plane_0.u_win.previous_middle[4]``
2      760    core_clk    ``u_plane_0.u_win.previous_middle[2]``    ``u_plane_0.u_win.laplacian_column[12]``
3      761    core_clk    ``u_plane_0.u_line.row_middle[17]``       ``u_plane_0.u_line.row_middle[22]``
4      760    core_clk    ``u_plane_0.u_win.window_laplacian[12]``  ``u_plane_1.u_win.square_x[12]``
5      761    core_clk    ``u_plane_1.u_win.square_y[15]``          ``u_plane_1.u_win.square_y[14]``
6      761    core_clk    ``u_plane_1.u_win.square_x[55]``          ``u_plane_1.u_win.square_y[50]``
7      24     motion_clk  ``u_motion_reset.first_stage``            ``u_z.z_command[10]``
=====  =====  ==========  ========================================  ========================================

Every chain holds the flops of one clock only, so no chain needs a lockup
latch. The first stage of a synchronizer never ends a chain. The spare
flip-flops stand outside the chains (section 5.3).

6.2 Modes
---------

The following table gives the values of the mode inputs. They must be static
while either clock runs.

==========  ===========  =============  ==============================================
Mode        ``scan_en``  ``test_mode``  Clocks
==========  ===========  =============  ==============================================
Function    0            0              ``core_clk`` 137 MHz, ``motion_clk`` 50 MHz
Shift       1            1              Both 25 MHz
Capture     0            1              As the tester gives them
==========  ===========  =============  ==============================================

``test_mode`` opens every clock gate and takes both resets straight from
their ports. In shift and capture the tester must therefore release the
resets away from the clock edges, because no removal check covers them.
Sign-off times the function and shift modes only. The layout's own
constraints leave ``scan_en`` and ``test_mode`` free at the function clocks,
so capture paths were timed and repaired during layout, but they were not
signed off.

7. Resets
=========

Both resets are active low and asynchronous, and each domain releases its
own through a two-flop synchronizer in function mode. The following table
gives the least length of each reset pulse, four cycles of the slower clock.

================  ===============  ===============
Reset             Function mode    Shift mode
================  ===============  ===============
``core_rst_n``    80 ns            160 ns
``motion_rst_n``  80 ns            160 ns
================  ===============  ===============

The constraints allow each assertion one core period (7.299 ns) from the
port to every register that it clears. The following table gives what a reset of one domain alone does at
the ports.

================  ===============================================================
Reset alone       Effect at the ports
================  ===============================================================
``core_rst_n``    ``tag_valid`` falls and a record in progress is cut. Pixel
                  beats are ignored up to edge 259 of ``core_clk`` after the
                  release, the beat at edge 260 may be ignored, and the beat
                  at edge 261 is the first certain to be taken. The z outputs
                  hold. A command whose request has not reached the motion
                  domain is lost.
``motion_rst_n``  ``z_command`` and ``z_valid`` are low, and a command in
                  flight is lost and not counted. The core domain goes on, and
                  commands that it issues while it sees the motion reset are
                  dropped and counted in ``DROPPED_COMMANDS``. A command issued
                  from edge 4 of ``core_clk`` after the release is delivered,
                  and one issued at edge 3 may be dropped and counted.
================  ===============================================================

The resets may be asserted together or alone, in any order and from any
state. The top must keep the following order:

* The east neighbor's tag receiver is reset by ``core_rst_n``, the same
  signal as this block, because a core reset cuts a record.
* The sensor readout sends no pixel line or packet before edge 261 of
  ``core_clk`` after the release of ``core_rst_n``.
* The focus servo ignores ``z_valid`` while ``motion_rst_n`` is low.

8. Estimates and Open Points
============================

The following figures are estimates:

* The drop along the TopMetal1 straps (section 5.4) is a hand calculation of
  the floorplan document, for a power above the measured one.
* The measured static drop rests on the sign-off's power at the typical
  corner and on the SRAMs' abstract views, which carry no internal grid.
* The parasitics at the slow and fast corners scale the flow's nominal
  extraction rules by 12%, in place of the kit's corner rule sets.
* The fast corner pairs cells at -40 C with SRAMs at -55 C.
* The droop figures of section 5.2 rest on the static drop and an assumed
  2 ns burst, and the block's own capacitance between the rails is taken
  from its wire and pin capacitance.

The following points were not checked:

* Capture mode timing at sign-off (section 6.2).
* Reset release in shift and capture mode, which has no removal check.
* The hold arcs of the timing models at the input ports. The check compares
  the early clock-to-output and the input setup only.
* Antennas on nets that cross the block's edge, because the abstract has no
  antenna values. The top must check them in its own GDS.
* Metal density, since the block's metal fill comes at the top level.

9. Revision 1.2
===============

Revision 1.2 of the narrowed outline (level ``focus_est_narrow_eco``,
release 1.2) adds the ``CONTROL`` register at ``0x16`` (bit 0 ``HOLD_Z``),
with which the focus servo stops the block from following the stage while
it moves it between swaths or for a calibration (interface specification,
section 7.4). Software tells the revisions apart by ID bits [15:8]:
``8'h01`` for revision 1.1 of either outline, ``8'h02`` for revision 1.2. A
write to ``CONTROL`` is ignored on revision 1.1, which reads zero there. A
read of any register returns the last value written before its packet, so a
write in the next beat, or while the response waits for ``tag_ready``, does
not change a response already taken. A core reset clears ``HOLD_Z``.

The change is metal-only, on spare cells of release 1.1: ports, pins, pin
order, outline and every cell place are those of revision 1.1 of the
narrowed outline. Sign-off counts no cell added, removed, resized or moved,
and 76 nets rerouted. Against the committed layer digests of the release 1.1
GDS, Metal2 to Metal5 and Via1 to Via4 change, and every layer below Metal1
and every TopVia and TopMetal layer is the same (the README, section 2,
gives the areas). A top that places revision 1.1 takes revision 1.2 by
swapping the GDS, netlist and timing views; the abstract's pins and outline
are the same, and the own pin check found no pin moved or changed in layer.

``make views`` builds the full set of section 2 for revision 1.2, and
their read-back checks passed in run 17. The following table gives its
figures beside those of revision 1.1 of the narrowed outline, from the same
run.

=====================================  ============  ============  ============  ============
Figure (ns)                            1.1 func      1.2 func      1.1 shift     1.2 shift
=====================================  ============  ============  ============  ============
Clock-to-output, late, slow            3.645         3.648         5.010         5.021
Clock-to-output, early, fast           1.108         1.109         1.047         1.047
Input setup, slow                      -0.213        -0.217        -0.065        -0.066
=====================================  ============  ============  ============  ============

The clock insertion of revision 1.2 (``make integration-figures``, run 17)
is within 0.007 ns of revision 1.1's at each corner: ``core_clk`` from 1.590
to 1.925 ns with a mean of 1.711 ns at the slow corner, 1.017 to 1.273 ns
(mean 1.113) at the typical corner and 0.680 to 0.871 ns (mean 0.754) at the
fast corner, on the same 5,372 clock pins; ``motion_clk`` as in section 4.1
to within 0.001 ns. The port budgets of section 4.2 hold unchanged, and
sign-off's port register skew is 0.097 ns.

The three flip-flops that the change puts into use (``HOLD_Z`` and the two
select registers) are spare scan flip-flops on free-running ``core_clk``
leaves with the core reset. They join scan chains 0 and 1, which hold 762
flops each on revision 1.2; the chain ends are those of section 6.1, and
the own scan check shifted a marker through every chain of the final
netlist. Power at the workload is 101.19 mW (101.15 mW on revision 1.1)
and the static drop 0.26%, as in section 5.4.

10. 150 MHz Speed Grade
=======================

The speed grade (level ``focus_est_fast``, release 1.3) is the RTL of
release 1.1 synthesized and laid out for ``core_clk`` at 6.666 ns in the
function mode. It drops into the base's place on the chip: die, pins, pin
layers, pin order and supply straps are those of the base outline, and the
own pin check and the abstract check (``make check-pins``,
``build/views/work/focus_est_fast_lef_check.txt``) found no difference. The
motion clock, the shift mode, the port budgets of section 4.2 in ns, the
drivers and loads are the base's. The latency bound stays at 96 core
cycles, 640 ns at this period.

Its views are those of section 2 with ``LEVEL`` set to ``focus_est_fast``,
so that its function-mode models are ``focus_est_fast_slow.lib``,
``focus_est_fast_typ.lib`` and ``focus_est_fast_fast.lib``. Note that
``focus_est_fast.lib`` is the base's model at the fast corner, not the
grade's. The grade's SDC files give ``core_clk`` its 6.666 ns period, and
its timing models hold its own timing. The following table gives the
figures of its models beside the base's (``make views``, run 19).

=====================================  ==========  ==========  ==========  ==========
Figure (ns)                            Base func   Base shift  Grade func  Grade shift
=====================================  ==========  ==========  ==========  ==========
Clock-to-output, late, slow            3.203       3.659       3.165       3.515
Clock-to-output, early, fast           1.001       1.025       1.054       1.082
Input setup, slow                      -0.244      -0.001      -0.466      -0.375
=====================================  ==========  ==========  ==========  ==========

The following table gives the grade's clock insertion delay, counted as in
section 4.1 on 5,373 ``core_clk`` and 26 ``motion_clk`` pins
(``make integration-figures``, run 19).

==========  ======  =====================
Clock       Corner  Grade (ns)
                    earliest/latest/mean
==========  ======  =====================
core_clk    slow    1.628 / 1.916 / 1.777
core_clk    typ     1.044 / 1.241 / 1.128
core_clk    fast    0.694 / 0.837 / 0.749
motion_clk  slow    0.464 / 0.495 / 0.489
motion_clk  typ     0.312 / 0.338 / 0.334
motion_clk  fast    0.214 / 0.237 / 0.234
==========  ======  =====================

The SRAM read ports are clocked up to 0.26 ns ahead of the registers that
capture their read data, and the east-port registers are reached in 1.92 ns
at the slow corner with the late derate, within the 2.4 ns that leaves the
tag outputs room in their budget (own clock check, run 19). The grade's
eight scan chains hold 760 or 761 flops on ``core_clk`` and 24 on
``motion_clk``, with other chain ends than the base's, since its flops are
placed and stitched anew; ``build/views/integration_figures.txt`` lists
them.


11. Low-Power Revision
======================

The low-power revision (level ``focus_est_lp``, release 1.4) is the RTL of
release 1.1 with one change to the line buffer, synthesized with register
clock gates and laid out at the released period. It drops into the base's
place on the chip: die, pins, pin layers, pin order and supply straps are
those of the base outline, and the own pin check and the abstract check
(``make check-pins``, ``build/views/work/focus_est_lp_lef_check.txt``) found
no difference. The motion clock, the shift mode, the port budgets of section
4.2, the drivers and loads and every port's cycle timing are the base's.

Its views are those of section 2 with ``LEVEL`` set to ``focus_est_lp``. The
following table gives the figures of its models beside the base's (``make
views``, run 24).

=====================================  ==========  ==========  ==========  ==========
Figure (ns)                            Base func   Base shift  LP func     LP shift
=====================================  ==========  ==========  ==========  ==========
Clock-to-output, late, slow            3.201       3.657       3.530       4.038
Clock-to-output, early, fast           1.001       1.025       1.118       1.111
Input setup, slow                      -0.244      -0.001      0.341       0.814
=====================================  ==========  ==========  ==========  ==========

The revision's clock tree is later than the base's, because its inferred
gates sit at the leaf level of the tree and the builder balances the rest of
the tree to them. The following table gives its insertion delay, counted as
in section 4.1 on 5,380 ``core_clk`` and 26 ``motion_clk`` pins (``make
integration-figures``, run 24), beside the base's mean.

==========  ======  =====================  ===========  ==========
Clock       Corner  LP (ns)                Base mean    LP less
                    earliest/latest/mean   (ns)         base (ns)
==========  ======  =====================  ===========  ==========
core_clk    slow    1.724 / 2.143 / 1.952  1.659        +0.293
core_clk    typ     1.106 / 1.387 / 1.258  1.048        +0.210
core_clk    fast    0.751 / 0.934 / 0.848  0.692        +0.156
motion_clk  slow    0.395 / 0.432 / 0.418  0.413        +0.005
motion_clk  typ     0.266 / 0.288 / 0.278  0.275        +0.003
motion_clk  fast    0.183 / 0.197 / 0.191  0.188        +0.003
==========  ======  =====================  ===========  ==========

The neighbours keep their balance to the base's mean of section 4.1, which
is unchanged. A top that times the revision with its models sees the later
tree in the clock-to-output and setup figures above. A top that balances
against section 4.1 alone gives each input of the revision the later mean
less of hold and each output that much less of setup. The revision's port
budgets therefore hold counted from the base's mean, as well as from its
own, at every corner and in both modes.

The following table gives the worst port slacks of the revision counted
from the base's mean at each corner in the function mode (``make
check-ports-focus_est_lp``, run 24, sign-off's parasitics). The shift mode
gives the same hold figures. Every port also meets its budget counted from
the revision's own mean, which sign-off checks.

======================  ================  ================  ================
Ports (ns)              Slow setup/hold   Typ setup/hold    Fast setup/hold
======================  ================  ================  ================
``pixel_*`` inputs      1.976 / 1.057     2.980 / 0.625     3.515 / 0.386
``tag_ready``           0.961 / 1.159     2.110 / 0.671     2.703 / 0.398
Tag outputs             1.952 / 1.240     2.666 / 0.722     3.079 / 0.449
``z_*`` outputs         8.932 / 0.635     9.537 / 0.366     9.879 / 0.218
Scan inputs             2.288 / 0.971     3.356 / 0.561     3.920 / 0.337
Scan outputs            2.618 / 1.069     3.488 / 0.672     3.998 / 0.446
======================  ================  ================  ================

The revision's layout flow counts its port delays from whichever of the two
means is the worse for each check, so that its hold repair gave the inputs
the later tree's hold. The pixel inputs pay for it in setup, which keeps
1.976 ns at the slow corner against the base's 2.949 ns.

12. Next Stepping
=================

The next stepping's level (``focus_est_narrow_lp``, release 1.5) is
revision 1.2's RTL with the line buffer change of section 11, synthesized
with register clock gates and laid out afresh in the narrowed outline. It
takes revision 1.2's place on the next stepping's chip: die, core, pins, pin
layers, pin order and supply straps are those of the released narrowed
layout, which sign-off's frozen check (ports, pins, pin order, outline), the
own pin check and the abstract check (``make check-pins-nlp``,
``build/views/work/focus_est_narrow_lp_lef_check.txt``) found unchanged.
Its function, registers, ``ID`` (revision 02), port budgets, drivers and
loads are revision 1.2's (section 9).

Its views are those of section 2 with ``LEVEL`` set to
``focus_est_narrow_lp``. The following table gives the figures of its
models beside revision 1.2's (``make views``, run 27).

=====================================  ==========  ==========  ==========  ==========
Figure (ns)                            Rev. 1.2    Rev. 1.2    Next        Next
                                       func        shift       func        shift
=====================================  ==========  ==========  ==========  ==========
Clock-to-output, late, slow            3.648       5.021       3.685       4.564
Clock-to-output, early, fast           1.109       1.047       1.305       1.344
Input setup, slow                      -0.217      -0.066      -0.251      0.137
=====================================  ==========  ==========  ==========  ==========

The level's tree is later than revision 1.2's: the gated branches of the
low-power changes set its depth, and the level's tree bounds every wire and
every leaf's span (floorplan, section 15.3). The following table gives its
insertion delay, counted as in section 4.1 on 5,398 ``core_clk`` and 26
``motion_clk`` pins (``make integration-figures``, run 27), beside revision
1.2's mean.

==========  ======  =====================  ===========  ==========
Clock       Corner  Next stepping (ns)     Rev. 1.2     Next less
                    earliest/latest/mean   mean (ns)    rev. 1.2
==========  ======  =====================  ===========  ==========
core_clk    slow    2.349 / 2.727 / 2.549  1.711        +0.838
core_clk    typ     1.498 / 1.743 / 1.631  1.113        +0.518
core_clk    fast    1.003 / 1.185 / 1.100  0.754        +0.346
motion_clk  slow    0.579 / 0.601 / 0.593  0.583        +0.010
motion_clk  typ     0.372 / 0.385 / 0.382  0.383        -0.001
motion_clk  fast    0.255 / 0.265 / 0.263  0.264        -0.001
==========  ======  =====================  ===========  ==========

Revision 1.2's means are those of its released layout, which the port check
reads from that level's views, and those of section 9. The flow's
constraints (``sdc/rev12_mean.sdc``) take ``motion_clk`` at typical as
0.382 ns, the release 1.1 narrowed column of section 4.1, against the
0.383 ns of revision 1.2's layout.

The neighbours keep their balance to revision 1.2's means, which are
unchanged. A top that balances against them gives each input of the level
the later mean less of hold and each output that much less of setup. The
level's port budgets therefore hold counted from revision 1.2's mean, as
well as from its own, at every corner and in both modes. The following
table gives the worst port slacks counted from revision 1.2's mean in the
function mode (``make check-ports-focus_est_narrow_lp``, run 27, sign-off's
parasitics). The shift mode gives the same hold figures, and ``make
demo-ports-shifted-nlp``, with revision 1.2's means 0.3 ns earlier, fails
the pixel inputs at -0.125 ns of hold at fast.

======================  ================  ================  ================
Ports (ns)              Slow setup/hold   Typ setup/hold    Fast setup/hold
======================  ================  ================  ================
``pixel_*`` inputs      2.744 / 0.463     3.412 / 0.278     3.776 / 0.175
``tag_ready``           1.228 / 0.672     2.220 / 0.378     2.754 / 0.206
Tag outputs             1.924 / 1.556     2.654 / 0.932     3.052 / 0.590
``z_*`` outputs         9.291 / 0.663     9.741 / 0.375     9.988 / 0.225
Scan inputs             2.886 / 0.644     3.656 / 0.358     4.076 / 0.206
Scan outputs            2.173 / 1.629     3.267 / 0.986     3.876 / 0.628
======================  ================  ================  ================

The level's layout flow counts its port delays from whichever of the two
means is the worse for each check, hold by the fast corner's offset and
setup by the slow corner's, so that its hold repair gave the inputs the
later tree's hold.
