================================
Run 01: First Synthesis and Taps
================================

1. Run
======

The complete RTL was synthesized at the slow corner (1.08 V, 125 C) with
``PREDICTOR_TAPS`` at 4, 6, 8 and 10 (``make synth PREDICTOR_TAPS=N``). The
plan sized the block at about 32,000 cells and let the tap count move between
4 and 10 once the first synthesis gave the area.

2. Result
=========

The following table gives the synthesis report (``build/synth/cells.txt``).

====  ======  ==========================  ==========  =========================
Taps  Cells   Without buffers and ties    Flip-flops  Area, flops at scan (um2)
====  ======  ==========================  ==========  =========================
4     40,953  39,830                      5,294       673,067
6     43,233  42,076                      5,455       704,233
8     45,901  44,518                      5,615       739,499
10    47,824  46,416                      5,776       764,750
====  ======  ==========================  ==========  =========================

Each tap costs about 1,150 cells. A build that kept the hierarchy put each
plane at about 8,150 cells (its window unit about 5,180), the predictor at
11,215 with 8 taps, the fit unit at 7,515, the packet unit at 2,566 and the
tag unit at 954. The size is in the four 3x3 windows per plane and cycle,
which the throughput requires, not in the taps.

3. Decision
===========

``PREDICTOR_TAPS`` is 4, the value nearest 32,000 cells. The block is still
about 28% over the planned count (40,953 cells). No function was cut or
padded to reach it. The locked ceiling is 64,000 cells, and sign-off's size
check allows 1.5 times that for the synthesized netlist.
