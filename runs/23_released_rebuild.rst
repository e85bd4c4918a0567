===============================================
Run 23: Released Levels Beside the Revision
===============================================

1. Run
======

The revision changed scripts that the released levels share (the clock
tree stage, the kit settings, the synthesis script, the equivalence script,
the clock and floorplan checks), each with settings that default to the
released behaviour. The four released levels were therefore rebuilt from a
clean clone of commit ``7e434c2`` into an empty build folder and signed off
with ``--release``:

``make -j 4 signoff-focus_est signoff-focus_est_narrow signoff-focus_est_fast
signoff-focus_est_narrow_eco check-release-digests SIGNOFF_FLAGS=--release``

It took 48 min 7 s and ended with status 0. The revision's own layout was
built in the same run, since the sign-off inputs name every level's layout.

2. Results
==========

The following table gives each level's verdict and figures beside run 20's.

========================  ============  ===============  ===============  ========
Level                     Verdict       Setup / hold ns  Run 20           Power mW
========================  ============  ===============  ===============  ========
``focus_est``             SIGNOFF PASS  +0.430 / +0.110  +0.430 / +0.110  99.91
``focus_est_narrow``      SIGNOFF PASS  +0.367 / +0.135  +0.367 / +0.135  101.15
``focus_est_narrow_eco``  SIGNOFF PASS  +0.201 / +0.134  +0.201 / +0.134  101.19
``focus_est_fast``        SIGNOFF PASS  +0.315 / +0.131  +0.315 / +0.131  109.71
========================  ============  ===============  ===============  ========

``make check-release-digests`` passed 10 of 10 items: the placement and
wiring of the base, narrowed and speed grade final DEFs and the layer tables
of the four released GDS files equal the committed references, so the
released layouts are byte for byte those of release 1.3 in placement and
wiring.

3. Not Run
==========

The released levels' own checks of ``make signoff`` (scan, reset, clocks,
workload, pins, TopMetal2, spares, views) were not part of this run. Their
final placement and wiring equal run 20's, where every one of them passed;
the base's clock check ran again on the working build as the revision's
reference and gave run 20's insertion and skew (2.035 and 0.302 ns at
slow) beside its new west-port figures (1.832, 1.143 and 0.743 ns). The revision was not signed
off with ``--release``, since its clock checks fail.
