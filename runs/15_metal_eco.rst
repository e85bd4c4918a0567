=====================================
Run 15: Metal-Only Change of CONTROL
=====================================

1. Change
=========

Revision 1.2 of the narrowed outline adds ``CONTROL`` (``HOLD_Z``) and ID
revision 2 as a change of the release 1.1 layout on its spare cells
(floorplan document, section 12). The patch (``eco/hold_z.patch``) applies to
a copy of the frozen tree under ``build/eco`` with ``make eco-tree``. The
patched RTL synthesized afresh (``make eco-synth``) has 5,349 flip-flops
against 5,348 and 604,219 um2 of cells against 602,868 um2.

Clean clones of commits ``2f68002`` and ``60a586e`` rebuilt both release 1.1
levels with ``make -j 4`` in 567 s and 490 s. Their final DEF and netlist are
byte for byte those of run 14 (SHA-256 ``8641455a``, ``39a1bba4``,
``9052820c`` and ``47dd3b16`` for the base DEF and netlist and the narrowed
DEF and netlist).

The ECO stage (``make build/focus_est_narrow_eco/edited.def``) checked the
start placement against ``eco/narrow_placement.sha256``, then took 17 spares
by the rule of section 12.2 and changed 48 nets:

.. code-block:: text

   metal_eco: start placement matches (placement_digest fbddbc87... instances 107467)
   metal_eco: HOLD_Z is spare_c05_sdfrbp on leaf clknet_leaf_101_core_clk, 7 loads
   metal_eco: RESET_B joins net28625 (5 loads, nearest pin 11.2 um away, tree of _01177_)
   metal_eco: SCE joins net30535 (1 loads, nearest pin 130.2 um away, tree of scan_en)
   metal_eco: HOLD_Z enters chain 2 at position 416, ahead of u_packet.tile_read_request$_DFF_PP0_
   metal_eco: spares used 17

The edited netlist (``build/focus_est_narrow_eco/edited.v``), with its scan
outputs off and ``scan_en`` held low, was proved equal to the patched RTL by
the equivalence check of ``tools/equivalence.tcl`` (EQUIVALENT, exit 0). The
first proof attempt failed and named the fault: the reset query had joined
the ``HOLD_Z`` reset to a tie-high net of a flip-flop that has no reset in
the RTL ("should be the complement of the golden's" reset). The query now
keeps to the buffer tree of the reference flip-flop's own reset.

2. Routing
==========

The change does not route clean. The following table gives the attempts,
each on the edited release 1.1 database, in the order run.

=============================================================  ==========================================
Attempt                                                        Violations left
=============================================================  ==========================================
In place, incremental global route, flow adjustments           20,969 after 3 rounds
In place, first gate only (7 nets)                             3 opens after 37 rounds
In place, nets over the changed cells rerouted too             42,123 after 1 round
Held wires, 16 gates                                           no access point for 3 spare outputs
Held wires, 2 spares barred, ``HOLD_Z`` inverted               1,237 after 0 rounds
Held, odd patches given as two rectangles                      53
Held, gained nets keep their wires                             275, then 58
Held, flip-flop by its read and update cells, round the SRAMs  22 after 4 calls, 17 after 12
Held, three decode nets routed anew, off-track wires allowed   10
Held, nets beside the last violations released                 1,092
Held, decode split by channel (upper and lower terms)          no access point for 3 more and2 outputs
Held, gained nets held too, long new nets on Metal4 and 5      0, but 12 nets left open
Held, spare buffers on the three long nets                     2
Held, gained nets extended, long new nets on Metal4 and 5      8 (committed)
=============================================================  ==========================================

In place, the global router counted no released wire as used (84 of 153,615
Metal2 tracks in demand), so the changed nets' guides ran through full
channels, and the detailed router rerouted the neighbours and did not close.
``flow/metal_eco_route.tcl`` therefore routes a copy of the edited design in
which every unchanged net's wires are special wires (``flow/eco_wires.py``);
the global router then sees 46,737 free Metal2 tracks. A special rectangle
needs one even side, and the released wires hold patches with two odd sides.
Grown or shrunk by a grid step, those patches gave spacing violations
between held nets (4,052 when shrunk). Given exactly, as two overlapping
rectangles, they give none.

Most of what was left came from the spares' places. The SRAMs are 417 to
784 um wide rows between x = 180.8 and 965 um, and the decode, the read and
the predictor lie in the channels between them. Chosen by plain Manhattan
distance, the decode gates and the ``HOLD_Z`` flip-flop sat in clusters on the
far side of an SRAM row from their inputs, and their nets ran over the rows
on Metal5 into the supply straps. Distance is now led round the row ends.
The committed change leaves 8 shorts on four nets:

.. code-block:: text

   Short Metal2 (179.4, 856.3) u_packet.decoded_data[19]        *u_packet.decoded_data[0]  (and 2 more)
   Short Metal5 (180.9, 557.7) _03222_                           *u_packet.decoded_address[0]
   Short Metal2 (192.4, 480.8) net28455                          *u_packet.decoded_address[1]  (and 2 more)
   Short Metal2 (308.5, 478.7) net28715                          *_02290_

Each lies where a decode net meets the released wires at the west end of an
SRAM row, or at the output pin of ``u_packet.decoded_data[0]``, whose flip-flop
ends 2.2 um from the corner of ``u_plane_2.u_line.u_lb0``. Releasing the held
nets beside them raised the count to 1,092, so no released wire there moves.

With the gained nets held as special wires too, the router reported no
violation, but it had left their new branches unrouted. Sign-off's routing
check on that layout found 12 of 53,736 signal nets open (for example
``_02524_``, ``spare_c05_nand2/B`` not reaching ``_38862_/Y``). Its other
results on that layout, which has every cell and wire of the change but those
12 branches, were as follows:

* The mask comparison found 8 of 34 layers changed, Metal2 to Metal5 and Via1
  to Via4 (Metal2 508 um2, Metal3 668 um2, Metal4 669 um2, Metal5 287 um2),
  and every layer below Metal1 and every TopMetal layer the same.
* Sign-off's structure, equivalence (against the patched RTL synthesized
  afresh), antenna, placement, crossings, frozen (ports, base layers, pins,
  pin order and outline) and grid checks passed.
* Setup at the slow corner missed by 1.421 ns on the write path into
  ``HOLD_Z`` (``u_packet.decoded_address[6]`` to ``spare_c05_sdfrbp/D``,
  2 endpoints), three pins broke the slew limit (3.61 ns against 2.507 at
  ``spare_c05_nand2/A``) and ``spare_c05_sdfrbp/Q`` the load limit (324.6 fF
  against 300). Those figures count the open branches as absent.
* The own checks passed: scan shift through all 8 chains (chain 2 now 761
  flip-flops), reset, the pin match against the base, the workload with the
  patched bench (4.0 pixels per cycle) and the clock check (core clock
  insertion 2.140 ns and skew 0.345 ns at slow).

Spare buffers at the drivers of the three long nets left 2 routing
violations at the north-east corner of the swath SRAM. The next stepping's
spare plan should keep the Metal2 tracks over each cluster free of other
nets through the first route, put clusters in each channel between the SRAM
rows, and hold two spares of each logic kind in a cluster.

3. Checks
=========

The following table gives the change's own checks on the committed flow.

============================================  ============================================================
Check                                         Result
============================================  ============================================================
Start placement digest                        PASS on the release 1.1 narrowed DEF; ``make demo-moved-cell``
                                              fails on a copy with ``spare_c05_nand2`` one site east
Mask comparison                               ``make demo-mask-change`` fails on Activ; on the open
                                              variant above, PASS with Metal2 to 5 and Via1 to 4 changed
Patched RTL lint                              clean (``make eco-lint``)
Patched bench                                 12 runs pass (``make eco-bench``) and in sign-off's bench
                                              check, the seven hold cases chained in one run
                                              (``test=hold``)
New cases on the release 1.1 netlist          fail (``make eco-bench-1_1``): first the ID, then
                                              ``register 16 reads 00000000, expected 00000001``
Equivalence of the edited netlist             EQUIVALENT against the patched RTL
Sign-off, function checks of the level        lock, design, bench, coverage and mutants PASS; survivors
                                              10, 11, 23 and 25, as in release 1.1, none in the change
============================================  ============================================================

4. Not Done
===========

The committed change has no final layout, so no extraction, timing or hold
repair, GDS, views or sign-off of ``focus_est_narrow_eco`` exist for it.
``signoff/pending`` lists the level's layout checks. The mask comparison
runs against the rebuilt 1.1 GDS, and no digest of the released wires exists
(design review, row R2).

The global-route overflow of runs 13 and 14 was read again at the same time.
Those figures counted lines of the congestion report, four to an entry.
Counted alike, release 1.1 has 1,326 entries on the base and 2,779 on the
narrowed outline, against 1,289 and 2,974 in release 1.0, and a rebuild of
both releases to global route gave all four counts again. The narrowed
outline carries about 10% more overflow in tracks (8,264 against 7,544),
mostly on Metal3 and Metal5 in the channel between ``u_pred.u_height0`` and
``u_plane_2.u_acc.u_sums`` and between the line buffers of plane 1. It comes
from the SRAM read cells placed beside their pins, whose wires cross those
channels. The spare clusters add little, and the decap cells come after
global routing.
