======================================
Run 07: Full Sign-off of Both Outlines
======================================

1. Run
======

Each level was given to the sign-off command whole, with ``--record``, on the
layouts of run 06: ``signoff run signoff/focus_est.toml`` and ``signoff run
signoff/focus_est_narrow.toml``, six cores each, side by side. The base took
39 minutes, most of it in the kit's DRC deck with its extra rules. The
project's own checks ran on the same layouts (``make checks``,
``make report-sram``).

2. Result
=========

Both levels passed. The following lines are from the base run.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 608 s
   PASS  electrical   19 of 19 items passed, 608 s
   PASS  clocks       16 of 16 items passed, 798 s
   PASS  lvs          13 of 13 items passed, 805 s
   PASS  coverage     3 of 3 items passed, 1387 s
   PASS  gatesim      22 of 22 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 1995 s
   PASS  drc          3 of 3 items passed, 2319 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS focus_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The narrowed run ended ``SIGNOFF PASS focus_est_narrow: 30 passed``, its
frozen check included. The following table gives the main figures.

=======================================  ==============  ==============
Figure                                   Base            Narrowed
=======================================  ==============  ==============
Setup slack, worst mode and corner (ns)  +0.468          +0.499
Hold slack, worst mode and corner (ns)   +0.047          +0.075
Mean core clock latency, slow (ns)       1.99            1.87
Clock skew, sign-off's figure (ns)       0.43            0.25
Power at the workload (mW)               98.5            99.4
Static IR drop, worst rail               0.12%           0.15%
Router violations, DRC markers           0, 0            0, 0
Lines and branches covered               100%, 99.3%     100%, 99.3%
Mutants caught, all and control          86.7%, 95.0%    86.7%, 95.0%
Wire length (m)                          2.87            3.18
=======================================  ==============  ==============

3. Notes
========

The IR drop is fed over all the block's TopMetal1 pins, as sign-off does
without bump positions. A top level that feeds each strap at one end only
would see more (the floorplan document estimates 4.2%), so integration must
feed the straps at both ends or cross them with TopMetal2. The mutant check
left five survivors, each shown to change no port in function mode
(verification document, section 10). DRC density was not checked, since a
block's fill comes at the top level.

4. SRAM Paths
=============

The following table gives the worst slack by class of the SRAM paths
(``make report-sram``), at the corner where each is thinnest.

==================================  ======  ==============  ==============
Class                               Corner  Base (ns)       Narrowed (ns)
==================================  ======  ==============  ==============
Address into the SRAMs, hold        fast    +0.094          +0.092
Data into the SRAMs, hold           fast    +0.030          +0.066
Control into the SRAMs, hold        fast    +0.088          +0.081
Control into the SRAMs, setup       slow    +2.771          +2.776
Read word into its register, setup  slow    +0.428          +0.500
==================================  ======  ==============  ==============

Hold into the SRAM inputs is the thinnest class, and the read paths are the
closest setup paths of the SRAMs, as the plan expected from their 5.3 to 5.5 ns
clock-to-output.
