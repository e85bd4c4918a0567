=====================================
Run 25: Clean Rebuild and Release 1.4
=====================================

1. Run
======

Commit ``fa653c5`` was cloned afresh, with ``build`` a link to a new, empty
cache folder, and built by one command:

.. code-block:: text

   make -j 4 signoff SIGNOFF_FLAGS=--release

The command synthesized the RTL at both periods and the patched RTL with
its clock gates, laid out the base, the narrowed outline, its metal-only
change, the speed grade and the low-power revision, built the hand-off
views of the five levels and the integration figures, ran the five
sign-offs, every own check, the revision's port check after its sign-off,
the release digests and the decap budgets. Thread counts are those that
the makefiles pin. The run took 5,069 s (84.5 minutes) of wall time, with a
CI run beside it for its first ten minutes, and ended with status 0.

2. Verdicts
===========

The following lines end the make log.

.. code-block:: text

   SIGNOFF PASS focus_est: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   == make signoff ended with status 0

The record check of every level compared its 17 figures with
``runs/signoff.csv`` and found all within 2%; the revision's rows were
written by the sign-off of run 24 on the same layout. The lock check is not
applicable in a clone outside the project's workspace, and ``signoff lock``
passes in the working tree. The make log holds 825 PASS lines. Its 52 FAIL
lines are all the line buffer benches' runs on the five qualifier
variants, each caught as ``lp-variants`` requires. The release digests
passed 13 of 13 items.

3. Figures
==========

The following table gives sign-off's figures of each level. Every level
repeated the figures of its last sign-off (run 20, and run 24 for the
revision).

========================  ==============  ===============  =========
Level                     Setup ns        Hold ns          Power mW
========================  ==============  ===============  =========
``focus_est``             +0.430          +0.110           99.91
``focus_est_narrow``      +0.367          +0.135           101.15
``focus_est_fast``        +0.315          +0.131           109.71
``focus_est_lp``          +0.319          +0.132           72.63
``focus_est_narrow_eco``  +0.201          +0.134           101.19
========================  ==============  ===============  =========

The revision's own checks repeated run 24: clock insertion 2.348 ns and
skew 0.440 ns at slow, its worst tree pin at 197.6, 148.5 and 112.6 ps
against 210, 150 and 113 ps, every port's slack from the base's mean
positive at every corner and in both modes (worst hold +0.218 ns on
``z_command[0]`` at fast, pixel inputs +0.386 ns), the gates' enables at
+0.822 ns or more, four gated banks held and loaded in capture, scan shift
through all 8 chains and the workload at 44.79 cycles.

4. Not Run
==========

The release run leaves out no check of ``make signoff``. The demonstrations
of the own checks (``demo-*``) are not part of it and were run by hand in
run 24.
