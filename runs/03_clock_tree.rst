========================
Run 03: Clock Tree Shape
========================

1. Cause
========

The plan's tree was a placed spine of buffers down the west column with a
tap at each channel. It was built and measured on the first routed base
layout. Most registers sit behind the planes', fit's, predictor's and
configuration registers' clock gates, and the tree builder grows the trees
behind each gate separately and does not balance them against the spine's
taps. The core clock skew came out at 3.3 ns against the 0.6 ns limit. With
the stock tree alone, the builder gave the SRAM clock pins a shallow tree of
their own and clocked them about 1 ns before the flip-flops.

2. Fix
======

The tree builder grows the core clock from the north pin with at most eight
loads at every level. The SRAM clock pins are taken off the clock net before
the tree is built, and each then gets a buffer of its own at the pin, driven
from the nearest leaf-driving net that still has fewer than eight loads. The
plan's spine was dropped, and the change went through the review of the
changed plan (design review rows 16 to 23).

3. Result
=========

The following table gives the base outline's core clock at the slow corner.

==========================  ==============  ================
Figure                      Spine           Tree builder
==========================  ==============  ================
Skew (ns)                   3.3             0.45
Insertion (ns)              not kept        1.84 to 2.30
==========================  ==============  ================

The own clock check of the later layout (run 05) measured an insertion of
2.51 ns and a skew of 0.46 ns at the slow corner, with the derates.
