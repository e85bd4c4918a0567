======================================================
Run 21: Low-Power Revision, Synthesis and First Layout
======================================================

1. Line Buffers
===============

The revision's patch (``lp/line_buffer.patch``) was applied to a copy of the
frozen RTL (``make lp-tree``). The locked testbench passed all 11 runs on it
(``make lp-bench``), and the revision's own checks passed (``make
lp-checks``): the comparison with the released line buffer over three seeds
(791,826 to 861,947 used rows each, every case class reached), the enable
count under the locked workload (3,840 writes and 7,168 reads per plane and
complete patch, none on lines 0 and 1 or on line 15), and all five variants
caught.

2. Clock Gates in Synthesis
===========================

With the function mode's constraints, synthesis inferred no gate at all and
counted the enables of 625 bits as late or untimed, at 7.299 ns and again at
9 ns, so the cause was not timing (the message is quoted in the tool notes,
``tools/README.rst``, section 4). The
constraints were cut down one part at a time. Gates appeared only once the
core reset was timed as an input and its ``set_max_delay`` exception was
gone: synthesis keeps the enable multiplexer of every register whose clear
lies behind an exception, and nearly every bank shares its enable with
registers that the core reset clears. Synthesis therefore reads the
function mode's constraints with that exception replaced by a plain input
delay of 0 ns on ``core_rst_n`` (``sdc/gating.sdc``), which bounds the reset
to one period as the exception does. Sign-off keeps the exception.

The bank width was chosen from three syntheses. The following table gives
the report of each.

==================  ==========  ===========  ============  ==============
Smallest bank       Gates       Bits gated   Bits left in  Area (um2)
                                             small sets
==================  ==========  ===========  ============  ==============
4 bits              523         2,959        132           1,531,779
8 bits (chosen)     403         3,007        84            1,528,663
16 bits             362         2,755        336           1,531,987
==================  ==========  ===========  ============  ==============

Eight bits gates the most bits with the least area. Four bits adds 120
gates for fewer bits, since the extra small gates split sets that the
eight-bit build gated whole, and sixteen bits leaves 336 bits on their
multiplexers. The netlist has 36,063 cells with its gates (sign-off's count) against the
base's 41,700, since
the gated banks drop their feedback multiplexers. The equivalence proof of
the gated netlist against the patched RTL, with the gates' hints and
``scan_en`` held low, returned ``EQUIVALENT`` (``make lp-equiv``).

3. First Layout
===============

The revision was laid out in the base floorplan with the released tree
settings. Placement and repair took 20 s, the flow to GDS 3 min. The
following table gives its figures.

====================================  ============  ============
Figure                                Base 1.1      First layout
====================================  ============  ============
Setup, flow extraction, func slow     ..            +0.397 ns
Hold, flow extraction, func fast      ..            +0.128 ns
Workload power (sign-off)             99.91 mW      69.95 mW
Clock network power                   10.18 mW      11.52 mW
Core clock insertion, slow            2.035 ns      2.481 ns
Core clock skew, slow                 0.302 ns      0.647 ns
West-port registers, latest, slow     1.832 ns      2.207 ns
East-port registers, slow, derated    1.825 ns      2.224 ns
====================================  ============  ============

The power goal was met at once, but the tree failed two of its bounds. The
tree builder put a ``sg13g2_buf_16`` root and one or two more buffers behind
the inferred gates, 211 of them in all, and balanced every other branch to
that depth. Registers behind both a wrapper's gate and an inferred gate
reached 2.48 ns, and the west-port registers, which have no gate, were
clocked 0.38 ns later than in release 1.1 (row L1 of the design review).
