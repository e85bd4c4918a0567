=====================================
Run 19: Speed Grade Timing Closure
=====================================

1. Changes
==========

Run 18 left the grade at -0.106 ns with the base's settings. The following
table gives each layout of the grade that followed, in the order run, with
the flow's own extraction at the slow corner (setup, function mode) and the
fast corner (hold). The lead is the SRAM clock pin's largest lead over the
registers that capture its read data, from the own clock check at the slow
corner.

=====  ===============================================================  ========  ========  ========  ========
Try    Change                                                           Setup ns  Hold ns   Lead ns   Skew ns
=====  ===============================================================  ========  ========  ========  ========
1      Base settings (run 18)                                           -0.106    +0.130    ..        ..
2      Repair price 10% of area for 1% of period; SRAM leaf hung one    +0.157    +0.123    late      0.81
       tree level higher, at the SRAM pin
3      SRAM leaf moved to the branch whose measured lead over the       +0.064    +0.129    0.32      0.52
       leaf buffers beside it is nearest 0.25 ns, within 400 um
4      Straps bounded at 40 ns in the grade's flow SDC; aim 0.2 ns      +0.312    +0.128    0.32      0.38
5      Aim 0.15 ns                                                      +0.274    +0.132    0.32      0.38
6      Lead measured against the capture registers of the read data,    +0.332    +0.126    0.31      0.48
       aim 0.18 ns, at most 0.25 ns at the placement estimate
7      Aim 0.15 ns, at most 0.2 ns at the placement estimate            +0.301    +0.123    0.26      0.30
=====  ===============================================================  ========  ========  ========  ========

Try 7 is the grade's layout. In try 2 the SRAM leaf's long wire loaded the
weaker upper nets of the tree, so the SRAMs of plane 1 were clocked 0.37 ns
after their capture registers, and the skew check failed at the slow corner.
Try 3 signed off without ``--record`` (setup +0.076 ns, hold +0.113 ns),
every check passing but the record check, which had no rows of the grade.

2. Strap Bound
==============

In try 3 the ECO's setup repair ended at +0.085 ns on its worst end, a path
from ``test_mode`` through the reset bypass to ``RESET_B`` of
``u_pred.height_write_data[7]``, bounded by the flow SDC at one core period.
Sign-off holds ``test_mode`` and ``scan_en`` by case analysis in both modes,
so the bound guards the layout alone. The following table gives the ECO's
first setup step, rerun on try 3's routed layout, with the function mode's
slack after extraction.

=====================================================  ==========
ECO setup step on try 3's routed layout                Setup ns
=====================================================  ==========
As in try 3                                            +0.162
Repair price 30% of area for 1% of period              +0.159
Straps and reset ports bounded at 40 ns                +0.289
Straps alone bounded at 40 ns                          +0.289
=====================================================  ==========

The straps alone carried the gain, so the grade bounds them at the 40 ns
shift period and keeps the reset ports at one core period, which sign-off's
function mode also applies. A layout of try 4's settings whose flow SDC
had been left stale with the straps at one core period gave +0.082 ns, and
led to the content stamps on the grade's flow SDC and design file.

3. Result
=========

In try 7 the window units fed from the row registers and the line-buffer
reads share the worst endpoints: ``u_plane_0.u_win.gradient_y[24]`` at
+0.301 ns and ``u_plane_0.u_line.row_middle[30]`` from ``u_lb0`` at
+0.310 ns, with 225 endpoints below +0.45 ns, 187 of them SRAM reads
(``scripts/period_paths.tcl`` on the ECO's extraction). The released levels
rebuilt with the script changes of this run kept their committed digests
(``make check-release-digests``).
