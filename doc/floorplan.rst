===============================
Focus Estimator Floorplan
===============================

1. Design
=========

The block is a rectangle whose long side is the west edge, 1.6 times as tall
as it is wide. The 12 SRAMs stand in one column that splits the logic into a
west column and an east column. Pairs of SRAMs face each other across six
horizontal channels, which hold the logic of each memory and join the two
logic columns. The pixel bus enters the west edge at the heights of the
window channels, the tag stream leaves the east edge, the z command leaves
the south edge, and clocks, resets and scan enter the north edge.

The narrowed revision is the same floorplan with a full-height strip taken
off the east edge. SRAMs and the pins of the west, north and south edges keep
their base positions, and the east pins move with the edge.

The following table gives the main sizes of both revisions for the current
synthesized netlist (41,700 cells, 5,348 flip-flops). All sizes follow from
the netlist by the rules of sections 2 to 4 and change with it.

===========================  ==================  ==================
Size                         Base                Narrowed
===========================  ==================  ==================
Die (um)                     1235.04 x 1973.16   1145.76 x 1973.16
Core (um)                    1214.88 x 1950.48   1125.60 x 1950.48
Core area less SRAMs (um2)   1,404,682           1,230,544
Utilization                  48.99%              55.92%
West column (um)             170.72              170.72
SRAM column (um)             180.80 to 965.28    180.80 to 965.28
East column (um)             259.68              170.40
===========================  ==================  ==================

2. Outline
==========

Utilization is the standard-cell area of the scan netlist, before placement
repair, clock tree and fill, over the core area less the SRAM outlines. The
base core is sized for 49.0% or just under. The cell area counts every
flip-flop at the area of its scan twin and adds the scan_en buffer tree of
section 8, so that it is the area of the netlist after scan insertion.

The core lies 10.08 um (21 sites) inside the die on the west and east edges
and 11.34 um (3 rows) on the north and south edges. This margin is free of
cells and holds the pin access. Because the die height is 1.6 times its
width, the die width W solves

.. code-block:: text

   (W - 20.16) x (1.6 W - 22.68) = A_cells / 0.49 + A_SRAM

The core width is then rounded to whole 0.48 um sites and the core height
to whole 3.78 um rows. Of the widths within eight sites of the solution, the
one is taken whose least row count stays at or under 49.0% with the die
within 0.2% of 1.6:1. The following table gives the derivation.

=====================================  ===============
Quantity                               Value
=====================================  ===============
Cells, flops at scan area (um2)        688,140
of which scan_en tree (um2)            7,477
SRAM outlines (um2)                    964,917
Core area needed at 49.0% (um2)        2,369,285
Core, 2531 sites by 516 rows (um)      1214.88 x 1950.48
Die height over width                  1.5976
Utilization                            48.99%
=====================================  ===============

3. Narrowed Outline
===================

The east neighbor takes a full-height strip of the die whose area is one
eighth of the base core area less the SRAMs, rounded up to the 0.48 um site.
The strip spans the die margin too, so the narrowed core loses slightly less
than one eighth of its free area.

.. code-block:: text

   strip = ceil(1,404,682 / 8 / 1973.16 / 0.48) x 0.48 = 89.28 um

The strip covers 176,164 um2 of die against the 175,585 um2 of one eighth.
The narrowed core loses 174,139 um2 of free area, which leaves 1,230,544 um2
and a utilization of 55.92%, within the limit of 56%. No SRAM, north pin or
south pin lies in the strip.

4. SRAM Column
==============

4.1 Stack
---------

Every signal pin of the four SRAM types lies on the bottom edge of the LEF
view, on Metal2. In each pair the upper SRAM is therefore placed R0, with its
pins facing south, and the lower one MX, with its pins facing north, so that
both face the channel between them. The following table gives the stack from
north to south.

=====  ======================================  ==========  ===========  ======================
Order  Instance                                Height um   Orientation  Channel
=====  ======================================  ==========  ===========  ======================
1      ``u_plane_0.u_line.u_lb0``              136.97      R0           1, plane 0 window
2      ``u_plane_0.u_line.u_lb1``              136.97      MX           1
3      ``u_plane_0.u_acc.u_sums``              64.36       R0           2, accumulators 0, 1
4      ``u_plane_1.u_acc.u_sums``              64.36       MX           2
5      ``u_plane_1.u_line.u_lb0``              136.97      R0           3, plane 1 window
6      ``u_plane_1.u_line.u_lb1``              136.97      MX           3
7      ``u_plane_2.u_line.u_lb0``              136.97      R0           4, plane 2 window
8      ``u_plane_2.u_line.u_lb1``              136.97      MX           4
9      ``u_plane_2.u_acc.u_sums``              64.36       R0           5, accumulator 2
10     ``u_pred.u_height0``                    118.78      MX           5, predictor
11     ``u_pred.u_height1``                    118.78      R0           6, predictor
12     ``u_pred.u_swath``                      118.78      MX           6
=====  ======================================  ==========  ===========  ======================

The column is built from the north edge down. The facing edges of each pair
lie on row boundaries, so that every channel holds whole rows, and the backs
of neighboring pairs stand at least 2 um apart. The channels get equal row
counts first, and the rows left over go to channels 3, 4, 2, 5, 1 and 6 in
turn. The following table gives the result.

=========================  =========================================
Quantity                   Value
=========================  =========================================
Channels 1 to 6 (um)       90.72, 94.50, 94.50, 94.50, 94.50, 90.72
Back gaps (um)             2.79, 2.79, 2.00, 2.79, 4.36
Rows in each channel       24, 25, 25, 25, 25, 24
=========================  =========================================

4.2 Gaps and Keep-outs
----------------------

The supply stripes of the SRAMs run on Metal4 to the back edge, so two backs
that touched would join VDD to VSS. Each back gap is covered by a hard
placement blockage across both macros. Each SRAM also has a hard keep-out of
one row (3.78 um) on its pin side, which leaves room for the router to reach
the pins, and of 2 um at both ends. Rows stop 2 um short of every macro.

4.3 Column Position
-------------------

The column position balances the narrowed revision. Its east column is made
as wide as the west column, to within a site, so the base east column is
wider than the west column by about the strip. With 430.40 um of logic width
beside the 784.48 um widest SRAM,

.. code-block:: text

   east column = (430.40 + 89.28) / 2 = 259.68 um (rounded down to the site)

A trial placement then measures the standard-cell density of the west column
with its channels, up to the east edge of the column, and of the east
column. Each must stay within 5 points of the overall utilization in both
revisions. Section 11 gives the figures.

4.4 Pockets
-----------

The line buffers (702.83 um) and the swath memory (416.64 um) are narrower
than the column. A first trial placement with these macros centred finds on
which side of the column's middle the cells on their pins lie, and each is
then aligned so that its free pocket opens on that side. In the current
netlist the cells lie east of the middle for all seven, so these macros are
aligned to the column's west edge.

5. Pins
=======

Pins are on Metal3 on the west and east edges and on Metal2 on the north and
south edges, four routing tracks apart (1.68 um and 1.92 um). The following
table gives their placement.

=======  =================================================  ========  =============================================
Edge     Pins                                               Layer     Position
=======  =================================================  ========  =============================================
West     ``pixel_data[31:0]``                               Metal3    centred on channel 1, bit 0 south
West     ``pixel_data[63:32]``, then ``pixel_valid``,       Metal3    centred on channel 3
         ``pixel_line_start``, ``pixel_patch_start``
West     ``pixel_data[95:64]``                              Metal3    centred on channel 4
East     ``tag_data[7:0]``, ``tag_valid``, ``tag_last``,    Metal3    centred on the core height, south to north
         ``tag_ready``
North    ``scan_in[7:0]``, ``scan_en``, ``test_mode``,      Metal2    centred over the west column, west to east
         ``core_rst_n``, ``core_clk``, ``motion_clk``,
         ``motion_rst_n``, ``scan_out[7:0]``
South    ``z_command[17:0]``, ``z_valid``                   Metal2    centred over the west column, west to east
=======  =================================================  ========  =============================================

The pin order of each edge is written to ``build/LEVEL/pins_EDGE.txt``
(order, name, layer and centre), for the base and the narrowed revision. The
narrowed floorplan reads the base's files, keeps every west, north and south
pin exactly and moves the east pins to the new edge at the same heights.

6. Power Grid
=============

6.1 Structure
-------------

The following table lists the supply shapes. TopMetal2 carries nothing.

==========  ===========  ==========  ==========  =========================================
Layer       Direction    Width um    Pitch um    Use
==========  ===========  ==========  ==========  =========================================
Metal1      horizontal   0.44        3.78        cell rails, VDD and VSS alternating
Metal5      horizontal   2.0         20.0        across each SRAM, a pair of straps per pitch
TopMetal1   vertical     5.0         100.0       core straps, VDD and VSS 50 um apart, block pins
==========  ===========  ==========  ==========  =========================================

The rails are fed by a via stack at every TopMetal1 strap that crosses them.
Horizontal Metal5 straps over the cells would run parallel to the rails and
feed none of them, so Metal5 carries supply only over the SRAMs, where it
crosses the Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and joins the
TopMetal1 straps above. The TopMetal1 straps sit at the offset that keeps
them furthest from the SRAM edges (at least 6 um clear), because a strap
across the end of an SRAM's Metal5 straps got TopVia1 cuts that hung over
the end. ``VDD`` and ``VSS`` are block pins on the TopMetal1 straps.

6.2 Static IR Drop
------------------

The grid was sized by an early estimate of 180 mW, the typical-corner power
of the placed netlist with its clock tree at an input activity of 0.15, which
is 150 mA over the 2.37 mm2 core, or 0.063 A/mm2. The sign-off's power at the
workload is about 100 mW, so the estimate holds a margin. The table below
gives each share.

=================================================  ===============  ==========
Path                                               Drop mV          Share
=================================================  ===============  ==========
TopMetal1 strap, 1,950 um, fed at both ends        12.6             1.05%
Metal1 rail between straps, 0.44 um, 100 um        0.1              0.01%
Via stack, Metal1 to TopMetal1, about 8 ohm        0.2              0.02%
Metal5 over an SRAM, 100 um between straps         below 0.1        below 0.01%
=================================================  ===============  ==========

A TopMetal1 strap of 0.021 ohm per square and 5 um width has 4.2 mohm/um and
carries 6.3 uA/um from its 100 um share of the core. Fed at both ends, its
drop is I R L^2 / 8. The block therefore stays under 1.1% when the top level
feeds each strap at the north and south edges, and far below that when its
TopMetal2 straps cross the block at 200 um or less. A feed at one end only
would drop 4.2% and must not be used. These figures are estimates. The
sign-off of run 13 measured a static drop of 0.26% on both revisions, with
every TopMetal1 block pin fed.

7. Clock Tree
=============

Both clocks enter on the north edge over the west column. The tree builder
grows the core clock from that pin with leaves and levels of at most eight
loads, the kit's fanout limit, and balances it over the flops and the clock
gates. The SRAM clock pins are taken off their clock nets before the tree is
built, because the builder otherwise gave them a shallow tree of their own
that clocked them about 1 ns before the flops. After the tree is built, each
SRAM clock pin gets a buffer of its own at the pin, driven from the nearest
net of its own clock that feeds leaf buffers and still has fewer than eight
loads, which puts it at the depth of the flops around it and keeps the
fanout limit.

A spine of placed buffers down the west column, with a tap at each channel,
was built and measured first. Most registers sit behind clock gates, whose
trees the builder then grows separately and does not balance against the
taps, and the skew came out at 3.3 ns. The spine was therefore not kept.

The own clock check reads the slew at every pin of both trees, from the
buffers and clock gates down to the register and SRAM clock pins, at each
corner and in both modes (``make check-clocks``). The low-power revision
must hold every pin within a bound. The released levels were signed off with
their clock pins within it and keep their trees, so the check holds their
clock pins and reports the inner pins. The base's worst inner pin reads
181.6 ps at typical, at the far end of an upper tree net of about 300 um on
one ``sg13g2_buf_8``, and its clock pins reach 76.4 ps. At typical the bound is
sign-off's clock pin limit of 150 ps. At slow and fast it is 150 ps scaled by
the ratio of the kit's output slew tables to those of typical, read for the
tree's cells at an input slew of 150 ps and a leaf load of 33.5 fF (eight
``sg13g2_sdfrbpq_1`` clock pins and 10 fF of wire, the median of the base's
leaves of eight loads), and rounded down. The tree is built at the slow
corner, so the slow bound takes the least ratio of the cells, and a pin
within it is within 150 ps at typical whichever cell drives it. The tree
stage must meet the slow bound. The fast bound takes the largest ratio, so
that a pin within 150 ps at typical is within it too. The least ratio at
fast (0.650) comes from the gate cell, while the tree's pins behind long
wires scale by about 0.75 (0.747 on the base's worst pin), and a first
version of the check, with the least ratio and 97 ps at fast, failed the
revision on three such pins at 100.5 ps that passed at slow and typical
(run 24). Wire loads from 0 to 50 fF and input slews from 100 to 200 ps move
the bounds by less than 10 ps. The following table gives the output slews
in ps (``scripts/clock_slew_bound.py``) and the bounds.

================  =======  ========  =======
Cell              Slow     Typical   Fast
================  =======  ========  =======
sg13g2_buf_4      81.3     54.9      38.5
sg13g2_buf_8      51.8     35.9      26.1
sg13g2_buf_16     40.0     28.6      21.5
sg13g2_slgcp_1    225.3    146.0     94.9
Ratio taken       1.403    1         0.755
Bound (ps)        210      150       113
================  =======  ========  =======

8. Scan
=======

Every flip-flop is swapped for its scan twin after the floorplan, with its
shift input held on its own output until the chains are stitched. After the
first global placement the flops are split into eight chains. Chains 0 to 6
take the ``core_clk`` flops in equal counts, in vertical strips from west to
east, and each runs south along the west half of its strip and back north
along the east half, so that it starts and ends near the scan pins. Chain 7
takes the ``motion_clk`` flops, nearest first from ``scan_in[7]``. The first
stage of a synchronizer is followed in its chain by its own second stage and
never ends a chain. ``scan_out[i]`` moves from its constant driver to the
last flop of chain i.

``scan_en`` reaches the scan enables through a buffer tree of fanout eight
or less, built by location. The chain lists are written to
``build/LEVEL/scan_chains.csv`` (chain, position, instance, clock) for the
scan shift simulation. The narrowed revision keeps the base's chains, which
its stitch stage checks link by link.

=====================  ===================================
Item                   Value
=====================  ===================================
Chains 0 to 6          760 or 761 flops
Chain 7                24 flops
scan_en tree           669, 84, 11 and 2 buffers by level
=====================  ===================================

9. Decoupling Cells
===================

9.1 Budget
----------

The droop that the block can take comes from its timing. The cells are
signed off at 1.08 V, and at that corner a chain of NAND2 gates slows by
2.7% for each 1% of droop below it, in % of the nominal 1.2 V
(``scripts/droop_delay.sh``). The worst setup slack covers that share of the
7.299 ns cycle, so the droop allowed across a cell below the slow corner is

.. code-block:: text

   droop = (slack / period) / 2.7    in % of 1.2 V

At the workload the block switches 0.51 nF a cycle, 0.61 nC of charge, half
of it in the SRAMs, which share the grid (C = P / (V^2 f) from the
sign-off's workload power at 1.2 V and 137 MHz). A cell sees the sag of VDD
and the rise of VSS together, so the grid's resistance is the sum of the
sign-off's worst static drop of both rails over the average current. If a
cycle's charge is drawn evenly within 2 ns of the clock edge, the peak
current through that resistance gives the block's own dynamic drop, which
must stay within the allowance, and the rest of the allowance is left to
the chip's network. The grid's time constant with the block's capacitance
is under 0.1 ns, far shorter than the burst, so decap cells cannot lower this
drop. These figures hold for a grid fed as the sign-off feeds it, over every
TopMetal1 pin, which the top level approaches by crossing the straps with
TopMetal2 at 200 um or less. A feed at the strap ends alone adds about 0.6%
of static drop per rail at the workload, which the allowance cannot take.
The burst is an assumption; no current profile of the workload and no peak
cycle, such as the end of a patch, was analyzed.

The droop of the chip's supply network belongs to the top level, whose
package inductance resonates with all the capacitance on the die. The block
adds its decap cells to that capacitance, and the top level cannot add
decoupling inside the block. The budget is therefore every free site that
the ECO reserve of section 9.2 leaves, and section 11 and the integration
notes give the figures for the top level's analysis. As a bound, if the
whole charge of a cycle came from capacitance inside the block, the droop
would be

.. code-block:: text

   dV / V = C_sw / (C_sw + C_decap + C_own)

with C_own the block's own capacitance between the rails, taken as half of
the wire and pin capacitance of the nets that do not switch in a cycle,
since a net held at one rail decouples only through its capacitance to the
other. The bound lies far above the allowance (about 30%), which is why the
chip-level network must supply most of each cycle's charge.
``scripts/decap_budget.py`` writes every figure of this section for each
level after its sign-off.

The decap cells are the kit's MOS capacitors. Their capacitance and leakage
are simulated from the kit's SPICE netlists and models at each corner
(``scripts/decap_cells.sh``), and the leakage agrees with the kit's Liberty
within 2%. The following table gives the typical corner.

================  ============  =========  ===========  ============  ==============
Cell              Size um       C fF       C fF/um2     Leakage nW    Leakage, fast
================  ============  =========  ===========  ============  ==============
sg13g2_decap_8    3.36 x 3.78   35.5       2.79         0.80          2.99 nW
sg13g2_decap_4    1.92 x 3.78   17.9       2.47         0.40          1.47 nW
================  ============  =========  ===========  ============  ==============

9.2 Placement
-------------

The decap cells are placed once the last repair of the routing stage is
legal and before the detailed route, so that the router wires around them.
Every gap between placed cells and hard blockages in a row keeps a fifth of
its sites, and at least nine, free in one piece at its west end, and the
rest of the gap is filled with ``sg13g2_decap_8`` and then
``sg13g2_decap_4``. Nine sites take the widest hold buffer
(``sg13g2_dlygate4sd3_1``), and every region keeps such holes in proportion
to the room that it had. Gaps of fewer than thirteen sites get no decap
cell. The decap cells are fixed, so that the ECO's legalization places its
buffers in the holes and never moves a decap cell under a routed wire. The
fill cells take the sites that are left after the ECO.

10. Spare Cells
===============

Spare cells allow a later functional change in the metal layers only. They
stand in clusters of sixteen cells, named ``spare_cNN_KIND``, which are
listed in the following table. The second buffer lets a fix that uses the
flip-flop join its chain and its reset net while every net keeps eight loads
or fewer, and the delay cell lets a metal fix repair hold. Every input is tied low by the cluster's own
``sg13g2_tielo`` cells (``spare_cNN_tieN``, at most eight inputs each, the
kit's fanout limit), and every output is left open.

=========  ====================  ==========================================
Kind       Cell                  Inputs tied low
=========  ====================  ==========================================
inv        sg13g2_inv_2          A
buf        sg13g2_buf_2          A
buf_b      sg13g2_buf_2          A
delay      sg13g2_dlygate4sd3_1  A
nand2      sg13g2_nand2_1        A, B
nor2       sg13g2_nor2_1         A, B
and2       sg13g2_and2_1         A, B
or2        sg13g2_or2_1          A, B
xor2       sg13g2_xor2_1         A, B
mux2       sg13g2_mux2_1         A0, A1, S
sdfrbp     sg13g2_sdfrbp_1       D, SCD, SCE, RESET_B (clock on core_clk)
tiehi      sg13g2_tiehi          none
tielo      sg13g2_tielo          none
tie1 to 3  sg13g2_tielo          none, they drive the 21 inputs above
=========  ====================  ==========================================

The clusters are sited after the scan chains are stitched, over the global
placement. The core is cut into bins of 40 um, and each bin that holds cells
or a signal pin is a demand point and a candidate site. Sites are taken
greedily, each for the most demand points that it brings within 250 um
(Manhattan), until every point is covered, and sites that the others make
redundant are then dropped. The cells of a cluster are put side by side at
its site and legalized with the rest. Every standard cell of a final layout
must lie within 300 um (Manhattan) of the centre of a cluster, which allows
for the bin and for legalization. A spare at that distance adds about 0.5 ns
to a path at the slow corner, so a fix on a path with less slack uses a
nearer spare. The spares and their tie nets are dont_touch through
every repair and the ECO.

The spare flip-flop is clocked, so that a metal fix that uses it needs no new
clock wire. It stays off the clock nets while the tree is built and then
goes on the nearest leaf net of its clock that has fewer than eight loads
and drives registers only, gated or not, which puts it at the depth of the
registers around it and keeps the kit's fanout limit. Hung on the root nets
before the tree was built, the spare flip-flops made the tree builder reach
every cluster from the ungated root, which raised the narrowed outline's
latency from 1.68 ns to 1.95 ns and its clock wire by 12 mm at the clock
tree stage. Leaves that feed clock gates or an SRAM sit a nanosecond or more
before the registers and gave 1.5 ns of skew, and ungated register leaves
alone lay 0.4 ns late for some clusters. A spare flip-flop behind a unit's
clock gate is clocked only while that unit is enabled, and the spare check
counts them. A fix that needs another clock moves the clock pin in metal to
a leaf of that clock with fewer than eight loads. The cluster nearest the
mean place of the ``motion_clk`` registers holds two more spare flip-flops
(``spare_cNN_sdfrbp_motion`` and ``spare_cNN_sdfrbp_motion_b``) on
``motion_clk`` leaves, enough for a synchronizer in the z-command path. The
tree builder stops on a dont_touch sink, so the flip-flops are free of
dont_touch from the tree until they are on their leaves. Their reset is held
low, which keeps their state known, and they stand outside the scan chains.
A fix that uses one joins its reset and scan enable to the nearest nets of
those trees with fewer than eight loads (section 12.2). Where none is near,
it can instead move one load of the nearest ``scan_en`` leaf and of the
reset net onto each of the cluster's two spare buffers, which those nets
then drive.

The narrowed revision sites its own clusters over its own placement by the
same rules. Its frozen check against the base's scan netlist therefore
excepts the spare cells, which add no logic. The own spare check
(``make check-spares``) holds every ``spare_*`` instance of both final
layouts to these rules: each kind present in each cluster, inputs on the
cluster's tie nets, each flip-flop clock traced to its own clock pin,
outputs open, every spare on a row site, and the distance bound.

11. Results
===========

The layout flow runs with ``make layout`` and the floorplan and scan check
with ``make check-floorplan``, which holds each placed revision to sections 2
to 8 (``scripts/check_floorplan.tcl``). Timing is at the slow corner with 5%
derates, by the function mode constraints, and clock figures include the
derates. The figures are those of revision 1.1, signed off in run 13
(``runs/11_decap_spares.rst``). The following table gives them.

=============================================  ==================  ==================
Figure                                         Base                Narrowed
=============================================  ==================  ==================
Utilization of the scan netlist                48.98%              55.92%
Global placement, west and east density        48.3%, 48.7%        54.9%, 58.6%
Detailed placement, utilization after repair   52.1%               60.4%
Detailed placement, west and east density      53.2%, 50.2%        60.4%, 60.6%
Global placement, setup WNS / TNS (ns)         -0.74 / -8.68       -1.27 / -19.96
Detailed placement, setup WNS / TNS (ns)       +0.33 / 0.00        +0.07 / 0.00
Congestion at detailed placement, entries      793                 4,991
Routed, setup WNS / TNS (ns)                   +0.26 / 0.00        +0.09 / 0.00
Routed, hold WNS (ns)                          +0.10               +0.04
After the ECO, setup WNS / TNS (ns)            +0.422 / 0.00       +0.355 / 0.00
After the ECO, hold WNS (ns)                   +0.130              +0.135
Final, core clock insertion, slow (ns)         1.73 to 2.04        1.80 to 2.14
Final, core clock skew, slow / fast (ns)       0.30 / 0.15         0.35 / 0.20
Router violations, antenna violations          0, 0                0, 0
Signal wire length (m)                         2.93                3.41
Decap cells, capacitance (nF)                  25,427, 0.85        12,878, 0.41
Spare clusters, cells                          32, 515             30, 483
Sign-off, worst setup and hold slack (ns)      +0.430, +0.110      +0.367, +0.135
Sign-off, port registers' mean latency (ns)    1.72                1.78
Sign-off, port register skew (ns)              0.10                0.10
Droop allowed, block grid dynamic drop         2.20%, 1.61%        1.88%, 1.53%
=============================================  ==================  ==================

Placement timing is read with ideal clocks and estimated wires. Detailed
placement repairs setup on those estimated wires before its timing is read,
and the rest of the timing repair starts after the clock tree. Global
placement of the base keeps the netlist as synthesized until the chains are
stitched, and the narrowed revision places the base's stitched netlist, so
global placement timing is read after a repair of slew and fanout in the
report's own session. Congestion is the count of entries in the global
router's congestion report, each a gcell edge over the reduced capacity that
global routing aims at (0.65 of Metal2, 0.5 of Metal3 and 0.15 above). Each
entry takes four lines of the report, and the figures of release 1.1 were
first given as line counts (3,172 and 19,964). In release 1.0 no edge ran out
of tracks. In release 1.1 the last incremental route of the narrowed
revision left 8 gcell edges with more wires than free tracks near (172.8,
532.8) um, between ``u_pred.u_height0`` and ``u_plane_2.u_acc.u_sums``, and
the detailed route still closed there with no violation. The routed rows are read after detailed routing with the flow SDC,
and the ECO rows after the ECO stage, which repairs timing and loads on the
routed database before the fill, in the function mode. Both are timed on the
layout's own extraction at slow and fast (resistance and capacitance scaled by
1.12 and 0.88). The final clock rows come from the own clock check, whose
insertion includes the 5% derates. The router violations and the wire length
are those of the final layout. The sign-off rows come from the sign-off of
run 13, which passed on both revisions with its power, IR drop, DRC (the
kit's extra rules included) and LVS checks. The droop row is section 9.1's
estimate from that sign-off. Section 6.2 gives its static IR drop.

The following pictures show the cells of both final layouts at 2 um a pixel
(``make views``): SRAMs dark, logic grey, decap cells green and spare
clusters red, drawn larger than they are.

.. image:: cells_base.png
   :width: 300
   :alt: Cells of the base outline

.. image:: cells_narrow.png
   :width: 280
   :alt: Cells of the narrowed outline

The SRAM read cells, put beside their pins, raised the congestion at
detailed placement in the channels; the detailed route still ended with no
violation. The spare flip-flops, hung on the root clock
nets before the tree in run 12, had raised the narrowed outline's core clock
insertion to 2.72 ns and its skew to 0.57 ns. On register leaves after the
tree they leave 2.14 ns and 0.35 ns.

12. Metal-Only Change
=====================

Revision 1.2 of the narrowed outline adds the ``CONTROL`` register (section
7.4 of the interface specification) by a change in the metal layers of the
release 1.1 layout, which uses only the spare cells of section 10. The change
is a patch of the frozen RTL, specification, model and testbench
(``eco/hold_z.patch``), which the make flow applies to a copy under
``build/eco``. The frozen sources and layout scripts stay as they are, so both
1.1 revisions rebuild unchanged.

12.1 Gates
----------

Register by register, the patched RTL differs from the frozen one in the
``config_write`` decode (``0x16`` joins the writable addresses), three new
flip-flops, bits 0, 8 and 9 of the read data, and the update start of the
predictor. The selects of ``CONTROL`` and of the ``ID`` are retimed into two
of the flip-flops, each loaded under ``packet_valid`` with the compare of the
packet's address, as the address register is. The write strobe of
``CONTROL`` and the read terms start at these flip-flops, so no net of the
read decode (address register to response register) gains a pin. Written
over the nets of the release 1.1 narrowed netlist, the difference is 30
gates and the three flip-flops (``eco/hold_z_change.tcl``), which the
following table lists by kind. The changed netlist is proved equal to the
patched RTL by the equivalence check (``make eco-equiv``).

=========  =====  ==================================================================
Kind       Count  Use
=========  =====  ==================================================================
sdfrbp     3      ``control_select``, ``id_select``, ``HOLD_Z``
or2        3      address compare (upper bits, low bits of ``0x16``)
nor2       3      address compare
nand2      5      address compare, ``CONTROL`` write strobe, ``CONTROL`` read term
mux2       4      load of each select, next state of ``HOLD_Z``, update start
and2       4      writable decode of ``0x16``, ``CONTROL`` and ``HOLD_Z``, ``ID``
                  read term, read bit 0
xor2       1      read bit 9
buf        6      repeaters of ``HOLD_Z``, ``id_select`` and the ``CONTROL`` term
inv        2      repeater pair of the ``CONTROL`` term
=========  =====  ==================================================================

The read terms enter the response register through its hold and load
inputs, not its read-value input, and each is qualified by the read load
(``read_accepted`` and not a tile address), so a held response and a tile
read's word never change. Bit 0 gains ``CONTROL`` on the hold term's side,
and bit 9 is that side's term exclusive-ORed with the ``ID`` read term,
which is exact because the term is 1 whenever the read load is. Bit 8
loses the decode's ``ID`` term: its pin moves to a spare tie-low net, and
the decode net keeps its released wire less the branch to that pin.

12.2 Spares
-----------

The gates are placed by the data flow, in groups. Each group has an
anchor, the mean place of the release cells whose register bank it reads,
and each gate takes the free spare of its kind nearest its group's anchor,
where a distance between two places with SRAMs between them goes round the
nearer end of the SRAM rows. Gates of a group so share a cluster until its
spares of a kind run out, and terms that combine several bits of one bank
stay beside that bank. Only one-bit results leave a group. The groups are
the following:

* The address compares of ``0x16`` and ``0x00`` read the packet's address
  bits beside the writable-address decode in the west strip (anchor at
  139.5, 948.1 um), and so do the two select flip-flops.
* The load of each select, the write strobe, the next state of ``HOLD_Z``
  and the ``CONTROL`` read term sit beside their flip-flop (groups
  anchored on it).
* The read load's two terms sit beside its driver (anchor at 408.2,
  213.6 um), and the two gates into the response register beside it
  (anchor at 602.1, 129.5 um).
* The update start reads the predictor's update cell (anchor at 385.7,
  198.4 um).
* The writable decode of ``0x16`` reads the writable-address terms in the
  west strip (anchor at 138.4, 948.8 um).

A one-bit result that runs south from the west strip gets a spare buffer
beside its flip-flop, one at the west mouth of the channel at 512 um and one
at the mouth at 178 um. Each new flip-flop is, among the spare flip-flops
whose clock leaf leads back to ``core_clk`` through buffers alone, the one
nearest its group, taken in the order ``control_select``, ``id_select``,
``HOLD_Z``: ``spare_c30_sdfrbp`` (leaf of 6 loads), ``spare_c26_sdfrbp``
(7) and ``spare_c02_sdfrbp`` (8, the kit's fanout). Each joins the nearest
net with fewer than eight loads of the core reset's own buffer tree and of
the ``scan_en`` tree, and enters a chain just ahead of the nearest chained
flip-flop on its own leaf, so that shift sees no skew between them. Five
spares are barred, because the released wires over their outputs leave the
router no access point (DRT-0073): ``spare_c05_or2``, ``spare_c25_and2``,
``spare_c07_and2``, ``spare_c15_buf_b`` and ``spare_c06_mux2``.

The following table, from run 16 before the selects were retimed, gives
each gate's cluster and its distance from its inputs, the mean over its
inputs of the distance, led round the SRAMs, from the nearest pin of each
input net (``scripts/eco_distances.py`` on the edited design). Before is the
rule of run 15 (least mean distance to every
cell that a gate connects), after is the rule above (run 16). Gates that
run 15 did not have are marked with two dots.

====================  ==========  ======  ==========  ======
Gate                  Before      um      After       um
====================  ==========  ======  ==========  ======
``writable_a1a0``     c30 mux2    29.7    c30 mux2    29.7
high nibble, bit 3    c15 nor2    363.5   c07 nor2    207.8
address bits 2, 1     c15 and2    220.6   c07 mux2    198.6
address compare       c15 nand2   3.0     c07 nand2   11.5
``address_other``     c25 nor2    265.7   c07 or2     111.4
``config_write_n``    ..          ..      c25 inv     102.8
``control_write``     c30 and2    211.4   c25 nor2    187.1
``hold_next``         c25 mux2    408.0   c25 mux2    95.4
``HOLD_Z``            c05 sdfrbp  281.5   c30 sdfrbp  95.0
``HOLD_Z`` inverted   c05 inv     23.5    c15 inv     363.4
``CONTROL`` read      c05 nand2   487.0   c05 nand2   28.2
read bit 0 term       c05 nor2    9.8     c06 nor2    269.8
read bit 0            c06 or2     128.2   c06 or2     79.3
``ID`` read           c06 nand2   124.9   c06 nand2   124.9
``ID`` read inverted  c06 inv     11.0    c06 inv     11.0
read bit 8            c06 and2    62.2    c06 and2    62.2
read bit 9            c14 or2     269.3   c06 xor2    65.0
update start          c05 and2    39.3    c05 and2    204.5
====================  ==========  ======  ==========  ======

The repeaters (``address_other_west`` and ``hold_mouth_n`` in c15,
``address_other_bottom`` and ``hold_bottom_n`` in c29, ``hold_west`` in c25,
``hold_bottom`` in c05) are measured from the gate or repeater before them, between
208 and 462 um. The compare now stays in the decode's own channel, 200 um
from the bank, where run 15 took it round the row ends to the west strip, a
mean of 364 um from its inputs and 482 um from the farthest. The longest one-bit results are
the repeated ``address_other`` and ``HOLD_Z``, which run on Metal4 and
Metal5.

The ECO starts only from a database whose placement (master, location and
orientation of every instance, fill included) has the digest of the release
1.1 narrowed layout in ``eco/narrow_placement.sha256``
(``scripts/placement_digest.py``), and whose every wire and via has the
digest in ``eco/narrow_wiring.sha256`` (``scripts/wiring_digest.py``), so
that the new metal fits the released masks. ``make demo-moved-cell`` and
``make demo-moved-wire`` show the check failing on a copy with one spare
moved by a site and on one with a wire segment moved by a track.

12.3 Routing
------------

Every net that the change leaves alone keeps its released wires as special
wires in a copy of the design (``flow/eco_wires.py``), so that both routers
take them as fixed, and the new wires are spliced back into the edited
design. Nets that lose a pin lose their wires and are routed whole, as are
the new nets. A net that only gains pins keeps its wires and joins them at
a tap, one for each cluster of new pins. The tap is a point on a straight
run of the net's wire on Metal2 to Metal5, 1.4 um or more from the run's
ends and the net's other shapes and 8 um or more from every SRAM, where the
track of the layer above (or the one below) is free of other nets for 3 um
each way. Of those points the tap is the one with the least sum of the
branch length and a crowding cost of 10 um for each shape of another net
within 2.5 um on the layers above and below (3 um on its own layer), with
150 um more within 10 um of the line of the SRAM row ends. In the held copy
the wire has a gap of 0.8 um each way round the tap, and a temporary pin on
the wire's layer there is the branch's terminal. The splice puts the wire
back whole, with the branch meeting it at a vertex. A net whose wire has no
such point is routed anew whole. Four nets are so here: ``_02290_`` and
``u_packet.decoded_address[1]`` of the decode, the read accept ``_02524_``
and the reset net that ``HOLD_Z`` joins.

The changed nets that run further than 100 um (new nets, branches and nets
routed anew) go on Metal4 and Metal5, which leaves the lower layers, full in
the west strip and at the row ends, to their pins. Guided on Metal2, the ``HOLD_Z`` net found no free track in
its guide and ran 1.9 mm round by the die's edge. The clock trunks run on
Metal5 along the long edges of the SRAM rows with short off-track jogs that
the router's search does not keep clear of, and every fault left in the
first routes lay on one, so the global route keeps the change's guides 8 um
off those edges on Metal5. The global route of the held copy uses no layer
adjustment, because the held wires already take their tracks. A fault that
is still left is routed again by the stage's own rounds: the changed nets in
it, and for an open end those with pins within 5 um of it, get fresh guides
that keep off the fault's track for 50 um each way. The committed change
routes clean in the second call and needs no round. The rounds closed the
last faults of the first clean route (run 16), but later moved a fault
along an SRAM edge alike with and without the 50 um run, so whether the
adjustments reach a second global route in the same session was not shown. Released wires never
move, because rerouting the held nets beside a fault pushed the router's
first pass past the count at which it stops repairing (run 16).

The change routes clean, with no open net, and the layer-by-layer
comparison with the committed digests of the release 1.1 GDS
(``scripts/mask_compare.py``, ``eco/narrow_gds_layers.txt``) finds Metal2
to Metal5 and Via1 to Via4 changed and every other layer the same. It fails
if any layer below Metal1, Cont included, or any TopVia or TopMetal layer
differs, and ``make demo-mask-change`` shows it failing on a copy with one
Activ box.

Revision 1.2 as laid out in run 17 adds two rules. A pin that the change
moves off a released net (bit 8's ``ID`` term) leaves that net's wire in
place less the branch to the pin, walked back from the pin's via to the
first junction, because the long decode net routed anew took another way
round the SRAMs and met a held wire there. The router cures antenna
violations with bridges alone, on the layers that the change may alter,
and the splice refuses a routed design that holds any cell the edited one
lacks. Each branch starts at a temporary pin that stands for the held wire
to its driver, so the router sees antenna violations on branches that the
whole net does not have (6 here, 4 of them bridged). Its full cure also
placed two antenna diodes in place of fillers; the splice dropped them, and
the wires left to their pins failed sign-off's routing check as Metal1,
then as Metal2 and Metal3 minimum area (run 17). Sign-off's antenna check
judges the whole net in the GDS.

12.4 Timing
-----------

The change meets setup and hold in every mode and corner. The worst setup
slack is +0.201 ns at the slow corner, from ``u_packet.decoded_address[0]``
through the read load to ``u_packet.response_data[9]`` (run 17), against
+0.367 ns at release 1.1 and -0.594 ns when the change tapped the decode
(run 16). The read load's path gains the ``ID`` term's gate in c05 and the
exclusive-OR in c06, 100 um from the response register. The endpoints of
bits 8 and 19 are back at their release slack (+0.979 and +1.005 ns), since
no tap loads the decode. Hold, slew, load and fanout meet their limits.

12.5 Spare Plan of the Next Stepping
------------------------------------

A metal-only change of the decode or the read path needs spares within
about 30 um of the cells that it joins, so that each tap's branch stays
under 15 fF. The release 1.1 narrowed layout has 30 clusters of one spare
of each of the seven logic kinds, two buffers, a delay cell and a
flip-flop. The following table gives the clusters in each channel between
SRAM rows and the free Metal2 tracks over them (``scripts/spare_room.py``
on the release 1.1 narrowed DEF, a track counted free when no other net's
Metal2 comes within spacing of it over the cluster).

==================  ==========  =====================================
Channel (y, um)     Clusters    Free Metal2 tracks over each
==================  ==========  =====================================
132.3 to 223.0      c05, c06    49 of 81, 29 of 84
464.9 to 559.4      c07, c11    32 of 100, 27 of 89
763.6 to 858.1      c08, c13    44 of 136, 17 of 81
1134.0 to 1228.5    c09         8 of 78
1432.6 to 1527.1    c04, c12    25 of 78, 42 of 83
1731.2 to 1822.0    c10         41 of 78
==================  ==========  =====================================

The other 19 clusters lie in the strips beside the rows, where c15, c29
and c30 keep 12 of 87, 14 of 110 and none of 37 tracks free. The next base
stepping should place a cluster within 30 um of each decode and read mux
of ``u_packet`` and of the predictor's update cells, three clusters in each
channel, two spares of each logic kind and two inverting buffers in a
cluster, and keep the Metal2 and Metal3 tracks over each cluster free of
other nets through the first route (a routing blockage released before the
final route), so that a change finds its outputs reachable. Revision 1.2 uses three of
the eight spare flip-flops on free-running ``core_clk`` leaves, which leaves
none in the west strip.

13. 150 MHz Speed Grade
=======================

The speed grade (level ``focus_est_fast``) lays out the RTL of release 1.1,
synthesized at 6.666 ns, in the base floorplan. Die, core, SRAM column and
orientations, channels, blockages, pins, power grid, decap and spare plan are
those of the base, taken from the base floorplan's files (outline, macros and
the pin list of each edge), and the grade's own floorplan check and pin check
hold them to it. The grade places, stitches and repairs its own netlist. Its
settings stand in ``flow/grade.tcl`` and ``flow/grade.mk``, which no released
level reads.

13.1 Utilization
----------------

The following table gives the grade's area beside the base's, over the same
free area of 1,404,682 um2 (floorplan check and the placement report, run 19).

==================================  ==========  ==========
Figure                              Base        Grade
==================================  ==========  ==========
Synthesized cells                   41,700      41,938
Utilization, scan netlist           48.98%      49.41%
Utilization, placed after repair    52.09%      52.44%
==================================  ==========  ==========

Synthesis at the shorter period grew the cell area by 0.9%, so the grade
stays near 49% and far under the 56% at which the narrowed outline routes,
and the outline is not resized.

13.2 SRAM Clocks
----------------

A line-buffer read spends the SRAM's clock-to-output of 5.15 to 5.4 ns at the
slow corner with its derate, and had +0.71 ns at 7.299 ns, about +0.08 ns at
6.666 ns. The capture registers stay at the SRAM pins with no logic before
them, and each SRAM clock pin is clocked 0.2 ns ahead of the leaf buffers
beside it (``sram_leaf_advance``). After the tree is built, each SRAM leaf
buffer is tried on the nets of its own clock within 400 um whose arrival
promises that advance, beside the new driver and then at the SRAM pin, and
the first whose measured advance comes within 50 ps of the aim stays. The
reach is wider than the base's 150 um because the SRAMs are 400 um wide. The
SRAM input paths, which had over 3 ns of slack, pay for the advance. Hold of
the read data loses the advance, and sign-off's hold slack at the fast corner
covers it. The own clock check reports each SRAM clock pin's
offset from the capture registers of its read data, and the 0.6 ns skew
limit holds every sink, the SRAMs included.

An earlier try hung each SRAM leaf one tree level higher at the SRAM pin. The
long wire then loaded the weaker upper nets, so the SRAMs of plane 1 came
0.37 ns after their registers, not before, and the skew reached 0.81 ns at
the slow corner (run 19).

13.3 Repair
-----------

The grade's repairs price 1% of period at 10% of area, against the default
of 1.2%, because with the default every repair stopped with setup missed by
0.1 ns and two thirds of the core free (run 18). The grade's flow SDC bounds
``scan_en`` and ``test_mode`` at the 40 ns shift period in place of one core
period. Sign-off holds both by case analysis in each mode, so the bound is
the layout's own guard, and at one core period of the grade the path from
``test_mode`` through the reset bypass to the clears was the worst end of
every repair and stopped it with the data paths at +0.16 ns, short of the
ECO's 0.3 ns margin. With the strap bound at 40 ns the same step reached
+0.29 ns (run 19). The east-port registers are reached in 2.4 ns or less at the slow
corner with the late derate, which leaves the tag outputs time for the
register's clock-to-output within their 3.3 ns budget.

14. Low-Power Revision
======================

The low-power revision (level ``focus_est_lp``) lays out its own netlist,
the patched RTL synthesized with register clock gates, in the base
floorplan as the speed grade does. Its settings stand in ``flow/lp.tcl`` and
``flow/lp.mk``, which no released level reads.

14.1 Utilization
----------------

The following table gives the revision's area beside the base's, over the
same free area of 1,404,682 um2 (floorplan check, run 24).

==================================  ==========  ==========
Figure                              Base        Revision
==================================  ==========  ==========
Synthesized cells                   41,700      41,285
Utilization, scan netlist           48.98%      49.03%
==================================  ==========  ==========

Only the banks outside the units' own gates drop their feedback
multiplexers, and the inferred gates add their own area, so the revision
takes about the base's area in the same outline, 0.05 points over the 49%
that the plan expected and well within the 56% of the narrowed outline.
With gates behind the units' gates too (run 22) it took 46.30%.

14.2 Clock Tree
---------------

No register sits behind two gates: the banks behind a unit's own gate (the
three planes, fit, predictor and the packet unit's configuration registers)
keep their enable multiplexers, which leaves 84 inferred gates for 645 bits
(``LP_GATE_EXCEPT`` in ``flow/lp.mk``). Synthesis groups register bits by
enable, and the bits of one bank can lie far apart, so each inferred gate is
copied for every group of at most four of its flip-flops within 80 um of
half-perimeter, and the copy is placed among them (``gate_bank_reach``,
``gate_group_limit``). The kit's one gate cell (``sg13g2_slgcp_1``, drive 1)
reaches the slow bound of section 7 at about 34 fF, and four flip-flop clock
pins of 2.75 fF with their wire stay well below it. The tree builder then
grows the whole tree, and nothing behind a gate is taken out.

Routed, the tree's slews came out up to 1.6 times the tree stage's estimate,
where the builder had left a gate 250 um from its leaf buffer or an upper
net of 300 um on one buffer. After every leaf hangs, each inferred gate
farther than 120 um from its leaf buffer therefore moves to the nearest
buffer of its own tree within that distance that is clocked within 50 ps of
its old driver and has room under the fanout limit, each clock buffer whose
loads read more than 110 ps at slow by the estimate is sized up, twice at
most, and a gate whose loads still read more gets a ``sg13g2_buf_16`` at its
output (``gate_leaf_distance``, ``tree_slew_aim``). Run 24 gives the
structures tried and the figures.

15. Next Stepping
=================

The next stepping's level (``focus_est_narrow_lp``) lays out its own
netlist, revision 1.2's RTL with the line buffer patch of the low-power
revision, synthesized with that revision's gate rules, in the narrowed
outline. Die, core, SRAM column and orientations, channels, blockages,
pins, power grid and decap plan are the narrowed revision's, taken from the
base floorplan's files as that revision takes them, and sign-off's frozen
check and the own pin check hold the die, core and every pin to the
released narrowed layout. The level stitches its own chains. Its settings
stand in ``flow/narrow_lp.tcl`` and ``flow/narrow_lp.mk``, which no released
level reads.

15.1 Utilization
----------------

The start is the merged RTL's own synthesis. At the low-power revision's
settings it took 675,418 um2 of scan-equivalent cell area; with the goal
``area``, under which synthesis also builds for area off the critical paths
and keeps the smaller build at the same period, it took 674,092 um2 at the
same estimated slack of +0.24 ns, and the aim of 97% of the period was
kept. The
second lever of the plan, inferred gates behind the planes' own gates, was
not needed. The following table gives the figures over the narrowed free
area of 1,230,544 um2 (floorplan check and placement report, run 26).
``doc/area_narrow_lp.rst`` gives the scan netlist's area by unit and cell
class beside the low-power revision's (``make nlp-area``).

==================================  ===========  ===========  ===========
Figure                              Narrowed     LP (base     Next
                                    1.1          outline)     stepping
==================================  ===========  ===========  ===========
Synthesized cells                   41,700       41,285       40,654
Utilization, scan netlist           55.92%       55.97%       55.61%
Utilization with spare cells        56.45%       ..           56.85%
Utilization, placed after repair    60.4%        ..           60.4%
==================================  ===========  ===========  ===========

The LP column is the low-power revision's scan netlist over the narrowed
free area. The level's merged RTL adds revision 1.2's ``CONTROL`` register
and read terms to that netlist, and the area build takes 4,422 um2 less,
mostly in the planes and the predictor, which leaves the level 0.39 points
under the 56% limit and 0.09 points under the aim of 55.7%.

15.2 Spare Plan
---------------

The level implements the spare plan of section 12.5 (``make
check-spares-focus_est_narrow_lp`` holds it; ``make demo-spares-plan`` shows
the check failing on a copy with two channel clusters removed and on one
with a spare flip-flop on a gated leaf).

* Fix cells. A metal change of the decode or the read path joins the cells
  that drive the data pins of the packet decode registers
  (``u_packet.decoded_*``, ``config_write*``, ``control_select*``,
  ``id_select*``), of the read registers (``u_packet.response_data*``) and
  of the predictor's update registers (``u_pred.update_*``, ``launch*``),
  traced back through buffers, inverters and delay cells to the first logic
  cell: 6, 32 and 1 cells. A cluster is sited within 14 um of each, greedily,
  at the middle of the cells that it serves; a cell that global placement
  left over an SRAM is taken at the nearer side of the SRAM. Every such cell
  of the final layout lies within 30 um of a cluster's centre.
* Channels. Each of the six channels between SRAM rows is cut into three
  equal lengths, and a length without a site gets one.
* Contents. Every cluster holds two of each of the seven logic kinds, two
  ``sg13g2_inv_4`` (inverting buffers that repeat a one-bit result over a
  long upper-layer wire), the two buffers, the delay cell, the flip-flop and
  the tie cells of section 10.
* Compact clusters. A cluster stands in two rows, FIRM, where two free rows
  lie within 12 um of its site; else it is laid out loose as in section 10.
  Legalization moved the fix cells by up to 16 um at placement and up to
  23 um at the tree stage, so the fix cells stand firm through the tree
  stage.
* Free-running spare flip-flops. In each strip (west of the column, the
  column with its channels, east of it), the four spare flip-flops nearest a
  register on ``core_clk`` itself, and any within 40 um of one, stay on
  ``core_clk`` while the tree is built, so the builder clusters them with
  those registers at leaf depth. The others hang on the nearest leaf with
  room after the tree, as in section 10.
* Free tracks. Over each compact cluster the first route keeps Metal2 out
  of global routing and bars Metal3 by an obstruction, which is taken out
  before the database is written, so the ECO routes see the whole layers.
  Loose clusters spread over many rows, and barring their boxes left the
  router shorts in the crowded channels, so they keep no room.

The following table gives the spare plan's figures on the final layout of
run 26 (``make check-spares-focus_est_narrow_lp``, and
``scripts/spare_room.py`` on the first route's DEF) beside the released
narrowed layout.

=============================================  ============  ==============
Figure                                         Narrowed 1.1  Next stepping
=============================================  ============  ==============
Clusters, spare cells                          30, 483       47, 1,272
Spare cell area (um2)                          6,514         15,239
Clusters in the six channels                   1 to 2 each   3, 6, 8, 3, 3, 3
Largest distance, decode / read / update (um)  ..            16.2 / 29.9 / 7.1
Spare flip-flops on free-running leaves        ..            west 4, column
                                                             14, east 4
Compact clusters                               ..            35 of 47
Free Metal2 tracks over the clusters           30%           49% (62% over
                                                             compact ones)
Free Metal3 tracks over the clusters           13%           51% (100% over
                                                             compact ones)
=============================================  ============  ==============

The read group's largest distance lies 0.1 um under its bound. The twelve
loose clusters keep few free tracks, since the channels round them are the
most crowded of the core. Earlier versions of the plan sited a cluster for
every logic cell of the registers' whole fan-in cones (152 clusters, 4,107
spare cells, 8% of the cells, and -0.74 ns at route), sited within 22 um and
left five to seven read cells beyond 30 um after legalization, or kept
every cluster's box free, which left the router shorts in the crowded
channels (run 26).

15.3 Clock Tree
---------------

The gate rules are those of section 14.2. The builder's own trunks left
upper nets of 700 um and more on one ``sg13g2_buf_16`` (313 ps at slow at a
far load), so no two cells of the tree stand more than 500 um apart, which
the builder balances with the rest, the trunks may take ``sg13g2_buf_16``,
and no leaf's sinks span more than 60 um, so that no leaf reaches across an
SRAM row. The SRAMs block Metal1 to Metal4 and carry supply straps on
Metal5, so a tree net whose loads lie across an SRAM row from its driver is
routed round the nearer end of the column, at two to three times the length
that the builder counts. A tree net whose way round is longer than 600 um
gets a repeater of its driver's size halfway round, which drives the loads
across the row (``tree_buffer_distance``, ``tree_cluster_diameter``,
``tree_detour_limit``). Run 26 gives the structures tried.

The following table gives the tree of the final layout of run 26 (``make
check-clocks``, every tree pin at three corners, in both modes, with the
same figures in each).

==========================================  ==========  ==========  ==========
Figure                                      Slow        Typical     Fast
==========================================  ==========  ==========  ==========
Worst slew at a tree pin (ps)               182.5       133.3       101.0
Bound, and aim 5% under it (ps)             210, 199.5  150, 142.5  113, 107.4
Core clock insertion (ns)                   2.940       1.870       1.265
Core clock skew (ns)                        0.397       0.258       0.191
Mean arrival, own check (ns)                2.753       1.752       1.175
Revision 1.2's mean, own check (ns)         1.922       1.237       0.828
==========================================  ==========  ==========  ==========

The tree is 0.83 ns later than revision 1.2's at slow: the leaf span and the
wire bound add levels, and the gated branches of the low-power revision set
the depth. The ports hold counted from both means (integration notes,
section 12). The builder's trunks alone (run 26, structure A) left inner
pins at 313 ps at slow; a bound of 400 um or less, or repeaters round the
column from 450 um, took the insertion over 3.0 ns.

15.4 Power
----------

The following table gives sign-off's power at the workload, at the typical
corner and 7.299 ns, by its breakdown, beside revision 1.2's and the
low-power revision's (runs 26 and 25). The line buffers' share is the sum
of sign-off's instance power of the six line buffer macros.

=================================  ==========  ==========  ==============
Power (mW)                         Rev. 1.2    LP 1.4      Next stepping
=================================  ==========  ==========  ==============
Whole block                        101.19      72.63       75.01
Macros                             46.87       22.70       22.70
  of them the six line buffers     45.88       21.71       21.71
Registers                          30.83       26.79       26.72
Combinational                      13.30       12.32       13.23
Clock network                      10.19       10.82       12.36
Leakage                            0.021       0.030       0.021
=================================  ==========  ==========  ==============

The line buffers and the register gates give the low-power revision's
savings unchanged. The clock network takes 1.54 mW more than the low-power
revision's, with the deeper tree of section 15.3 and its repeaters round
the SRAM column, and the combinational logic 0.91 mW more. Revision 1.2's
read terms and the ECO steps' sizing of slow nets were not measured apart.
