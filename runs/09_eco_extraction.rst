=======================================================
Run 09: ECO on the Layout's Extraction, and Correlation
=======================================================

1. Cause
========

The ECO stage of runs 06 and 07 repaired the routed layouts on the timer's
own estimates, because the layout's extraction never reached its timer.
Sign-off then judged an extraction that no repair had seen. Hold at the fast
corner was thin (+0.047 ns on the base, +0.030 ns on SRAM data inputs), which
is where the flow's and sign-off's figures must agree.

2. Change
=========

The routed DEF of each level is extracted at the slow and fast corners by
``flow/extract.tcl``, the same rules and scaling as the clock check (flow
rules, resistance and capacitance times 1.12 at slow and 0.88 at fast). The
ECO stage reads both SPEF files, one per corner, and repairs loads, setup at
slow and hold at fast with the margins as before (0.1 ns each). The repaired
layout is extracted again and ``flow/eco_report.tcl`` reports its slack in
each sign-off mode, into ``build/LEVEL/eco_slack.txt``. The SPEF views of the
hand-off and the clock check use the same extraction.

Both levels were rebuilt from the routed database and signed off whole with
``make -j 4 signoff SIGNOFF_FLAGS=--record`` (32 minutes), which wrote
``runs/signoff.csv``.

3. Result
=========

The routed layouts met setup on their extraction, so the stage mostly padded
hold. The following table gives the ECO stage's work.

==========================================  ==============  ==============
Figure                                      Base            Narrowed
==========================================  ==============  ==============
Setup slack before, flow SDC, slow (ns)     +0.27           -0.04
Hold slack before, flow SDC, fast (ns)      +0.04           +0.04
Cells resized by setup repair               0               26
Hold buffers added                          661             846
Cells resized by hold repair                92              182
Nets routed again                           1,285           1,783
==========================================  ==============  ==============

Both levels gave ``SIGNOFF PASS`` (29 and 30 checks passed) and every own
check passed. The following table gives the flow's slack on the repaired
layout beside sign-off's on the same layout. The flow's figures are the worst
over both modes of ``eco_slack.txt``.

==========================  ==========  ==============  ==========  ==============
Slack (ns)                  Base flow   Base sign-off   Narr. flow  Narr. sign-off
==========================  ==========  ==============  ==========  ==============
Setup, func, slow           +0.268      +0.302          +0.218      +0.294
Hold, worst mode, fast      +0.125      +0.131          +0.125      +0.113
==========================  ==========  ==============  ==========  ==============

Setup fell from +0.468/+0.499 ns (run 07) because the old stage resized
3,136 cells of paths that already met, against estimates that read worse
than the extraction. Hold rose from +0.047/+0.075 ns.

4. Correlation
==============

Hold agrees within 12 ps on both levels, and setup within 34 ps on the base.
On the narrowed outline the flow reads setup 76 ps worse than sign-off, on a
path that sign-off does not list among its worst:

.. code-block:: text

   Startpoint: u_packet.decoded_address[3]$_DFFE_PP_
   Endpoint: u_packet.response_data[2]$_DFFE_PP_
     6    0.078    1.001    0.923    4.787 ^ _38901_/Y (sg13g2_nor2_1)
     1    0.059    1.091    0.971    7.205 v _39015_/Y (sg13g2_nand4_1)
                                     0.218   slack (MET)

The cause was found by timing this path in a plain timer session, changing
one input at a time.

===================================================  ==============
Session                                              Slack (ns)
===================================================  ==============
Flow SPEF, kit's cell Liberty                        +0.218
Flow SPEF without the resistance scaling             +0.225
Sign-off's SPEF, kit's cell Liberty                  +0.224
Sign-off's SPEF, flow platform's cell Liberty        +0.360
Flow SPEF, flow platform's cell Liberty              +0.355
===================================================  ==============

The extraction accounts for 7 ps. The rest is the standard-cell Liberty:
sign-off reads the flow platform's copy of the slow library, which differs
from the kit's copy that the flow, the clock check and the views read. With
the platform's copy the design's worst setup slack reads +0.28 to +0.29 ns,
as sign-off's does. The paths that differ most are logic with weak drivers on
long wires and slews near 1 ns, so the kit's tables are the slower there. The
flow stays on the kit's library, which leaves it pessimistic against
sign-off on such paths.
