======================================
Focus Estimator Status and Open Points
======================================

Every level of the focus estimator starts from the RTL frozen at commit
``8c9f38d``, the last change to ``rtl/``. After it, an RTL change needs a
reason from a report, a review or a failing test. Revision 1.2 and the
low-power revision each apply a patch to a copy of the frozen tree. Run 20
signed off the four released levels together from a clean clone with every
own check passed, and the released final layouts rebuild to their committed
digests (``make check-release-digests``).

1. Levels
=========

1.1 Base Outline
----------------

The base outline (``focus_est``) is at release 1.1. That release changed
only the layout and the sign-off configuration of release 1.0 and added the
decap and spare cells. The base was signed off with ``--release`` in run 14
and again in runs 17 and 20.

1.2 Narrowed Outline
--------------------

The narrowed outline for the next stepping (``focus_est_narrow``) is at
release 1.1 as well. It keeps the base's pins and pin order and was signed
off in the same runs as the base.

1.3 Revision 1.2 of the Narrowed Outline
----------------------------------------

Revision 1.2 of the narrowed outline (``focus_est_narrow_eco``) is release
1.2. It adds the ``CONTROL`` register (``HOLD_Z``) and ID revision 2 by a
metal-only change on the release 1.1 spares, and it keeps the ports, pins
and outline of revision 1.1. The make flow applies the change as a patch
(``eco/hold_z.patch``) to a copy of the frozen tree under ``build/eco``.
Revision 1.2 was signed off in runs 17 and 20.

1.4 Speed Grade
---------------

The 150 MHz speed grade of the base outline (``focus_est_fast``) is release
1.3. It is the frozen RTL synthesized at 6.666 ns and laid out in the base's
die, SRAM column and pins, with settings of its own (``flow/grade.mk``,
``flow/grade.tcl``). It was signed off in run 20.

1.5 Low-Power Revision
----------------------

The low-power revision of the base outline (``focus_est_lp``, release 1.4)
applies one RTL change to the line buffer (``lp/line_buffer.patch``), which
the make flow applies to a copy of the frozen tree under ``build/lp``.
Synthesis infers register clock gates outside the units that hold their own
gate, and the revision is laid out in the base's die, SRAM column and pins
(``flow/lp.mk``, ``flow/lp.tcl``). Its clock tree meets the insertion, skew
and slew bounds at every pin and corner, and every port meets its budget
counted from the base's mean clock arrival as well as from its own (run 24).
Run 25 signed it off with ``--release`` beside the four earlier levels.

1.6 Next Stepping
-----------------

The next stepping's level (``focus_est_narrow_lp``, release 1.5) applies
revision 1.2's patch and then the line buffer patch to a copy of the frozen
tree under ``build/nlp``, synthesizes it with the low-power revision's gate
rules and lays it out afresh in the narrowed outline, whose die, core, SRAM
column and pins sign-off's frozen check and the own pin check hold to the
released narrowed layout (``flow/narrow_lp.mk``, ``flow/narrow_lp.tcl``).
It implements the spare plan of the next stepping, its tree meets the
insertion, skew and slew bounds at every pin, corner and mode with 5% of
margin under each slew bound, and every port meets its budget counted from
revision 1.2's mean as well as from its own (run 26). Run 27 signed it off
with ``--release`` beside the five earlier levels.

2. Open Points and Differences from the Plan
============================================

The following points are open or differ from the plan, grouped by the
levels that they concern.

2.1 Design
----------

* The block holds 41,700 cells with ``PREDICTOR_TAPS`` at 4, the value
  nearest the planned 32,000. The window units, which the throughput needs,
  hold most of the area (``runs/01_cell_count.rst``).
* The clock tree is grown by the tree builder from the north pin, not as the
  planned spine, which gave 3.3 ns of skew behind the clock gates
  (``runs/03_clock_tree.rst``). Metal5 carries supply only over the SRAMs.
  Both changes went through the review of the changed plan.
* Four mutants of sign-off's draw survive it (10, 11, 23 and 25). Each is
  caught by a bench check of RTL internals that ``make bench`` runs and
  sign-off cannot run, because its design check refuses a bench that reaches
  inside the design and its mutant and netlist builds have no RTL names
  (``runs/08_mutant_tests.rst``). Sign-off's mutant figures are 86.7% of all
  mutants and 100% of control mutants.
* A window unit fault that loads the noise thresholds at every line but
  line 2 passes the locked testbench. The patch set bench catches it at the
  ports (``make tests``, ``runs/28_patch_set_bench.rst``). Sign-off's
  coverage and mutant checks count that bench only outside a release, and
  only the base outline's configuration lists the bench and the fault. The
  bench keeps ``tag_ready`` high, sends no idle cycle
  inside a line and changes only ``NOISE`` between patches.
* Capture mode (``scan_en`` low, ``test_mode`` high) is timed by the flow's
  constraints during layout but not signed off, since sign-off has the
  function and shift modes.

2.2 Both Outlines
-----------------

* The droop figures are estimates from the sign-off's static drop and an
  assumed 2 ns burst. The setup slack allows 2.20% (base) and 1.88%
  (narrowed) of VDD below the slow corner. The block's own grid is
  estimated to take 1.61% and 1.53% of it, which leaves 0.59% and 0.35% to
  the chip's network. No transient analysis of the grid was run (floorplan
  document, section 9.1). The budget holds only for TopMetal2 straps across
  the block at 200 um or less (integration notes, section 5.4).
* Most spare flip-flops sit on leaves behind a unit's clock gate (28 of 34
  and 22 of 32). A fix that needs another clock moves the clock pin in
  metal.

2.3 Revision 1.2
----------------

* Revision 1.2 uses three of the eight spare flip-flops on free-running
  ``core_clk`` leaves, which leaves none in the west strip. Its worst path
  (+0.201 ns) is the response register's read load through two spares. The
  floorplan document (section 12.5) gives the spare plan of the next
  stepping.
* The equivalence proof of revision 1.2 lets registers pair freely. With
  strict one-to-one pairing it ends inconclusive, on release 1.1's own
  netlist too (``runs/17_metal_eco_third.rst``, section 4).

2.4 Speed Grade
---------------

* The speed grade's setup slack allows 1.76% of VDD below the slow corner.
  Its grid is estimated to take 1.33% of it, which leaves 0.43% to the
  chip's network, against 0.59% on the base (decap budget, run 20).
* The speed grade's six write-only SRAM clock pins (``A_CLK`` of the line
  buffers) keep the depth of the registers beside them, since no read data
  gains from clocking them early. The twelve read ports are clocked ahead.
* The speed grade's flow SDC bounds ``scan_en`` and ``test_mode`` at 40 ns
  in place of one core period. Sign-off holds both by case analysis in each
  mode, so no sign-off path changes, but the layout's own guard on them is
  looser than on the released levels.
* The speed grade's spare cells follow the base's plan, and its placement
  gave 31 clusters (499 cells) against the base's 32.
* The speed grade's function-mode model at the fast corner is
  ``focus_est_fast_fast.lib``. The file ``focus_est_fast.lib`` is the base's
  (integration notes, section 10).

2.5 Low-Power Revision
----------------------

* The revision's clock tree is later than the base's, by 0.293 ns of mean
  arrival at slow and 0.156 ns at fast (integration notes, section 11). Its
  port budgets hold from either mean, but a top that balances its tree to
  the base's clock arrival table alone sees the revision's inputs and
  outputs that much off. The builder's own slew aim of 100 ps brought the
  mean back to the base's but left inner tree pins far over the slew bound,
  and every way of cutting the long nets tried broke the skew (run 24).
* The worst inner pin of the revision's tree is 1.5 ps under the slew bound
  at typical and 0.4 ps under it at fast (``sram_clock_10_buffer/A``), so a
  change to the layout can take it over.
* The fast corner's slew bound takes the largest ratio of the tree's cells,
  113 ps. A first version of the check took the least, 97 ps, and failed
  the revision on three pins behind long wires that passed at slow and
  typical. The change was made after that failure, for the reason given in
  the floorplan document, section 7.
* The released levels' trees have inner pins over the slew bounds, up to
  181.6 ps at typical on the base and 337.1 ps on the narrowed outline
  (run 25), which sign-off does not judge. Their
  clock pins are held to the bounds and their inner pins are reported, and
  their trees are left as released.
* The register banks behind the planes' own gates keep their
  multiplexers, which gives up the gates that run 22 put on them, for
  1.28 mW (71.23 against 69.95 mW, on the structure without the copy
  limit, run 24).
* The capture check finds candidates in two units only, and three of its
  four banks share one enable.
* The revision's scan netlist fills 49.03% of the free area, just over the
  49% that the plan expected, because the banks behind the units' own gates
  keep their multiplexers (floorplan document, section 14.1).

2.6 Next Stepping
-----------------

* The level's clock tree is later than revision 1.2's, by 0.838 ns of mean
  arrival at slow, 0.518 ns at typical and 0.346 ns at fast (integration
  notes, section 12). Its port budgets hold from either mean, and the flow
  repairs hold for the later one, which costs the inputs setup: the worst
  port from revision 1.2's mean is ``tag_ready`` at +1.228 ns of setup at
  slow (run 27). A top that balances its tree to revision 1.2's table alone sees the
  level's inputs and outputs that much off.
* The insertion delay is 2.940 ns at slow, 60 ps under its 3.0 ns limit.
  Every way of cutting the tree's long nets tried took more insertion or
  more skew, and the tree's worst slews fall on nets that run round the
  SRAM column, whose routed length the builder does not count (run 26). The
  tree stage's repeaters estimate the way round; a net that the router
  takes another way is not caught there, and the clock check reads it.
* The read group's largest distance to a spare cluster is 29.9 um, 0.1 um
  under the plan's 30 um, and the west and east strips hold exactly four
  free-running spare flip-flops each, so a change of placement can take
  either rule over.
* Twelve of the 47 clusters stand loose beside SRAM corners and in crowded
  channels, and keep few free Metal2 and Metal3 tracks; barring their boxes
  in the first route left the router shorts. Over the 35 compact clusters
  the first route left 62% of the Metal2 tracks and every Metal3 track
  free (floorplan document, section 15.2).
* The spare cells take 1,272 cells and 15,239 um2, 2.4% of the cells,
  against 483 in the released narrowed layout, since the plan asks for two
  of each kind in every cluster and for clusters at every fix cell and in
  every channel.
* The line buffer comparison and its variants run on the merged RTL only,
  since a flat netlist has no line buffer module; on the final netlist the
  macro enable count runs, and sign-off's equivalence and RTL checks compare
  the netlist with the merged RTL.
* Sign-off's mutant draw leaves the four survivors of the released levels
  (10, 11, 23 and 25), none in the line buffer's qualifiers. The bench's
  internal checks answer them in ``make bench`` (run 08), which the locked
  bench cannot carry into sign-off's flat builds.
* Sign-off's worst setup slack is +0.097 ns, on plane 2's window paths from
  the line buffer's rows. As the setup slack is the block's allowance for
  droop below the slow corner (floorplan document, section 9.1), the decap
  budget of run 27 allows 0.50% of VDD, less than its own estimate of the
  block grid's dynamic drop (1.53%), and leaves -1.03% to the chip's
  network, where the released narrowed revision leaves +0.35%.
* One of the 238 inferred gates and copies has +0.384 ns of enable setup on
  the final layout, under the 0.4 ns that the layout's constraints reserve
  for it until the tree is built (run 27).
* The flow's constraints take revision 1.2's ``motion_clk`` mean at typical
  as 0.382 ns, the integration notes' figure, where revision 1.2's layout
  reads 0.383 ns; the port check reads the layout's.

2.7 Landing Checks
------------------

CI does not lay out revision 1.2, since its stage needs the full narrowed
layout, and ``make signoff`` does. CI lays out the speed grade, the
low-power revision and the next stepping through detailed placement and
runs ``signoff run --early`` on them, and ``make signoff`` runs the rest of
their flows. CI runs its nine check groups side by side in four lanes, each
with its own log, and prints them in order at the end. A clean-clone run
took 6 min 44 s on a lightly loaded machine (23 min 31 s with the groups one
after the other, with other jobs running), 8 min 5 s at the commit that
records release 1.4, and 9 min 25 s at ``2037dc6``, which records release
1.5, on a quiet machine. Beside the release run, at low priority, its
equivalence group's proof of the base's placed netlist ran out of its
30-minute wall budget (inconclusive), which counts as a failure. The function group, with the
sign-off command's bench, mutant and coverage checks, is the longest lane
(403 s). With the patch set bench (``58223dd``), a clean-clone run took
8 min 52 s, the function group 500 s and the patch set bench's own group
1 s.
