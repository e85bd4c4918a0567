=========================================
Run 08: Tests for the Surviving Mutants
=========================================

1. Cause
========

The sign-off of run 07 left five mutants of the draw alive: 10, 11, 23 and 25
of the draw over all modules, and 107 of the control draw. Four of them change
no port in function mode, and 107 changes a port only with ``test_mode`` high
(Focus Estimator Verification Plan, section 10). The RTL stays frozen, so each
survivor was answered in the testbench alone.

2. Change
=========

The config run now raises ``test_mode`` with ``scan_en`` low, at full rate.
The taps are written, then read with packets whose data field differs from
the tap, a packet with a bad check word is sent to each tap address, and one
patch goes through with every clock gate open. The framing run gained a patch
start that cuts line 4 in the cycle that writes the sums of segment 0.

The testbench also checks the RTL's internals through hierarchical
references: the gated clock of each plane, the fit, the predictor and the
configuration registers against the rule of its unit, a segment that finds
the divider busy, the order of beats into the planes and the spacing of the
sum reads (Focus Estimator Verification Plan, section 3). These checks are
compiled only with ``RTL_CHECKS``, which ``tb/models/rtl_checks.v`` defines in
``make bench`` alone. A define in the bench entry of ``design.json`` was tried
first, on a scratch copy of the project. Sign-off passed it to its gate-level
and mutant builds, whose flat netlists have no RTL names. Its design check
failed on a probe with one bound checker and one hierarchical reference, as
below.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/focus_est_tb.sv:1586 bind plane, tb/focus_est_tb.sv:1589 dut.u_plane_1

3. Checks Seen to Fail
======================

Each of the five mutants and four gate faults outside the draw was applied to
a scratch copy of the RTL outside the repository, selected by a plusarg. The bench of this change was built on it the way
``make bench`` builds it, and every run was repeated for each bad input. With
no bad input all eleven runs passed. The following table gives the first
failure of each.

=============================  =============  ====================================================================
Bad input                      Runs failed    First failure
=============================  =============  ====================================================================
Mutant 10                      11 of 11       ``segment 1 found the divider busy`` (workload run, cycle 4170)
Mutant 10, no divider check    workload       ``fit clock ran with no work`` (cycle 4429), the only run tried
Mutant 11                      11 of 11       ``plane 1 clock ran with no work`` (cycle 17)
Mutant 23                      framing        ``plane 1 read its sums 3 cycles after the previous read``
Mutant 25                      framing        ``beat 0 of line 7 reached the planes again after beat 99``
Mutant 107                     config         ``register 40 reads 00000e3f, expected 000001c0``
Register gate held open        11 of 11       ``configuration clock ran with no work`` (cycle 17)
Predictor gate held open       11 of 11       ``predictor clock ran with no work`` (cycle 275)
Fit gate held open             11 of 11       ``fit clock ran with no work`` (cycle 17)
Predictor test enable held 0   config         ``predictor clock stopped while due`` (test mode part)
=============================  =============  ====================================================================

Under mutant 10 the divider check fails first, and the RTL's own assertion
then stops the run before the first patch has left the fit. The fit clock
check was therefore shown on a copy of the bench without the divider check,
with the simulator's error limit raised so that the assertion did not stop
the run.

4. Result
=========

The sign-off command was run before and after the change with
``nice signoff run signoff/focus_est.toml --only bench,coverage,mutants -j 4``,
each into a folder of its own. The following table gives its figures.

=============================  ========================  ========================
Figure                         Before                    After
=============================  ========================  ========================
Mutants caught, all            26 of 30 (86.7%)          26 of 30 (86.7%)
Mutants caught, control        19 of 20 (95.0%)          20 of 20 (100%)
Survivors                      10, 11, 23, 25, 107       10, 11, 23, 25
Lines covered                  770 of 770                770 of 770
Branches covered               302 of 304                304 of 304
Bench items passed             15 of 15                  15 of 15
=============================  ========================  ========================

The mutant check of the second run reported the following lines.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 655 s
           note: survivor 10 (all): rtl/divider.sv:113: the value after 'end else if (busy) begin' stuck at 1 in 'end else if (start) begin', in the logic of u_fit.u_divider.busy
           note: survivor 11 (all): rtl/clock_gate.sv:12: u_fit.u_gate.test_enable inverted at pin SCE of u_plane_1.u_gate.u_cell
           note: survivor 23 (all): rtl/segment_acc.sv:176: u_front.patch_abort stuck at 0 in '~patch_abort', in the logic of u_plane_1.u_acc.sums_enable
           note: survivor 25 (all): rtl/pixel_front.sv:74: '~line_begin' stuck at 1, in the logic of u_front.line_beat

The two branches gained are the ones that only ``test_mode`` reaches
(``packet_unit.sv:159`` and ``reset_sync.sv:26``). Mutant 107 is now caught by
the config run. The bench passed on both netlists, from three random starts
and from all ones, with ``signoff run signoff/focus_est.toml --only gatesim
-j 2`` (``PASS  gatesim  22 of 22 items passed``). The workload check on the
base level's final netlist passed with 4.000 pixels per cycle and 44.79
cycles of latency. ``make bench`` passed all eleven runs with the internal
checks compiled in, and sign-off's design check passed 14 of 14 items on the
changed bench. The last edit of the bench after the sign-off runs changed only
comments and the wrapping of one line, and ``make bench``, the design check and
the table of section 3 were repeated after it.

5. Open
=======

Mutants 10, 11, 23 and 25 still survive sign-off. Sign-off simulates each
mutant on a flat netlist without RTL names and fails a bench that reaches
inside the design, so the checks that see these four cannot run there, and no
port shows them in a function run. The reasons for each are given in the
Focus Estimator Verification Plan, section 10. The workload check of the
narrowed level was not run.
