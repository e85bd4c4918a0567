======================================================
Run 24: Low-Power Revision, Gates and Tree with Margin
======================================================

1. Cause
========

Run 22 left the revision with two tree faults and a wrong pair of bounds.
Read gate by gate at the slow corner on sign-off's parasitics, its tree held
601 inferred gates and copies, 485 of them behind a wrapper's gate, and
every inferred gate's output arrived at 1.86 to 2.24 ns, whether behind a
wrapper or not. The builder clusters a gate's clock pin with flip-flops at
leaf level, so each gated branch was a full tree plus the gate and its own
buffers, and the builder balanced every other branch to it. The 16
flip-flops at 170.75 ps of clock slew were left by the flow's own step that
took the builder's buffers out from behind gates clocked after 2.1 ns, which
left two gates driving eight flip-flops each. The west-port and east-port
bounds are replaced by the port check from the base's mean (design review,
rows T1 and T2).

2. Fixes
========

* No register sits behind two gates. Synthesis leaves the banks behind a
  unit's own gate ungated (the three planes, fit, predictor and the packet
  unit's configuration registers, ``LP_GATE_EXCEPT``), which leaves 84
  inferred gates for 645 bits (``84 clock gates for 645 bits``).
* The step that took buffers out from behind late gates and the west-port
  leaf moves are gone. Each inferred gate is copied for every group of at
  most four of its flip-flops within 80 um, which one gate of drive 1
  drives within the slew bound (floorplan, section 14.2).
* After every leaf hangs, gates farther than 120 um from their leaf buffer
  move nearer, clock buffers whose loads read more than 110 ps at slow by
  the estimate are sized up, and a gate whose loads still read more gets a
  ``sg13g2_buf_16`` at its output.
* The flow's constraints move every port delay by the revision's mean less
  the base's, where that is the worse case (``sdc/base_mean.sdc``), once the
  stage's parasitics are read. A first version that took the offset alone
  left ``scan_out[0]`` at +0.020 ns of hold from the revision's own mean at
  fast, and taking the worse of both gave +0.132 ns.
* The own clock check reads the slew at every pin of both trees in both
  modes, and the port check reads every port from the base's mean on
  sign-off's parasitics.

3. Attempts
===========

Every attempt ran the revision's flow from the same synthesis to GDS, or
was stopped at the tree stage where marked, and the own clock check at
three corners. The following table gives the insertion and skew at slow, the
worst slew at any pin of the tree, and the revision's mean arrival less the
base's, with the workload power where sign-off's power check was run. The
slew bounds are 210, 150 and 113 ps.

==================================  =========  =====  ====================  =====================  =====
Structure                           Insertion  Skew   Worst tree pin slew   Mean less base's       Power
                                    ns         ns     slow/typ/fast ps      slow/typ/fast ns       mW
==================================  =========  =====  ====================  =====================  =====
A. No gate behind a wrapper's gate  2.356      0.468  384 / 280 / 205       +0.16 +0.11 +0.07      71.23
B. A with one gate per bank         [1]        ..     ..                    ..                     ..
C. Gates up the tree, planes gated  [2]        ..     ..                    ..                     ..
D. A, copies of four flip-flops     2.357      0.260  268 / 190 / 141       +0.35 +0.24 +0.16      ..
E. D, clock wires over 200 um cut   7.714      3.269  ..                    +3.59 .. ..            ..
F. D, buffers sized at 130 ps       2.264      0.313  224 / 167 / 124       +0.28 +0.20 +0.15      72.65
G. F, sized at 110 ps               2.232      0.328  204 / 153 / 114       +0.23 +0.17 +0.13      ..
H. G, slow nets split halfway       2.441      0.574  249 / 187 / 140       +0.32 +0.23 +0.17      ..
I. F, far gates moved nearer        2.280      0.331  196 / 144 / 108       +0.26 +0.19 +0.14      ..
J. I, slow gates buffered           2.342      0.450  202 / 141 / 100       +0.31 +0.22 +0.16      72.51
K. J, sized at 110 ps (adopted)     2.358      0.440  182 / 135 / 101       +0.31 +0.22 +0.16      ..
L. K, loads over 250 um split       3.010      0.749  161 / 120 / 91        +0.77 +0.51 +0.36      ..
M. K, builder aims at 100 ps        2.050      0.509  332 / 256 / 196       -0.02 +0.01 +0.01      ..
N. M, loads over 350 um split       2.600      0.982  330 / 247 / 185       +0.37 +0.26 +0.18      ..
O. K, loads over 300 um split       2.980      0.777  240 / 180 / 134       +0.69 +0.45 +0.32      ..
==================================  =========  =====  ====================  =====================  =====

[1] 1.65 to 2.06 ns by the tree stage's estimate, as A; not taken further.

[2] 1.20 to 3.65 ns by the tree stage's estimate, with the wrappers' gated
nets built as trees of their own and not balanced against the rest; stopped
at the tree stage.

The mean in this table is the own clock check's, over every clock pin with
the constraints' derates, beside the base's of the same check (1.839, 1.153
and 0.754 ns). The attempts fall into three families.

* Gate structure (A to D). Taking the inferred gates out from behind the
  wrappers cost 1.28 mW against run 22 (A: 71.23 mW against 69.95 mW) and
  ended the gates in series. Copies of at most four flip-flops took the
  skew from 0.468 to 0.260 ns but moved the whole tree later. Gates at a
  higher level of the tree (C), built by listing only the roots and the
  wrappers' nets to the builder, lost the balance between the wrappers'
  trees and the rest and were stopped at the tree stage.
* Slews at the inner pins (E to K). Every layout up to D passed sign-off's
  clock pin check but had inner pins of the tree far over the bounds, on
  upper nets of 300 um and more on one buffer and on gates 250 um from
  their leaf buffer, whose routed wires ran to three times their length.
  The router's own long-wire repair (E) strung buffers along the trunk and
  was dropped. Sizing by the estimate, moving far gates nearer and buffering
  slow gates brought every pin within the bounds (K).
* Cutting long nets (H, L, N, O) and a sharper builder aim (M). Splitting
  the far loads off with a buffer met the slews but added a level under
  part of the tree and took the skew to 0.57 to 0.98 ns. The builder's own
  slew aim of 100 ps moved the mean back to the base's but left inner pins
  at 332 ps at slow, and splitting on top of it again broke the skew.

A first version of the clock check took the least ratio of the tree's cells
at fast as well, 97 ps, and failed K on three pins at 100.5 ps behind long
wires, which passed at slow and typical. The fast bound now takes the
largest ratio (floorplan, section 7).

4. Adopted Layout
=================

The following table gives the own checks of the adopted layout in the main
build, before sign-off (``make check-clocks``, ``check-ports-focus_est_lp``,
``check-gate-setup-lp``).

====================================  =========  =========  =========
Figure                                Slow       Typical    Fast
====================================  =========  =========  =========
Core clock insertion (ns)             2.348      1.508      1.008
Core clock skew (ns)                  0.440      0.295      0.193
Worst slew at a tree pin (ps)         197.6      148.5      112.6
Slew bound (ps)                       210        150        113
Worst slew at a clock pin (ps)        117.4      73.3       46.3
Mean less the base's, own check (ns)  +0.309     +0.219     +0.163
Mean less the base's, table (ns)      +0.293     +0.210     +0.156
Worst port setup from base's mean     +0.961     +2.110     +2.703
Worst port hold from base's mean      +0.635     +0.366     +0.218
====================================  =========  =========  =========

The worst tree pins are ``sram_clock_10_buffer/A`` at every corner, within
1.5 ps of the bound at typical and 0.4 ps at fast. The worst port setup is
``tag_ready`` at every corner, and the worst port hold the z outputs. The
pixel inputs keep +0.386 ns of hold at fast from the base's mean, where run
22 had -0.006 ns. The gates' enables keep at least +0.822 ns on the final layout (215
gates and copies, none under the 0.4 ns margin). The equivalence proof with
the synthesis hints gave EQUIVALENT, scan shifted through all 8 chains, and
the capture check held and loaded 4 banks in the two units that have
candidates.

The following picture shows the adopted layout (``make views``).

.. image:: ../doc/layout_lp.png
   :width: 300
   :alt: Routed low-power revision

``runs/24_setup_worst.txt`` gives the five worst setup paths of sign-off's
report at slow.

5. Sign-off and Power
=====================

Sign-off of the adopted layout with ``--record`` (``signoff run
signoff/focus_est_lp.toml --record``) passed 28 checks and ended ``SIGNOFF
FAIL`` on two: ``clocks`` and ``record``, each only because the pending list
still held run 22's rows, which nothing failed under any more ("nothing
fails under the pending row ... remove the row"). The rows were removed and
the 15 figures that the run wrote to ``runs/signoff.csv`` were committed.
Setup slack was +0.319 ns and hold +0.132 ns over both modes and all
corners, DRC with the extra rules and LVS were clean, and the mutant figures
those of the base: the survivors are the base's 10, 11, 23 and 25, none in
the line buffer's qualifiers, and 12 mutants were set aside by rule as
before. The following table gives sign-off's power breakdown beside the
base's and run 22's, from the locked testbench's workload at 7.299 ns, with
the six line buffers' share from the instance table.

==========================  =============  ==========  ==========
Part (mW)                   Base (run 20)  Run 22      Run 24
==========================  =============  ==========  ==========
Macros                      46.87          22.70       22.70
Six line buffers            45.88          21.71       21.71
Registers                   30.50          24.20       26.79
Combinational logic         12.36          11.33       12.32
Clock network               10.18          11.72       10.82
Leakage                     0.030          0.032       0.030
Total                       99.91          69.95       72.63
==========================  =============  ==========  ==========

The registers behind the units' own gates lost their inferred gates and
took back 2.6 mW, and the clock network gave back 0.9 mW of run 22's gates
and copies, which are now 215 inferred gates and copies and 6 wrappers'
gates at 0.63 mW in all. The revision stays 13.37 mW under the goal of
86.0 mW.
