==============================================
Run 22: Low-Power Revision, Clock Tree Closure
==============================================

1. Cause
========

The first layout (run 21) met the power goal but not the tree's bounds. The
tree builder put a ``sg13g2_buf_16`` root and one or two more buffers behind
nearly every inferred gate and balanced every other branch to that depth.
Synthesis had grouped register bits by enable, and the bits of one bank lay
up to 2.1 mm apart (144 of the 403 gates spanned more than 100 um), so those
trees were real trees. The branches behind a wrapper's gate and an inferred
gate set the insertion delay, and the west-port registers, which have no
gate, were balanced to them.

2. Attempts
===========

Every attempt ran the revision's flow from the same placement to GDS, and
the own clock check at three corners (``scripts/clock_report.tcl``, the
base's west-port figures 1.832, 1.143 and 0.743 ns as limits). The following
table gives the slow-corner figures, the west-port latest at the fast corner
and the workload power where sign-off's power check was run.

==================================================  =========  =====  ==============  =====  =====
Tree                                                Insertion  Skew   West-port       East   Power
                                                    ns         ns     slow / fast ns  ns     mW
==================================================  =========  =====  ==============  =====  =====
Released settings (run 21)                          2.481      0.647  2.207 / 0.904   2.224  69.95
Root buffer buf_8, buffers buf_2 to buf_8           ..         ..     ..              ..     68.72
Root buffer buf_4                                   2.727      0.781  2.402 / ..      2.363  68.06
Root buffer buf_4, buffers buf_2 and buf_4          ..         ..     ..              ..     68.15
Trees only from the ports and the wrappers' gates   3.5 [1]    ..     ..              ..     ..
Gate copies by place within 80 um                   2.296      0.550  2.071 / 0.868   2.104  69.79
Copies, west leaves moved to the nearest early net  2.287      0.635  1.845 / 0.769   2.117  69.88
Copies, every buffer behind the gates removed       2.346      0.643  2.046 / ..      2.117  ..
Copies, west leaves and parents moved, measured     2.371      0.679  1.797 / 0.756   2.133  ..
Same, buffers out behind gates later than 2.1 ns    2.304      0.619  1.801 / 0.761   2.146  ..
Same, candidates nearest first                      2.269      0.563  1.801 / 0.760   2.109  ..
Same, new leaf buffers where no net fits            2.284      0.566  1.783 / 0.752   2.122  ..
Same, west leaves sized up to buf_8 (adopted)       2.290      0.599  1.757 / 0.748   2.133  69.95
Same, upper three levels sized up to buf_16         2.294      0.591  1.796 / 0.787   2.051  ..
Gates moved out from behind the wrappers' gates     2.300      0.545  1.842 / 0.781   2.125  ..
==================================================  =========  =====  ==============  =====  =====

[1] By the tree stage's estimate; the attempt was stopped there.

Each row keeps the settings of the row above unless it says otherwise. The
attempts fall into three families.

* Smaller tree buffers. The first three rows after the released settings
  cut the clock power to 9.27 to 10.29 mW from 11.52 mW, but a weaker root
  added a level to every branch (2.727 ns, skew 0.781 ns), and buffers of
  buf_2 and buf_4 alone left +0.014 ns of setup at the ECO. None was kept.
* Gates by place. Trees grown only from the ports and the wrappers' gates
  left the gated branches unbalanced (3.5 ns by the estimate) and were
  stopped at the tree stage. Copies of each gate for each group of its
  flip-flops within 80 um closed the insertion and the skew (2.296 and
  0.550 ns). Taking out every buffer behind the gates made the gates drive
  their flip-flops slowly and the tree later (2.346 ns), so only late
  branches lose them. Moving each gate ahead of its wrapper's gate, with both
  enables, made no branch shorter, and its netlist could not be proved equal
  to the gated one (the proof ended inconclusive), so it was dropped.
* West-port leaves. Moving the leaves of the west-port registers to earlier
  tree nets brought the slow and typical corners under the base's figures,
  but the estimate at the tree stage misses the routed arrival by 0.04 to
  0.12 ns, and each aim that brought the fast corner under 0.743 ns pushed
  other leaves late or took the earliest register too far ahead of the
  latest. Sizing the moved leaves up came nearest, 5 ps late at fast.

3. Adopted Tree
===============

The adopted settings (``flow/lp.tcl``) copy each inferred gate for every
group of its flip-flops within 80 um, take the builder's buffers out from
behind a gate whose flip-flops are clocked after 2.1 ns, and move the leaf
buffers of the west-port registers, or the buffer above several of them, to
the net that brings them to 1.65 to 1.70 ns by the tree stage's estimate,
with a new leaf buffer where no net fits, then size those leaves up to
``sg13g2_buf_8``. The following table gives the own clock check of the
final layout.

====================================  =========  =========  =========  ===========
Figure (ns)                           Slow       Typical    Fast       Bound
====================================  =========  =========  =========  ===========
Core clock insertion                  2.290      1.483      0.992      3.0
Core clock skew                       0.599      0.410      0.278      0.6
West-port registers, latest           1.757      1.122      0.748      base's
Base's west-port registers, latest    1.832      1.143      0.743
East-port registers, with derate      2.133      1.349      0.896      2.4 at slow
====================================  =========  =========  =========  ===========

The following picture shows the adopted layout (``make views``).

.. image:: ../doc/layout_lp.png
   :width: 300
   :alt: Routed low-power revision

The gates' enables had at least +2.091 ns at placement with the 0.4 ns
margin, and at least +1.490 ns on the final layout (601 gates with their
copies, ``scripts/gate_setup.tcl``). The window paths from the row
registers had at least +0.604 ns on the final layout's slow extraction.

4. Sign-off and Power
=====================

Sign-off of the adopted layout (``signoff run signoff/focus_est_lp.toml``)
ended ``SIGNOFF FAIL focus_est_lp (not signed off): 28 passed; failed:
clocks, record``. Setup slack was +0.516 ns and hold +0.134 ns over both
modes and all corners, DRC with the extra rules and LVS were clean, the
static drop 0.31%, and the mutant figures those of the base (86.7% of all,
100% of control mutants; the survivors are the base's 10, 11, 23 and 25, and
no survivor lies in the line buffer's qualifiers). As on the base, sign-off
set aside 12 mutants of its draw by rule, each changing only a RAM's idle
pins, unused reads, word order or scan mode, and drew others in their place.
Its log does not name them, so whether any lay in the line buffer's
qualifiers, which change only unused reads and writes, was not read; the
enable count of run 21 covers those qualifiers. The clock check failed on
the slew of 16 flip-flops at the typical corner, 170.75 ps against 150 ps,
each group of eight behind an inferred gate that drives them without a
buffer, and the record check has no row, since the revision is not signed
off. The following table gives sign-off's power breakdown beside the
base's, both from the locked testbench's workload at 7.299 ns, with the six
line buffers' share from the instance table (``power/instances.tsv``).

==========================  =============  =============
Part (mW)                   Base (run 20)  Revision
==========================  =============  =============
Macros                      46.87          22.70
Six line buffers            45.88          21.71
Registers                   30.50          24.20
Combinational logic         12.36          11.33
Clock network               10.18          11.72
Leakage                     0.030          0.032
Total                       99.91          69.95
==========================  =============  =============

The line buffers saved 24.2 mW, more than the plan's 16 mW, and the gated
banks 6.3 mW of register power. The clock network grew by 1.5 mW: the 601
gates and copies take 1.94 mW themselves (607 cells with the wrappers').

5. Not Met
==========

The west-port registers are 5 ps later than the base's at the fast corner.
The moved leaves' long new wires run later than the tree stage's estimate
once routed, by 0.04 to 0.12 ns at slow and in a larger share at fast, so
each setting that brought the fast corner under 0.743 ns either moved other
leaves late or took the earliest register so far ahead of the latest that
the skew passed 0.6 ns. The spread of the tree (2.29 ns latest against
1.69 ns earliest) leaves the west-port registers a window of about 55 ps at
slow, which the tree stage cannot place within its estimate's error. The
revision is therefore not signed off. A next attempt should place these
leaves on the routed layout, where the arrivals are extracted, or shorten
the gated branches so that the whole tree is earlier.
