=====================================
Run 20: Clean Rebuild and Release 1.3
=====================================

1. Run
======

Commit ``e8827d8`` was cloned afresh, with ``build`` a link to a new, empty
cache folder, and built by one command:

.. code-block:: text

   make -j 4 signoff SIGNOFF_FLAGS=--release

The command synthesized the RTL at both periods, laid out the base, the
narrowed outline, its metal-only change and the speed grade, built the
hand-off views of the four levels and the integration figures, ran the four
sign-offs, every own check, the release digests and the decap budgets.
Thread counts are those that the makefiles pin. The run took 2,352 s (39.2
minutes) of wall time and ended with status 0.

2. Verdicts
===========

The following lines end the make log.

.. code-block:: text

   SIGNOFF PASS focus_est: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   == make signoff ended with status 0

The record check of every level compared its figures with
``runs/signoff.csv`` and found all 17 within 2%; the speed grade's rows were
written by the sign-off of run 19 on the same layout. The lock check is not
applicable in a clone outside the project's workspace, and ``signoff lock``
passes in the working tree. The make log holds 531 PASS lines and no FAIL.
The release digests passed 7 of 7 items, and the final DEFs of the three
released levels are byte for byte those of run 17. The grade's final DEF is
byte for byte that of run 19.

3. Figures
==========

The following table gives the speed grade's main figures beside the base's
of the same run (sign-off, the own checks and the decap budget).

=======================================  ============  ============
Figure                                   Base 1.1      Fast 1.3
=======================================  ============  ============
Core clock period (ns)                   7.299         6.666
Setup slack, sign-off (ns)               +0.430        +0.315
Hold slack, sign-off (ns)                +0.110        +0.131
Core clock insertion / skew, slow (ns)   2.04, 0.30    2.11, 0.30
East-port register insertion, slow (ns)  ..            1.92
SRAM read lead, slow (ns)                ..            0.09 to 0.26
Patch latency, RTL and netlist (cycles)  44.79         45.64
Power / leakage at the workload          99.9 mW,      109.7 mW,
                                         30.4 uW       29.5 uW
Static IR drop, worst rail               0.26%         0.29%
Cell area without decap (um2)            780,147       777,632
Utilization, scan netlist                48.98%        49.41%
Droop left to the chip's network         0.59% of VDD  0.43% of VDD
=======================================  ============  ============

The worst setup paths are in ``20_setup_worst.txt``: a window unit fed from
a row register of plane 0 (+0.315 ns), then the line-buffer reads of plane
0 (+0.320 ns). The SRAM read lead is the range over the twelve read ports of
the largest lead of their capture registers' clock over the SRAM's, from
the own clock check. The released levels' figures are those of run 17:
setup +0.430, +0.367 and +0.201 ns, hold +0.110, +0.135 and +0.134 ns.

4. Not Run or Not Checked
=========================

The release runs did not run the kit's extra DRC rules; they passed on the
grade's layout in run 19, and on the released layouts in runs 13 and 17.
Metal density is not checked, capture mode is not signed off, and the droop
figures are estimates (floorplan document, section 9.1). CI lays out the
grade only through detailed placement.
