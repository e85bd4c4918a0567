===============================
Run 02: Synthesis Timing Margin
===============================

1. Cause
========

At 8 taps the synthesis estimate met 7.299 ns with 0.03 ns to spare and
aimed at the full period. Its report showed a derate of 0, so the 5% on-chip
derate of the constraints and the scan multiplexers (about 0.18 ns a path)
were not in the estimate. The worst estimated paths were in the predictor's
tap products, the window units' gradients and squares, the fit's metric
products and the divider's remainder.

2. Fix
======

The synthesis script sets the layout estimate's derate to 5% and aims at 97%
of the period.

3. Result
=========

The following table compares the two runs at 4 taps.

=================================  ========  =========
Figure                             Before    After
=================================  ========  =========
Cells                              40,953    41,357
Estimated slack at 7.299 ns (ns)   +0.03     +0.22
Estimate includes derate           no        yes
=================================  ========  =========

The first placement of the new netlist (run 04) and every routed run since
met setup at the slow corner without an RTL change.
