===========================
Run 04: Timing at Placement
===========================

1. Cause
========

The first placed base layout read -1.95 ns of setup slack at the slow corner
(ideal clocks, 5% derates, scan flip-flops), and the netlist with the base
height register read -0.82 ns. The worst path ran from a line buffer row
register into a window unit's Laplacian register, through an XNOR and a NAND
gate of 1.27 ns and 1.62 ns each. Both drove large loads that only the
repair after the clock tree split. The worst recovery path ran through a
chain of 30 slew buffers on the core reset.

.. code-block:: text

   u_plane_1.u_line.row_middle[1] -> u_plane_1.u_win.laplacian_row[26]
     1.266  _70143_/Y (sg13g2_xnor2_1)
     1.620  _70144_/Y (sg13g2_nand2_1)
    -0.823  slack (VIOLATED)

2. Fix
======

Detailed placement repairs setup after the design repair, so that the placed
timing shows the logic's own paths. The floorplan check then had to follow
inverter pairs that the repair put on the scan enable tree.

3. Result
=========

The following table gives the base outline at detailed placement.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Setup WNS (ns)                 -0.823       +0.507
Setup TNS (ns)                 -22.588      0.000
Cells                          48,056       47,984
Utilization after repair       51.99%       51.61%
=============================  ===========  ===========

The target for placed timing was a WNS of -0.365 ns or better, 5% of the period.
