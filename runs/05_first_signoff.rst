================================================
Run 05: First Sign-off of the Routed Base Layout
================================================

1. Run
======

The base layout of run 04 was routed and given to the sign-off command with
the logic, timing, layout and deck groups (the function group waited for the
final testbench). A first run of the logic group had failed the crossings
check on 26 unlisted crossings, the z command's synchronizers and held word
and both reset synchronizers, which were then listed with their schemes.

2. Result
=========

Every check run passed but one.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
         u_plane_2.u_acc.u_sums.u_macro/A_DOUT[49] 81.45 fF (at most 64)
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1948 s
   PASS  lvs          13 of 13 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=98.425 setup_slack_ns=0.23785 hold_slack_ns=0.066607

The read data pins of plane 2's accumulator drove routed wires over the
macro's 64 fF limit, while the placement estimate had them under it.

3. Fix
======

At global route the design repair now keeps a capacitance margin of 25% and a
slew margin of 15%, so that routed wires from the SRAM read pins are buffered
before detailed routing. Run 06 checks the fix.
