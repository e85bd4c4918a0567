=================================================
Run 18: Speed Grade, Base Paths and First Layout
=================================================

1. Base at 6.666 ns
===================

The released base layout (``build/focus_est/final.def`` with its slow
extraction) was timed in function mode at the grade's period by
``scripts/period_paths.tcl`` (``CORE_PERIOD_NS=6.666``, bound 0 ns). The
following table gives the endpoints below 0 ns by class. They are the
endpoints with less than the 0.633 ns that the shorter period takes at
release 1.1.

================================  =========  ========  ==================================
Class                             Endpoints  Worst ns  Worst endpoint
================================  =========  ========  ==================================
Window units, from row registers  30         -0.211    ``u_plane_1.u_win.gradient_y[18]``
Fit metrics and divider           23         -0.113    ``u_fit.metric[1][19]``
Predictor tap and height terms    13         -0.145    ``u_pred.height_partial[22]``
Tile-address decode of u_packet   1          -0.088    ``u_packet.response_data[10]``
================================  =========  ========  ==================================

The line-buffer reads were the first endpoints above 0 ns (+0.074 ns,
``u_plane_0.u_line.row_middle[1]`` from ``u_lb0``), as the plan expects
(+0.71 ns at 7.299 ns less 0.633 ns). No other class lies below +0.3 ns.

2. Synthesis
============

The RTL of release 1.1 was synthesized at 6.666 ns with the base's script
(``make grade-synth``). The following table compares the two netlists.

==============================  ============  ============
Figure                          Base          Grade
==============================  ============  ============
Cells                           41,700        41,938
Flip-flops                      5,348         5,348
Cell area (um2)                 602,868       608,874
Scan cell area (um2)            680,807       686,850
Utilization, scan netlist       48.98%        49.41%
==============================  ============  ============

The grade is 0.9% larger. Its utilization over the base's free area
(1,404,682 um2) stays near 49% and far under the 56% limit, so the outline
and its target are kept.

3. First Layout
===============

The grade was first laid out with the base's settings, its period alone
changed. The following table gives the stages.

==============================  ==========  ==========
Stage                           Setup ns    Hold ns
==============================  ==========  ==========
Detailed placement (estimate)   +0.351      -0.659
Clock tree and repair           -0.52       +0.10
Routing                         -0.29       +0.09
ECO, flow extraction, func      -0.106      +0.130
==============================  ==========  ==========

Placement reached 52.74% after repair. The worst path after the ECO ran from
``u_plane_0.u_line.row_top[9]`` to ``u_plane_0.u_win.gradient_y[14]``. Its
launch register was clocked 0.31 ns after its capture register, and an
``xnor2_1`` drove 74 fF at 0.97 ns slew (0.85 ns of delay). Every repair
step ended with the message that further steps gained less than they cost,
at a price of 1.2% of area for 1% of period, with two thirds of the core
still free. The SRAM read paths did not bind (above +0.05 ns).

4. Not Run
==========

Sign-off was not run on this layout.
