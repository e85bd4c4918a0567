========================
Focus Estimator Releases
========================

The focus estimator is released by level, and every release is built from
the RTL frozen at commit ``8c9f38d``, revision 1.2 through a patch applied to
a copy. Each release is one commit that a run built from a clean clone and
signed off with ``signoff run signoff/NAME.toml --release`` on every level.
The README (section 1) gives the targets and the figures of the released
levels, and section 6 below gives those of release 1.0.

The following table lists the releases.

=======  ===========  ===  ==================================================
Release  Commit       Run  Levels signed off
=======  ===========  ===  ==================================================
1.5      ``5dcedf3``  27   ``focus_est_narrow_lp``, with the five released levels
1.4      ``fa653c5``  25   ``focus_est_lp``, with the four released levels
1.3      ``e8827d8``  20   ``focus_est_fast``, with the three released levels
1.2      ``87009c1``  17   ``focus_est_narrow_eco``, with both 1.1 levels
1.1      ``af9b0e5``  14   ``focus_est``, ``focus_est_narrow``
1.0      ``98f2ba4``  10   ``focus_est``, ``focus_est_narrow``
=======  ===========  ===  ==================================================

1. Release 1.5
==============

Release 1.5 adds the next stepping's level (``focus_est_narrow_lp``), which
takes revision 1.2's place in the narrowed outline with revision 1.2's
function (``CONTROL.HOLD_Z``, ``ID`` revision 02) and the low-power revision's
line buffer and register clock gates. make applies revision 1.2's patch and
then the line buffer patch, both unchanged, to a copy of the frozen tree,
and synthesizes the merged RTL with the low-power gate rules and area
recovery; its scan netlist fills 55.61% of the narrowed free area. The
level keeps the released narrowed layout's die, core, SRAM column and every
pin, which sign-off's frozen check and the own pin and abstract checks hold
exactly, and implements the spare plan of the next stepping. It takes
75.01 mW at the workload against the goal of 86.0 mW and revision 1.2's
101.2 mW. Setup closes at +0.097 ns and hold at +0.109 ns. Its clock tree meets
the insertion, skew and slew bounds at every pin, corner and mode with 5%
of margin under each slew bound, and every port meets its budget counted
from revision 1.2's mean as well as from its own (run 26, integration
notes, section 12).

Release 1.5 is commit ``5dcedf3``. Run 27 built it from a clean clone with
``make -j 4 signoff SIGNOFF_FLAGS=--release``, which runs
``signoff run signoff/NAME.toml --release`` on the six levels and ended as
follows.

.. code-block:: text

   SIGNOFF PASS focus_est: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed, the release digests among them (16 of 16 items).
The five earlier levels' final layouts rebuild to their committed digests,
and their figures repeated those of run 25. The next stepping's final
layout equals the digests committed from run 26, whose figures it repeated.
The next stepping's rows of ``runs/signoff.csv`` came from a later commit
(``3472857``) and were copied into the run's clone before that level's
sign-off began (run 27, section 1). The commits after ``5dcedf3`` change
documents, run records, the sign-off record, the tool notes and the cluster
names of the spare plan's demonstration.

2. Release 1.4
==============

Release 1.4 adds the low-power revision of the base outline (level
``focus_est_lp``), which takes 72.63 mW at the workload against the goal of
86.0 mW and the base's 99.91 mW. It is the frozen RTL of release 1.1 with
one change to the line buffer (``lp/line_buffer.patch``), synthesized with
register clock gates outside the units that hold their own gate, and laid
out at 7.299 ns in the base's die, SRAM column and pins, which the own pin
and abstract checks hold to the base exactly. Setup closes at +0.319 ns and
hold at +0.132 ns. Its clock tree meets its insertion, skew and slew bounds
at every pin and corner, and every port meets its budget counted from the
base's mean clock arrival as well as from its own (run 24, integration
notes, section 11).

Release 1.4 is commit ``fa653c5``. Run 25 built it from a clean clone with
``make -j 4 signoff SIGNOFF_FLAGS=--release``, which runs
``signoff run signoff/NAME.toml --release`` on the five levels and ended as
follows.

.. code-block:: text

   SIGNOFF PASS focus_est: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed, the release digests among them (13 of 13 items).
The four earlier levels' final layouts rebuild to their committed digests,
and their figures repeated those of run 20. The revision's final layout
equals the digests committed from run 24, whose figures it repeated. The
commits after ``fa653c5`` change only documents, run records and the tool
notes.

3. Release 1.3
==============

Release 1.3 adds the 150 MHz speed grade of the base outline (level
``focus_est_fast``), which runs ``core_clk`` at 6.666 ns. It is the frozen
RTL of release 1.1 synthesized at 6.666 ns and laid out in the base's die,
SRAM column and pins, which the own pin and abstract checks hold to the base
exactly. Setup closes at +0.315 ns on a window unit fed from the row
registers, with the line-buffer reads next, and hold at +0.131 ns. No RTL
changed.

The grade's settings are its own (``flow/grade.mk``, ``flow/grade.tcl``).
The SRAM read ports are clocked up to 0.26 ns ahead of their capture
registers, the repairs price period higher against area, and the grade's
flow SDC bounds the static straps at the 40 ns shift period (floorplan
document, section 13, and runs 18 and 19).

Release 1.3 is commit ``e8827d8``. Run 20 built it from a clean clone with
``make -j 4 signoff SIGNOFF_FLAGS=--release``, which runs
``signoff run signoff/NAME.toml --release`` on the four levels and ended as
follows.

.. code-block:: text

   SIGNOFF PASS focus_est: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed, the release digests among them. The three released
levels' final DEFs are byte for byte those of release 1.2, their final
layouts rebuild to their committed digests (``make check-release-digests``)
and their figures repeated in run 20. The commits after ``e8827d8`` change
only documents, run records and the setup report excerpt
(``runs/20_setup_worst.txt``). ``make views`` builds the speed grade's
hand-off views beside those of the three released levels, and their
read-back checks and the abstract check against the base passed in run 20.
The integration notes (section 10) give what the speed grade changes for the
top.

The following pictures show the routed speed grade and its cells (logic
grey, decap cells green and spare clusters red).

.. image:: layout_fast.png
   :width: 300
   :alt: Routed 150 MHz speed grade in the base outline

.. image:: cells_fast.png
   :width: 300
   :alt: Logic (grey), decap (green) and spare cells (red) of the speed grade

4. Release 1.2
==============

Release 1.2 adds revision 1.2 of the narrowed outline (level
``focus_est_narrow_eco``), which adds the ``CONTROL`` register (``HOLD_Z``)
and ID revision 2 by a metal-only change on the release 1.1 spares. One
``make signoff`` with ``--release`` from a clean clone gave ``SIGNOFF PASS``
on it and on both 1.1 levels, with every own check passed (run 17). Setup
closes at +0.201 ns, through the response register's read load, and hold at
+0.134 ns.

The change is a patch (``eco/hold_z.patch``) of the frozen RTL,
specifications, model and testbench that the make flow applies to a copy
under ``build/eco``. In the patched RTL the selects of ``CONTROL`` and ``ID``
are retimed into two select registers, loaded with the packet's address
compare, so that nothing joins the read decode of ``u_packet``. The read
terms act only where the response register loads (floorplan document,
section 12, and design review, rows E4 to E7). The ECO starts only from a
database whose placement and wiring match the committed digests of the
released layout, places 30 gates and 3 flip-flops on named spares, routes
the changed nets with every released wire held, and adds no cell. The
changed netlist is proved equal to the patched RTL, and each of the three
new bench cases fails on a variant without its qualifier
(``make eco-variants``).

The following table gives the changed masks, against the committed layer
digests of the released narrowed GDS
(``make build/checks/focus_est_narrow_eco/masks.txt``, run 17).

====================  =========  =================  =================
Mask                  GDS layer  Area before (um2)  Area after (um2)
====================  =========  =================  =================
Metal2.drawing        10/0       516,296.788        517,400.573
Via1.drawing          19/0       40,847.186         40,848.269
Via2.drawing          29/0       28,136.773         28,148.217
Metal3.drawing        30/0       639,144.446        640,150.747
Via3.drawing          49/0       18,907.700         18,912.429
Metal4.drawing        50/0       628,398.533        629,158.270
Via4.drawing          66/0       9,035.433          9,036.877
Metal5.drawing        67/0       359,777.364        360,236.539
====================  =========  =================  =================

The following picture shows the change on the narrowed layout.

.. image:: eco_narrow.png
   :width: 320
   :alt: Revision 1.2: used spares in red, new and changed wires in blue

Both 1.1 levels stay buildable and unchanged. The release run repeated their
figures, and their layouts rebuild byte for byte from a clean clone (run
15). Revision 1.1 of the narrowed outline and revision 1.2 have the same
ports, pins and outline.

Release 1.2 is commit ``87009c1``. Run 17 built it from a clean clone with
``make -j 4 signoff SIGNOFF_FLAGS=--release``, which runs
``signoff run signoff/NAME.toml --release`` on the three levels and ended as
follows.

.. code-block:: text

   SIGNOFF PASS focus_est: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's
workspace, where the locked limits have no reference to be compared with.
In the working tree ``signoff lock`` passes (0 of 3 locked files missing or
changed). The commits after ``87009c1`` change only documents, run records
and pictures. ``make views`` builds the hand-off views of
``focus_est_narrow_eco`` beside those of the two outlines, and their
read-back checks passed in run 17. The integration notes (section 9) give
what revision 1.2 changes for the top.

5. Release 1.1
==============

Release 1.1 signs off both outlines. One ``make signoff`` from a clean clone
gave ``SIGNOFF PASS`` on ``focus_est`` and ``focus_est_narrow`` with
``--release`` and every own check passed (run 14). Release 1.1 changed only
the layout and the sign-off configuration, and the RTL stayed frozen at
commit ``8c9f38d``.

Release 1.1 is commit ``af9b0e5``. Run 14 built it from a clean clone and ran
``signoff run signoff/NAME.toml --release`` on both levels, which ended as
follows.

.. code-block:: text

   SIGNOFF PASS focus_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 31 passed; not applicable: rebuilt, levels, faults

Its layouts are byte for byte those of run 13, which passed the kit's extra
DRC rules without ``--release`` and wrote ``runs/signoff.csv``. The commits
after it change only documents, run records and pictures. Release 1.0
(commit ``98f2ba4``) stays buildable from its commit. ``make views`` builds
the same kinds of view as for release 1.0 from the 1.1 layouts, and their
read-back checks passed in run 14, with a picture of the cells added
(``build/views/LEVEL_cells.png``).

Release 1.1 closed the following points (``runs/11_decap_spares.rst``).
Section 2 of the Focus Estimator Status and Open Points lists those that
stay open.

* Sign-off times with the kit's standard-cell and SRAM Liberty, the files
  that the flow reads, and the flow's ECO report times one corner a session.
  Flow and sign-off agree within 12 ps of setup and 20 ps of hold. The 20 ps
  was traced to the register that the port budgets count from.
* Decap cells fill the rows before the detailed route, clean under the kit's
  whole DRC deck, with a hole of at least nine sites kept in every gap for
  the ECO (floorplan document, section 9, and integration notes, section
  5.2).
* 32 and 30 clusters of spare cells (``spare_cNN_KIND``), tied and open,
  within 300 um of every cell, each with two buffers, a delay cell and a
  flip-flop clocked from the nearest register leaf, and two more flip-flops
  on ``motion_clk`` (floorplan document, section 10). ``make check-spares``
  checks them and ``make demo-spares-fault`` shows it failing.
* The cells on each SRAM output up to the first register stand at the pin,
  which took the read of plane 2's sum SRAM, the narrowed outline's worst
  path, from +0.243 ns (run 11) to +0.822 ns (run 13).

The following pictures show the cells of the base outline (logic grey, decap
cells green and spare clusters red) and the routed narrowed outline, both of
release 1.1.

.. image:: cells_base.png
   :width: 300
   :alt: Logic (grey), decap (green) and spare cells (red) of the base outline

.. image:: layout_narrow.png
   :width: 280
   :alt: Routed narrowed outline

6. Release 1.0
==============

Release 1.0 is commit ``98f2ba4``. Run 10 built it from a clean clone and ran
``signoff run signoff/NAME.toml --release`` on both levels, which ended as
follows.

.. code-block:: text

   SIGNOFF PASS focus_est: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 31 passed; not applicable: rebuilt, levels, faults

The commits after it change only documents and run records. The release runs
leave out the kit's extra DRC rules, which passed on the same layouts in run
09, and metal density, which is left to the top level.

The following table gives the figures of release 1.0 against the targets,
from run 10 (commit ``98f2ba4``). Targets and sources are those of the
README (section 1), the definitions of utilization are those of section 6,
and the die and core are those of release 1.1. Release 1.0 has no spare or
decap cells, which came with release 1.1, so the rows that count them are
left out.

=====================================  ==================  =========  ==========  ==========
Target                                 Limit               Source     Base 1.0    Narr. 1.0
=====================================  ==================  =========  ==========  ==========
Sign-off verdict, release              SIGNOFF PASS        sign-off   PASS        PASS
Setup slack, every mode and corner     0 ns or more        sign-off   +0.302 ns   +0.294 ns
Hold slack, every mode and corner      0 ns or more        sign-off   +0.131 ns   +0.113 ns
Flow against sign-off, setup / hold    ..                  both       34 / 6 ps   76 / 12 ps
Core clock period                      7.299 ns            sign-off   7.299 ns    7.299 ns
Core clock insertion, slow corner      3.0 ns or less      checks     2.48 ns     2.19 ns
Core clock skew, slow corner           0.6 ns or less      checks     0.46 ns     0.26 ns
Patch-to-command latency, RTL          96 cycles or less   sign-off   44.79       44.79
Latency on the final netlist           96 cycles or less   checks     44.79       44.79
Throughput, pixels per plane a cycle   4.0 or more         sign-off   4.000       4.000
Die area (um2)                         goal of each level  sign-off   2,436,932   2,260,770
Utilization, scan netlist              49% base, 56% max   floorplan  48.98%      55.92%
Utilization, placed after repair       ..                  floorplan  51.6%       59.3%
Cell area, final, without decap (um2)  ..                  sign-off   777,759     773,874
Static IR drop per rail                3% or less          sign-off   0.12%       0.16%
DRC (kit deck, extra rules), LVS       clean               sign-off   clean       clean
TopMetal2 shapes in the GDS            none                checks     0           0
Kept pins and pin order                identical, kept     both       ..          kept
Power at the workload                  ..                  sign-off   98.6 mW     99.5 mW
Leakage at the workload                ..                  sign-off   11.5 uW     11.4 uW
Synthesized cells (plan 32,000)        96,000 or less      sign-off   41,700      41,700
=====================================  ==================  =========  ==========  ==========

``make views`` builds the following views of each revision into
``build/views/``, each read back and checked as the integration notes
describe (section 2):

* GDS, final netlist and LEF abstract;
* SPEF at the slow, typical and fast corners;
* SDC of the ``func`` and ``shift`` modes, standing alone;
* Liberty timing models of both modes at the slow, typical and fast corners;
* pin order files of the four edges, and a picture.

Closed in this release are the sign-off of both outlines from one clean
rebuild, the ECO on the layout's own extraction, the narrowed revision's pin
order under sign-off's frozen check, the TopMetal2 count and the timing
models of the shift mode. Nothing was listed in ``signoff/pending`` at
release 1.0. The other open points of the time stayed open. Section 3 lists
those that release 1.1 closed, and section 2 of the Focus Estimator Status
and Open Points lists those still open. The following were estimated or not
run:

* The IR drop assumes every TopMetal1 pin fed, and the strap drop for other
  feeds is a hand estimate (floorplan document, section 6.2).
* The fast-corner SRAM views are the kit's at -55 C against -40 C for the
  cells.
* Capture mode is not signed off, antennas across the block's edge and
  metal density are left to the top level, and the timing models' hold arcs
  at input ports are not compared with the layout.

7. Figures of the Targets Table
===============================

The targets table of the README (section 1) takes the figures of each
column from one run. The following table gives the run of each column.

=========  ===  ===========  =================================
Column     Run  Commit       Record
=========  ===  ===========  =================================
Base 1.1   14   ``af9b0e5``  ``runs/14_release_1_1.rst``
Narr. 1.1  14   ``af9b0e5``  ``runs/14_release_1_1.rst``
Narr. 1.2  17   ``87009c1``  ``runs/17_metal_eco_third.rst``
Fast 1.3   20   ``e8827d8``  ``runs/20_release_1_3.rst``
LP 1.4     25   ``fa653c5``  ``runs/25_release_1_4.rst``
N-LP 1.5   27   ``5dcedf3``  ``runs/27_release_1_5.rst``
=========  ===  ===========  =================================

Each release run was one ``make signoff`` with ``--release`` from a clean
clone into an empty build folder. Run 14 gave ``SIGNOFF PASS`` on both
outlines and passed every own check. Run 17 gave ``SIGNOFF PASS`` on all
three levels, repeated the 1.1 figures of both outlines and passed every own
check. Run 20 gave ``SIGNOFF PASS`` on all four levels and repeated the
figures of the three released levels. Run 25 gave ``SIGNOFF PASS`` on all
five levels, repeated the figures of the four earlier levels and those of
the low-power revision in run 24, and passed every own check. The
revision's clock figures are the own clock check's, and its utilization the
floorplan check's, of run 24 on the same layout. Its spare and decap rows
are not filled in, since its budget check was not read for them. Run 27
gave ``SIGNOFF PASS`` on all six levels, repeated the figures of the five
earlier levels, and passed every own check; the next stepping's clock
figures are the own clock check's and its utilization the floorplan check's
of that run, and its spare and decap rows come from its spare check and
decap budget.

Every utilization figure divides by the same area, the core less the SRAMs
and their keep-outs (1,404,682 um2 on the base, 1,230,544 um2 narrowed). The
first divides the cell area of the scan-inserted netlist before any repair.
This is the floorplan's definition, which sized both outlines, and the
narrowed revision's limit of 56% applies to it. The next two add the spare
cells, and the spare and decap cells. The placed figure divides the cell
area after the setup repair of detailed placement, spare cells included.
Die and core are 1235.04 x 1973.16 um (base) and 1145.76 x 1973.16 um
(narrowed) in every release. The leakage of release 1.1 includes the decap
cells (19.2 and 9.2 uW at the typical corner). The latency bound is measured
from the core clock edge that samples a patch's last pixel to the motion
clock edge that asserts ``z_valid``. The kept pins are judged by sign-off's
frozen check (order on every edge) and by the own pin check (exact places on
the west, north and south edges).

Revision 1.2 moves no cell (sign-off counts 0 cells added, removed, resized
or moved against release 1.1), so its placement, utilization, spare and
decap figures are those of release 1.1. Of its spare cells, 33 are in use.
Its synthesized cell count is that of the patched RTL synthesized afresh,
which sign-off's RTL check reads. The layout keeps the release 1.1 netlist
with the spares connected. The release run leaves out the kit's extra DRC
rules, which passed on the same layout (the same DEF) in run 17's sign-off
of routing, DRC, LVS, antenna, electrical and slack without ``--release``.
The flow has no timing report of its own after the change, so its entry in
the row of flow against sign-off is empty.
