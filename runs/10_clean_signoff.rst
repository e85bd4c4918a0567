==================================================
Run 10: Clean Rebuild and Release of Both Outlines
==================================================

1. Run
======

Commit ``98f2ba4`` was cloned afresh, with ``build`` a link to a new, empty
cache folder, and built by one command:

.. code-block:: text

   make -j 4 signoff SIGNOFF_FLAGS=--release

The command synthesized the RTL, laid out both outlines, built the hand-off
views and the integration figures, ran both sign-offs side by side (six cores
each) and every own check. Thread counts are those that the makefiles pin.
The run took 1,366 s (22.8 minutes) of wall time and ended with status 0.
Synthesis and both layouts to GDS took 3.3 minutes, and the rest went to the
sign-offs, whose DRC and rtl checks took longest.

2. Verdicts
===========

The following lines end the two sign-off logs.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS focus_est: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       3 of 3 items passed, 237 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS focus_est_narrow: 31 passed; not applicable: rebuilt, levels, faults

Both runs were releases (``--release``), in which nothing may be open, and
neither used ``--record``. The record check therefore compared the rebuilt
figures with ``runs/signoff.csv`` of run 09 and found all 17 within 2%. The
final DEF and netlist of both levels are byte for byte those of run 09, and
so are the integration figures. The own checks printed 256 PASS lines and no
FAIL: floorplan and scan, scan shift through all 8 chains, the four-state
reset check on the RTL and both netlists, clock insertion and skew at slow,
typical and fast, the pin match, the workload on both final netlists, the
TopMetal2 count, and the abstract and model checks of both modes.

The release runs left out the kit's DRC deck's extra rules, as the command
does for a release of over 10,000 cells, and noted that density was not
checked. The extra rules ran in the full sign-off of run 09, on the same
layouts, and passed.

3. Figures
==========

The following table gives the main figures.

=======================================  ================  ================
Figure                                   Base              Narrowed
=======================================  ================  ================
Setup slack, worst mode and corner (ns)  +0.302            +0.294
Hold slack, worst mode and corner (ns)   +0.131            +0.113
Core clock insertion, slow, own (ns)     2.48              2.19
Core clock skew, slow, own (ns)          0.46              0.26
Mean core clock latency, slow (ns)       1.99              1.87
Power at the workload (mW)               98.6              99.5
Static IR drop, worst rail               0.12%             0.16%
Cell area (um2)                          777,759           773,874
Wire length (m)                          2.89              3.19
Router violations, DRC, LVS              0, clean, clean   0, clean, clean
Patch latency (cycles), throughput       44.79, 4.000      44.79, 4.000
Mutants caught, all and control          86.7%, 100%       86.7%, 100%
=======================================  ================  ================

4. Worst Paths
==============

The worst setup path of the base, in function mode at the slow corner, is an
SRAM read of a line buffer into its row register. The lines are from
sign-off's setup report.

.. code-block:: text

   Startpoint: u_plane_1.u_line.u_lb0.u_macro
   Endpoint: u_plane_1.u_line.row_middle[8]$_DFFE_PP_
        1   11.5711    0.0818    5.5696    7.5853 ^ u_plane_1.u_line.u_lb0.u_macro/B_DOUT[8]
                       0.1911    0.0056    8.4041 ^ u_plane_1.u_line.row_middle[8]$_DFFE_PP_/D
                                 0.1332    9.0727   clock reconvergence pessimism
                                -0.3667    8.7061   library setup time
                                           0.3020   slack (MET)

The worst hold path of the base, at the fast corner, is the memory enable of
plane 1's sum macro, padded by the ECO's hold buffers.

.. code-block:: text

   Startpoint: u_plane_1.u_acc.sums_enable$_DFF_PP0_
   Endpoint: u_plane_1.u_acc.u_sums.u_macro
        2    9.1075    0.0307    0.1078    1.1824 ^ hold39064/X (sg13g2_dlygate4sd1_1)
                       0.0296    0.0003    1.2294 ^ u_plane_1.u_acc.u_sums.u_macro/A_MEN
                                 0.1649    1.0981   library hold time
                                           0.1312   slack (MET)

The worst setup path of the narrowed outline is the read of plane 2's sum
macro, through a load buffer that the ECO's load repair added.

.. code-block:: text

   Startpoint: u_plane_2.u_acc.u_sums.u_macro
   Endpoint: u_plane_2.u_acc.stored_sums[20]$_DFFE_PP_
        1    4.5749    0.0672    5.4419    7.4512 ^ u_plane_2.u_acc.u_sums.u_macro/A_DOUT[20]
        1   93.3244    0.5925    0.5111    7.9623 ^ max_cap26221/X (sg13g2_buf_1)
                       0.0611    0.0003    8.3538 ^ u_plane_2.u_acc.stored_sums[20]$_DFFE_PP_/D
                                -0.3223    8.6479   library setup time
                                           0.2941   slack (MET)

The worst hold path of the narrowed outline, at the fast corner, enters at
``scan_in[0]``, which function mode times with its external delay from the
register nearest the mean clock arrival.

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_plane_0.u_win.square_x[8]$_DFF_P_
                       0.0140    0.0002    0.9555 v u_plane_0.u_win.square_x[8]$_DFF_P_/SCD
                                 0.0500    0.9323   clock uncertainty
                                -0.0897    0.8426   library hold time
                                           0.1129   slack (MET)

5. SRAM Paths
=============

The following table gives the worst slack by class of the SRAM paths, from
``make report-sram`` run afterwards in the same build folder (the flow's
extraction and the kit's Liberty, one corner a session), at the corner where
each is thinnest. Hold into the SRAM data inputs, 0.030 ns in run 07, is now
0.145 ns on the base.

==================================  ======  ==============  ==============
Class                               Corner  Base (ns)       Narrowed (ns)
==================================  ======  ==============  ==============
Address into the SRAMs, hold        fast    +0.128          +0.139
Data into the SRAMs, hold           fast    +0.145          +0.125
Control into the SRAMs, hold        fast    +0.125          +0.135
Control into the SRAMs, setup       slow    +3.544          +2.944
Read word into its register, setup  slow    +0.273          +0.265
==================================  ======  ==============  ==============

6. Notes
========

The IR drop is fed over all the block's TopMetal1 pins, as sign-off does
without bump positions, so integration must feed the straps at both ends or
cross them with TopMetal2. Four mutants survive sign-off's draw and are
caught only by ``make bench`` (run 08). Capture mode is not a sign-off mode.
