============================================
Run 14: Clean Rebuild and Release 1.1
============================================

1. Run
======

Commit ``af9b0e5`` was cloned afresh, with ``build`` a link to a new, empty
cache folder, and built by one command:

.. code-block:: text

   make -j 4 signoff SIGNOFF_FLAGS=--release

The command synthesized the RTL, laid out both outlines with their spare and
decap cells, built the hand-off views and the integration figures, ran both
sign-offs side by side, every own check and both decap budgets. Thread counts
are those that the makefiles pin. The run took 2,101 s (35.0 minutes) of wall
time and ended with status 0. For its first 16 minutes the landing checks
(``bash .ci/run``) ran beside it on a clean clone of the same commit, which
lengthened it.

2. Verdicts
===========

The following lines end the two sign-off logs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1336 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS focus_est: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 383 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS focus_est_narrow: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv``, written by
run 13, and found all 17 within 2%. The final DEF and netlist of both levels
are byte for byte those of run 13; the GDS files differ only by their write
time. The make log holds 274 PASS lines of the own checks and no FAIL. The
release runs left out the kit's extra DRC rules, as the command does for a
release of over 10,000 cells; they ran and passed in run 13 on the same
layouts. The landing checks ended with ``6 passed, 0 failed`` in 16 minutes.

3. Figures
==========

Every figure of run 13 (``11_decap_spares.rst``, section 8) holds for this
run, since the layouts are the same. The following table gives the main ones
beside release 1.0.

=======================================  ==========  ==========  ==========  ==========
Figure                                   Base 1.0    Base 1.1    Narr. 1.0   Narr. 1.1
=======================================  ==========  ==========  ==========  ==========
Setup slack, sign-off (ns)               +0.302      +0.430      +0.294      +0.367
Hold slack, sign-off (ns)                +0.131      +0.110      +0.113      +0.135
Flow against sign-off, setup / hold      34 / 6 ps   8 / 20 ps   76 / 12 ps  12 / 0 ps
Core clock insertion / skew, slow (ns)   2.48, 0.46  2.04, 0.30  2.19, 0.26  2.14, 0.35
Static IR drop, worst rail               0.12%       0.26%       0.16%       0.26%
Power / leakage at the workload          98.6 mW,    99.9 mW,    99.5 mW,    101.2 mW,
                                         11.5 uW     30.4 uW     11.4 uW     20.7 uW
Cell area without decap (um2)            777,759     780,147     773,874     790,677
Decap cells, area, capacitance           none        25,427,     none        12,878,
                                                     0.31 mm2,               0.15 mm2,
                                                     0.85 nF                 0.41 nF
Spare cells, area                        none        515,        none        483,
                                                     6,938 um2               6,514 um2
Utilization, scan netlist                48.98%      48.98%      55.92%      55.92%
Utilization with spare and decap cells   ..          71.34%      ..          68.47%
DRC with the extra rules, LVS            clean       clean       clean       clean
=======================================  ==========  ==========  ==========  ==========

4. Not Run or Not Checked
=========================

The release runs did not run the extra DRC rules or check metal density.
Capture mode is not signed off. The droop figures are estimates (floorplan
document, section 9.1).
