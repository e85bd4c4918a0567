=====================================================================
Runs 11 to 13: Kit Liberty, Decap and Spare Cells, SRAM Read Cells
=====================================================================

1. Sign-off Liberty
===================

Sign-off of release 1.0 listed no corners, so it timed with the flow
platform's copy of the standard-cell Liberty (revision 0.1.3), while the
flow read the kit's (0.1.4). Both configurations now list the three corners
with the kit's standard-cell Liberty and give each SRAM the kit's views that
the flow reads, the -55 C views at the fast corner. The sign-off's timing
script of run 12 reads these files at the slow corner.

.. code-block:: text

   set ::so::libs [list ".../libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
     ".../libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" ...]

A timing-only sign-off of the 1.0 layouts with the new corners gave the
following, against the flow's ECO report of the same layouts.

=====================================  ===========  ===========  ===========
Figure (ns), 1.0 layouts               Flow         Sign-off,    Sign-off,
                                                    platform     kit
=====================================  ===========  ===========  ===========
Base, setup                            +0.268       +0.302       +0.278
Base, hold                             +0.125       +0.131       +0.125
Narrowed, setup                        +0.218       +0.294       +0.224
Narrowed, hold                         +0.125       +0.113       +0.087
=====================================  ===========  ===========  ===========

On the kit's Liberty the setup figures agree within 10 ps. The narrowed
hold differs by 38 ps. Its worst hold path enters at ``scan_in[0]``, whose
external delay counts from the mean clock arrival at the registers. Timed in
a session with both corners loaded, as the flow's ECO and report did, that
arrival is taken from the slow corner at the fast one too:

.. code-block:: text

   both corners loaded   0.8001  input external delay   0.1447  slack
   fast corner alone     0.7299  input external delay   0.0745  slack
   sign-off              0.7721  input external delay   0.0865  slack

The ECO report now times each mode one corner a session, setup at slow and
hold at fast.

2. Decap and Spare Cells
========================

Run 11 added the spare clusters after scan stitching and the decap cells
before the detailed route (floorplan document, sections 9 and 10), with an
ECO of one corner a session, and signed off both levels in full, with the
kit's extra DRC rules. Both passed. The first spare check failed on the base:
19 port buffers, which come after the clusters are sited, lay up to 340 um
from a cluster, so the signal pins now count as demand points. The tie nets
first had the names of their tie cells, which the sign-off's netlist reader
refused, and now end in ``_low``.

3. SRAM Read Cells
==================

The narrowed outline's worst setup path of run 10 ran from plane 2's sum
SRAM through a ``sg13g2_buf_1`` load buffer into ``stored_sums[20]``, and in
run 11 the same class of path was again its worst, into ``stored_sums[1]``.

.. code-block:: text

   5.441    7.653 ^ u_plane_2.u_acc.u_sums.u_macro/A_DOUT[1] (RM_IHPSG13_1P_64x64_c2_bm_bist)
   0.126    0.801    0.641    8.294 ^ max_cap26213/X (sg13g2_buf_1)
                                                   0.243   slack (MET)

Each bit of ``stored_sums`` loads from the SRAM or holds through an
``a22oi`` mux whose two selects are shared by all 64 bits. Global placement
pulled the whole word to those select nets and to the consumers in the east
column, around x = 750 to 930 um, while the output pins spread from 191 to
954 um along the macro edge, so bit 0 sat 550 um from its pin. The SRAM's
read data arrives 5.4 ns after the clock at the slow corner. After global
placement, the cells from each SRAM output to the first register, where each
drives a single load, are now put beside the pin past the keep-out, before
legalization (741 cells on the narrowed outline, 501 on the base). The
following table gives the flow's figures on the routed layouts.

=========================================  ================  ================
Figure                                     Run 11            Run 12
=========================================  ================  ================
SRAM output to load, mean, narrowed        104 um            22 um
SRAM output to load, mean, base            91 um             20 um
Plane 2 sum read, narrowed (ns)            +0.243, worst     +0.880
Plane 2 sum read, base (ns)                +0.407            +0.629
=========================================  ================  ================

The narrowed outline's worst path is now the readback of the configuration
registers in ``u_packet``. On the final layouts of run 13 the plane 2 sum
read reads +0.822 ns (narrowed) and +0.843 ns (base) in the flow.

4. ECO Steps
============

With the ECO split into a setup step at slow and a hold step at fast, each
in a session of one corner, the hold step put 0.4 ns on a readback path
whose nets it rerouted (``u_packet.response_data[14]``, +0.586 ns before it
and +0.157 ns after). A second setup step then repaired loads and slews, and
its sharpening of the edges into the SRAMs took 80 ps from hold into
``u_plane_2.u_acc.u_sums`` (+0.039 ns). A second hold step followed. That
last hold step, still of the fast corner alone, put a 0.62 ns delay cell on
``u_packet.response_data[16]`` with 0.46 ns of slow setup slack and left the
narrowed outline at -0.158 ns. The hold steps therefore load both corners
again, so that their buffers keep slow setup; their input-port hold reads up
to 70 ps better there, which the 0.1 ns hold margin covers. The setup steps
aim at 0.3 ns, since the setup slack is also the block's allowance for
supply droop (floorplan document, section 9.1); this took the narrowed
outline from +0.162 to +0.280 ns in the flow.

5. Decap Reserve
================

Run 11 left half of every gap free, in two ends of at least four sites. The
ECO's 850 to 950 hold buffers take under 0.01 mm2, so the reserve dropped to
a fifth. The review of the changed plan then showed that four-site ends take
no buffer wider than four sites (``sg13g2_dlygate4sd3_1`` is nine), so each
gap keeps its reserve in one piece of at least nine sites at its west end.
The review also asked for a spare flip-flop on ``motion_clk``, which the
cluster nearest the ``motion_clk`` registers now holds. The following table
gives the decap cells.

========================================  ============  ============  ============  ============
Figure                                    Base, 11      Base, 12      Narrowed, 11  Narrowed, 12
========================================  ============  ============  ============  ============
Decap cells                               16,889        25,391        9,946         13,608
Decap capacitance, typical (nF)           0.55          0.85          0.30          0.43
Hold buffers of the ECO                   633           919           906           1,016
========================================  ============  ============  ============  ============

6. Run 12
=========

Run 12 rebuilt both layouts with the changes above, with the spare
flip-flops on the root clock nets before the tree, and ran ``make -j 4
signoff SIGNOFF_FLAGS=--record``. Both levels passed with the kit's extra DRC
rules and every own check passed. Flow and sign-off agreed within 7 ps of
setup and 4 ps of hold. The narrowed outline's core clock insertion at slow,
however, grew from 2.19 ns in release 1.0 to 2.72 ns, and its skew to
0.57 ns of the 0.6 ns limit.

7. Spare Flip-flop Clocks
=========================

Run 11's layout already showed 2.50 ns and 0.51 ns on the narrowed outline,
so the growth came with the spare cells. A clock tree stage with the spare
flip-flops taken off the clock nets gave the following on the same
placement.

==========================================  ================  ================
Narrowed outline, clock tree stage          Spares on root    Spares off
==========================================  ================  ================
Core clock latency, placement estimate      1.831 to 1.948    1.553 to 1.684
Clock wire                                  140.8 mm          128.9 mm
==========================================  ================  ================

The ungated root tree, which clocks the tag and packet registers, had to
reach every cluster. The spare flip-flops now stay off the clock nets while
the tree is built and then go on the nearest leaf net of their clock with
fewer than eight loads. A first try that took any leaf put some on leaves
that feed clock gates, 0.7 ns after the root, and the own clock check failed
with 1.49 and 1.53 ns of skew. Ungated register leaves alone were 0.4 ns late
for some clusters (2.24 ns at the clock tree stage). The rule kept is the
nearest leaf that drives registers only, gated or not: 28 of the base's 34
spare flip-flops and 22 of the narrowed outline's 32 sit behind a unit's clock
gate, which the spare check reports. The review of the revised plan also
added a second buffer and a delay cell to every cluster and a second
``motion_clk`` flip-flop, and made the budget add the rise of VSS to the drop
of VDD (design review, rows 34 to 42).

8. Run 13
=========

Run 13 rebuilt both layouts with these changes and ran ``make -j 4 signoff
SIGNOFF_FLAGS=--record`` in 2,311 s, which wrote ``runs/signoff.csv``. Both
levels passed with the kit's extra DRC rules, and every own check passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2135 s
   SIGNOFF PASS focus_est: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed
   SIGNOFF PASS focus_est_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

The following table sets the flow's ECO report against the sign-off on the
same layouts.

=====================================  ===========  ===========  ===========
Figure (ns)                            Flow         Sign-off     Difference
=====================================  ===========  ===========  ===========
Base, setup, slow                      +0.422       +0.430       8 ps
Base, hold, fast                       +0.130       +0.110       20 ps
Narrowed, setup, slow                  +0.355       +0.367       12 ps
Narrowed, hold, fast                   +0.135       +0.135       0 ps
=====================================  ===========  ===========  ===========

The base's hold difference was traced on its worst path, from
``pixel_data[74]`` into ``u_front.input_data[74]``, whose external delay
counts from the register nearest the mean clock arrival. On the sign-off's
extraction that register is ``u_packet.patch_tile[6]`` (0.676 ns), on the
flow's ``u_plane_2.u_acc.stored_sums[53]`` (0.698 ns), and the capture clock
reads 0.753 ns against 0.736 ns. The two add up to the path's 40 ps: 0.110 ns
in sign-off and 0.151 ns in the flow, whose own worst hold path lies
elsewhere.

The worst setup paths are ``u_plane_1.u_line.row_top[2]`` into
``u_plane_1.u_win.gradient_y[18]`` on the base (+0.430 ns) and
``u_fit.set_weight_tenengrad[0]`` into ``u_fit.metric[2][19]`` on the
narrowed outline (+0.367 ns). The worst hold paths enter at ``pixel_data[74]``
(base, +0.110 ns) and ``scan_in[0]`` (narrowed, +0.135 ns). The following
table gives the other figures beside those of run 12.

========================================  ============  ============  ============  ============
Figure                                    Base, 12      Base, 13      Narrowed, 12  Narrowed, 13
========================================  ============  ============  ============  ============
Core clock insertion, slow (ns)           2.15          2.04          2.72          2.14
Core clock skew, slow / fast (ns)         0.45 / 0.16   0.30 / 0.15   0.57 / 0.28   0.35 / 0.20
Spare cells                               449           515           421           483
Decap cells                               25,391        25,427        13,608        12,878
Static drop, VDD / VSS                    0.26 / 0.09%  0.26 / 0.18%  0.31 / 0.14%  0.26 / 0.16%
Droop allowed, grid dynamic drop          ..            2.20, 1.61%   ..            1.88, 1.53%
========================================  ============  ============  ============  ============

The static drop rose from 0.12% and 0.16% in run 10. The worst point of VDD
moved to the west end of the rows (x = 11 to 12 um), where ECO hold buffers
and the pixel input buffers now stand farthest along the rails from the first
VDD strap. The cause was read from the report's worst instance only, and it
was not analyzed further.

9. Not Run or Not Checked
=========================

The droop figures are estimates from the sign-off's static drop and an
assumed 2 ns burst. No dynamic or transient analysis of the grid was run, and
no peak cycle of the workload was examined. The spare distance is measured to
the centre of a cluster, not to each kind, and the distance from a spare
flip-flop to its leaf is not bounded. Metal density is left to the top level,
as before.
