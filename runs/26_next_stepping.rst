=====================================================
Run 26: Next Stepping, Revision 1.2 with Low Power
=====================================================

1. Change
=========

The level ``focus_est_narrow_lp`` is new. make applies revision 1.2's patch
and then the line buffer patch to a copy of the frozen tree
(``build/nlp/tree``), synthesizes it with the low-power revision's gate
rules, puts the scan enable onto the inferred gates and lays the netlist
out in the narrowed outline, with chains of its own. Every attempt below ran
the level's flow from the same synthesis, to GDS unless marked, and the own
clock check at three corners in both modes. The figures come from the main
build of the session and from the scratch runs named in the tables, which
ran the tree and route stages of the same placed database.

2. Synthesis and Utilization
============================

The merged RTL at the low-power revision's settings gave 675,418 um2 of
scan-equivalent cell area at +0.24 ns of estimated slack. With the goal
``area`` it gave 674,092 um2 at the same slack, and with an aim of the whole
period 674,140 um2 at +0.01 ns; the goal ``area`` was taken. The floorplan
check reads 55.61% of the narrowed free area for its scan netlist, against
55.97% for the low-power revision's netlist (``doc/area_narrow_lp.rst``).

3. Clock Tree
=============

The following table gives the structures tried. The slew is the worst at
any tree pin, the insertion and skew those of ``core_clk`` at slow. The
bounds are 210, 150 and 113 ps, and the aims 5% under them 199.5, 142.5 and
107.4 ps. Attempts A to J ran with the first spare plan, K onwards with the
adopted one (section 4).

==========================================  =====================  =========  =====
Structure                                   Worst tree pin slew    Insertion  Skew
                                            slow/typ/fast ps       ns         ns
==========================================  =====================  =========  =====
A. Low-power revision's settings            312.9 / 235.2 / 180.0  2.382      0.526
B. A, no wire over 200 um                   140.7 / 98.9 / 73.4    3.979      0.396
C. A, no wire over 300 um                   217.6 / 165.9 / 127.1  3.123      0.336
D. C, trunks of sg13g2_buf_16               232.8 / 173.3 / 129.2  3.317      0.398
E. D at 400 um                              202.2 / 148.2 / 109.7  2.901      0.387
F. A, upper nets over 300 um three wide     373.3 / 281.9 / 219.6  2.525      0.495
G. D at 450 um                              200.6 / 149.1 / 110.7  2.640      0.427
H. E, tree stage aim of 100 ps              218.7 / 162.8 / 120.9  2.886      0.520
I. G, slow nets split at the tree stage     233.6 / 179.0 / 135.5  2.675      0.452
J. G, ECO split rule, none over 185 ps      179.6 / 132.3 / 98.1   2.610      0.395
K. J, adopted spare plan                    231.9 / 173.1 / 129.0  2.742      0.405
L. G, repeater at the column's end in ECO   207.2 / 153.6 / 116.1  2.880      0.449
M. L, a second ECO pass                     305.5 / 231.9 / 176.9  3.191      0.567
N. G, repeaters round the column, 450 um    192.4 / 142.3 / 107.3  3.071      0.597
O. N at 600 um                              274.5 / 208.3 / 158.9  2.914      0.498
P. N at 500 um, wires of 500 um             205.4 / 148.2 / 109.6  3.313      0.630
Q. P at 600 um                              192.8 / 137.5 / 100.9  3.058      0.488
R. O, leaf sinks within 60 um               153.6 / 106.1 / 77.5   2.807      0.620
S. Q, leaf sinks within 60 um (adopted)     175.3 / 127.8 / 96.9   2.932      0.405
T. S with repeaters from 450 um             [2]                    ..         ..
==========================================  =====================  =========  =====

[2] The route left two shorts at a spare tie net, and the extraction kept no
parasitics; not taken further.

The attempts fall into three families.

* Wire length (A to H). The builder's own trunks left upper nets of 700 um
  on one ``sg13g2_buf_16``. Bounding the wire between two cells of the tree
  met the slews at 200 um but added levels, and the insertion passed
  3.0 ns at 300 um and less. Wide wires (F) made the slews worse.
* Nets round the SRAM column (I to Q). Every slew left over the aims sat on
  a net whose loads lay across an SRAM row from its driver. The SRAMs block
  Metal1 to Metal4 and carry supply straps on Metal5, so such a net runs
  round the nearer end of the column at two to three times the length that
  the builder counts, up to 1,079 um. Splitting slow nets between copies of
  their driver (I, K) or adding a repeater in the ECO (L, M) moved the slew
  to the net above or was undone by the incremental route. Repeaters
  halfway round, at the tree stage, met the slews but took the insertion
  over 3.0 ns once they also served the leaves.
* Leaf span (R, S). A leaf whose sinks lay across an SRAM row got a
  repeater of its own. With no leaf spanning more than 60 um, only upper
  nets go round the column, and 14 repeaters at 600 um met every aim.

The adopted layout's final figures (after the ECO steps of section 5) are
182.5, 133.3 and 101.0 ps at the worst tree pin, 2.940 ns of insertion and
0.397 ns of skew at slow.

4. Spare Plan
=============

==========================================  ========  ===========  ================
Spare plan                                  Clusters  Spare cells  Fix cells over
                                                                   30 um, final
==========================================  ========  ===========  ================
Every logic cell of the whole cones         152       4,107        11 of 431
Fix cells only, sites within 22 um          43        1,164        7 of 39
The same, cells over SRAMs at their side    42        1,137        4 of 39
Sites within 10 um                          53        1,434        route shorts
Clusters beside their fix cells, 16 um      46        1,245        9 of 39 [1]
Sites within 18 um, loose clusters          46        1,245        1 of 39 [1]
Sites within 14 um (adopted)                47        1,272        0 of 39
==========================================  ========  ===========  ================

[1] At the detailed placement stage, on a scratch run.

The first plan took a cluster for every logic cell of the registers' whole
fan-in cones, whose cells spread up to 800 um, and left -0.74 ns at route.
The fix cells are now the cells that drive the registers' data pins. A
cluster laid over them pushed them 16 to 23 um away in legalization, which
the tree stage's legalization repeated; they now stand firm through the
tree stage. Barring Metal3 over every cluster's box with sites within 10 um
left the router shorts in the crowded channel near (749, 792) um; the loose
clusters now keep no room. The adopted layout's spare check passes 15
items: the read group's largest distance is 29.9 um.

5. Ports and Slow Nets
======================

The flow's constraints first moved every port delay by the worst offset
over the loaded corners. In the hold steps, with the slow and fast corners
loaded, that held the inputs by the slow corner's larger offset at fast,
which took ``tag_ready`` to -0.223 ns of setup at slow on the flow's
extraction. With hold moved by the fast corner's offset and setup by the
slow corner's (``sdc/rev12_mean.sdc``) it took +0.330 ns.

The first sign-off of the adopted tree read +0.0025 ns of setup. Its worst
paths ran from the plane 2 line buffer's rows through a flip-flop and an
``a21oi`` at 1.2 and 1.0 ns of delay, and the packet unit's worst read path
(+0.058 ns) from ``u_pred.tile_read_valid`` through the read multiplexer's
select, which a chain of ``sg13g2_buf_1`` drove at 174 to 279 fF and up to
1.76 ns of slew. The library's limit lets such nets stand. The ECO steps now
hold every data net of the level to 1.0 ns (``level_repair_settings`` in
``flow/narrow_lp.tcl``). Sign-off then read +0.097 ns, with the packet
unit's worst read path at +0.856 ns, and the tree kept every pin within its
aims. ``runs/26_setup_worst.txt`` gives the five worst setup paths of that
sign-off at slow.

6. Adopted Layout
=================

The following figures are those of the adopted layout in the main build,
before the release run: the own checks, and sign-off with ``--only
slack,clocks,power,electrical,ir,decks`` into a folder of its own.

=========================================  ==================================
Figure                                     Adopted layout
=========================================  ==================================
Setup, hold (sign-off)                     +0.097 ns, +0.109 ns
Power at the workload (sign-off)           75.0 mW
IR drop, DRC, LVS (sign-off)               pass
Flow's extraction, setup / hold            +0.092 / +0.108 ns
Worst port from revision 1.2's mean        setup +1.209 ns (``tag_ready``,
                                           slow), hold +0.183 ns (pixel, fast),
                                           with the views of the layout before
                                           the slew rule [3]
Gate enables, worst setup                  +0.418 ns, 238 gates and copies
Capture check                              4 banks in 2 units held and loaded
Scan shift, reset, workload netlist        8 chains, pass, 4.000 and 44.79
Line buffer checks, RTL and netlist        pass, five variants caught
Spare check                                15 of 15
Floorplan check, pin check                 0 failed, 0 failed
=========================================  ==================================

[3] Run 27 read +1.228 ns and +0.175 ns with the views of this layout.

The release run (run 27) rebuilt the level and the five released levels from
a clean clone.

.. image:: ../doc/layout_narrow_lp.png
   :width: 300
   :alt: Routed next stepping
