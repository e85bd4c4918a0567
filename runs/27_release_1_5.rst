=====================================
Run 27: Clean Rebuild and Release 1.5
=====================================

1. Run
======

Commit ``5dcedf3`` was cloned afresh, with ``build`` a link to a new, empty
cache folder, and built by one command:

.. code-block:: text

   make -j 4 signoff SIGNOFF_FLAGS=--release

The command synthesized the RTL at both periods, the patched RTL of the
low-power revision and the merged RTL of the next stepping, laid out the
base, the narrowed outline, its metal-only change, the speed grade, the
low-power revision and the next stepping, built the hand-off views of the
six levels and the integration figures, ran the six sign-offs, every own
check, the port checks after their sign-offs, the release digests and the
decap budgets. Thread counts are those that the makefiles pin. The run took
5,198 s (86.6 minutes) of wall time, with a CI run and a sign-off record run of the next
stepping beside it, and ended with status 0.

The clone had no rows of the next stepping in ``runs/signoff.csv``, which
sign-off's record check compares. Run 26's ``--record`` run wrote them while
this run laid out its levels (commit ``3472857``), and the file of that
commit was copied into the clone before the run's sign-off of the next
stepping began. That file is the only one that the run read from a later
commit; the other commits after ``5dcedf3`` change documents, run records,
the tool notes and the cluster names of the spare plan's demonstration.

2. Verdicts
===========

The following lines end the make log.

.. code-block:: text

   SIGNOFF PASS focus_est: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS focus_est_narrow_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   == make signoff ended with status 0

The record check of every level compared its 17 figures with
``runs/signoff.csv`` and found all within 2%. The lock check is not
applicable in a clone outside the project's workspace, and ``signoff lock``
passes in the working tree. The make log holds 1,083 PASS lines. Its 104
FAIL lines are all the line buffer benches' runs on the five qualifier
variants, 52 on each of the two levels that carry the change, each variant
caught as ``lp-variants`` and ``nlp-lp-variants`` require. The release
digests passed 16 of 16 items.

3. Figures
==========

The following table gives sign-off's figures of each level. Every level
repeated the figures of its last sign-off (run 25, and run 26 for the next
stepping).

========================  ==============  ===============  =========
Level                     Setup ns        Hold ns          Power mW
========================  ==============  ===============  =========
``focus_est``             +0.430          +0.110           99.91
``focus_est_narrow``      +0.367          +0.135           101.15
``focus_est_fast``        +0.315          +0.131           109.71
``focus_est_lp``          +0.319          +0.132           72.63
``focus_est_narrow_eco``  +0.201          +0.134           101.19
``focus_est_narrow_lp``   +0.097          +0.109           75.01
========================  ==============  ===============  =========

The next stepping's own checks repeated run 26: clock insertion 2.940 ns
and skew 0.397 ns at slow, its worst tree pin at 182.5, 133.3 and 101.0 ps
against 210, 150 and 113 ps (aims 199.5, 142.5 and 107.4 ps), every port's
slack from revision 1.2's mean positive at every corner and in both modes
(worst setup +1.228 ns on ``tag_ready`` at slow, worst hold +0.175 ns on
the pixel inputs at fast), the inferred gates' enables at +0.384 ns or more
(one of 238 under the 0.4 ns placement margin), four gated banks held and
loaded in capture, scan shift through all 8 chains, the workload on the
final netlist at 4.000 pixels per cycle and 44.79 cycles, the line buffer
checks on the merged RTL (five variants caught) and the macro enable count
on the final netlist, the spare check (15 of 15; read group 29.8 um at
most) and the floorplan check (55.61%). Sign-off's mutant draw left the
four survivors of the released levels (10, 11, 23 and 25), none in the line
buffer's qualifiers, with lines and branches covered in full.

4. Not Run
==========

The release run leaves out no check of ``make signoff``. The demonstrations
of the own checks (``demo-*``) are not part of it; those of the next
stepping were run by hand: ``demo-spares-plan`` on the layout of run 26,
which equals this run's by the release digests, and the port check of
``demo-ports-shifted-nlp`` at the fast corner in the function mode on this
run's layout, parasitics and views (``FAIL pixel_inputs``, hold -0.125 ns).
