=======================
Run 28: Patch Set Bench
=======================

1. Cause
========

A one-line fault in ``window_unit.sv`` passed every landing check. It loads
the noise thresholds at beat 0 of every line but line 2, where the design
loads them at line 2 alone. Within a patch the set does not change, so every
load takes the same value. Only when a patch starts in the cycle after the
last beat of line 15 and brings other thresholds does the fault show: the
four windows of that last beat are judged with the next patch's thresholds,
which changes segment 31 of each plane. The locked testbench sends such
pairs, but with thresholds that are small against its textures, and it
passed all 11 runs on a copy of the RTL with the fault.

.. code-block:: text

   PASS   test=config,seed=2
   PASS   test=mixed,seed=11,phase_ns=14.4
   11 passed, 0 failed

2. Change
=========

The patch set bench ``tests/patch_set_tb.sv`` sends nine patches in one
chain, each starting in the cycle after the previous line 15 and each with
the ``NOISE`` that was written during the patch before it. Its images make
segment 31 depend on the four windows of the last beat of line 15, and it
checks every record and z command against the reference model (Focus
Estimator Verification Plan, section 12). ``make tests`` runs it on the RTL
and on the fault, kept as ``tests/variants/limit_every_line.patch``, and CI
runs it as a group of its own. Sign-off's configuration of the base outline
takes the bench as an extra bench for its coverage and mutant checks and
plants the fault for its fault check. No RTL, constraint or layout file
changed.

3. Checks Seen to Fail
======================

The following table gives the results on the RTL and on the fault.

=======================================  ===================  ==========================================
Run                                      Design               Result
=======================================  ===================  ==========================================
``make tests``, seeds 1 and 2            RTL                  Passed, 288 records and 9 commands each
``make tests``, seeds 1 and 2            Fault                Failed, stopped after 8 mismatches each
Locked testbench (``make bench``)        Fault                Passed, 11 of 11
Sign-off ``--only faults``               Fault                Passed, in 2 s
=======================================  ===================  ==========================================

On seed 1 the first four patches fail by turns. A patch followed by one with
the largest thresholds loses its vertex in segment 31, and the patch with
those thresholds gains one, each with its z command:

.. code-block:: text

   BENCH FAIL cycle 4439: patch 1 segment 31: record segment 31 tile 165 confidence 0 error 0, expected segment 31 tile 165 confidence 135 error 103
   BENCH FAIL cycle 4449: patch 1 tile 165: z command 1fa14, expected 1fa4f (error 103, weight 135)
   BENCH FAIL cycle 8536: patch 2 segment 31: record segment 31 tile 166 confidence 136 error 103, expected segment 31 tile 166 confidence 0 error 0
   BENCH FAIL cycle 8554: patch 2 tile 166: z command 1fa4f, expected 1fa14 (error 0, weight 0)

Sign-off's fault check reported:

.. code-block:: text

   pass limit_every_line: the command exited with 2 and printed 'BENCH FAIL'

4. Sign-off Function Checks
===========================

``signoff run signoff/focus_est.toml --only lock,design,bench,coverage,mutants``
with 8 cores took 7 min 40 s and read the extra bench in its coverage and
mutant checks. Lines and branches stayed at 100% (770 of 770 and 304 of
304). The mutant draw caught 26 of 30 over all modules and 20 of 20 in
control logic, and its four survivors (10, 11, 23 and 25) are those of the
released levels. The drawn mutants do not include this fault, so the draw
gives it no figure.

5. Not Run
==========

No layout and no full sign-off were run. The bench runs on the RTL alone,
and only the base outline's sign-off configuration lists it. It keeps
``tag_ready`` high, sends no idle cycle inside a line and changes only
``NOISE`` between patches.
