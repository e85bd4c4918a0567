=====================================================
Run 17: Metal-Only Change of CONTROL, Retimed Selects
=====================================================

1. Change
=========

Run 16 routed the ``CONTROL`` change clean but missed setup by 0.594 ns on
four read-decode endpoints of ``u_packet``, because its taps loaded the
decode from the address register to the response register 200 um from the
nearest spare cluster. Run 17 takes the change off that decode. The patch
now retimes the selects of ``CONTROL`` and ``ID`` into two select
registers, each loaded under ``packet_valid`` with the compare of the
packet's address, and the write strobe and read terms start at them. The
read terms enter the response register through its hold and load inputs,
qualified by the read load, and bit 8's ``ID`` term leaves the decode
(floorplan document, sections 12.1 and 12.4). The stage
(``make build/focus_est_narrow_eco/final.gds``, 4 threads) starts from the
release database only if both digests match:

.. code-block:: text

   metal_eco: control_select is spare_c30_sdfrbp on leaf clknet_leaf_61_core_clk, 6 loads, 66.5 um from group select
   metal_eco: id_select is spare_c26_sdfrbp on leaf clknet_leaf_21_core_clk, 7 loads, 239.0 um from group select
   metal_eco: hold_z is spare_c02_sdfrbp on leaf clknet_leaf_31_core_clk, 8 loads, 440.3 um from group write
   tie _38869_/B1               onto spare_c15_tie3_low     18.4 um away
   metal_eco: spares used 33
   eco_wires: _02530_ keeps its wire less 3 statements to the pin it lost
   eco_wires: 53501 nets held as special wires, 75 changed nets left to route, 19 taps on 16 nets, 2 nets with new pins routed anew
   metal_eco_route: call 2 leaves 0 violations
   eco_wires: wires of 75 changed nets and 19 branches spliced in

The edited netlist is proved equal to the patched RTL (``make eco-equiv``
on the edited netlist, EQUIVALENT, exit 0). The stage from the edit to the
GDS takes 1 min 37 s. The router's antenna cure, with bridges alone,
bridged 4 of the 6 branches on which it saw a violation and added no cell.

.. image:: ../doc/eco_narrow.png
   :width: 380
   :alt: Revision 1.2: used spares in red, new and changed wires in blue

The picture (``doc/eco_narrow.png``, made by ``scripts/eco_map.py`` from
the start and final DEF of this run) marks the 33 used spares in red and,
in blue, every routing statement of the final layout that the release
lacks. A released statement split at a tap shows whole.

2. Routing
==========

The following table continues the attempts of runs 15 and 16, each on the
edited release 1.1 database, in the order run. Violations are the router's,
then sign-off's.

=============================================================  ==========================================
Attempt                                                        Result
=============================================================  ==========================================
Retimed selects, gates by group, the ID decode's pin retied    1 short of the decode net, routed anew,
                                                               on a held Metal5 wire at the west SRAM
                                                               edge, moving along it in 4 fault rounds
Same, the decode net keeps its wire less the lost branch       1 minimum-area fault of the trimmed via,
                                                               then 0 with the via dropped too
Same, with the router's full antenna cure                      0 router violations; sign-off: 2 Metal1
                                                               minimum-area faults at vias off a pin
Same, vias off every pin dropped at the splice                 0 router violations; sign-off (release
                                                               run, first try): 1 Metal2 and 1 Metal3
                                                               minimum-area fault at the same places
Same, antenna cure with bridges alone, no cell added           0, and sign-off's routing, DRC, LVS and
                                                               antenna checks pass
=============================================================  ==========================================

The vias off a pin led to two antenna diodes (``ANTENNA_2`` and
``ANTENNA_3``) that the router's antenna cure had placed, in place of two
fillers, on the branches of ``net26095`` and ``net26096``. The splice keeps
the edited design's cells, so the diodes were dropped and their wires left
as stubs; trimming the stubs then left a stacked via with too little metal
on the layer between. The branches start at a temporary pin that stands for
the held wire to the driver, so the router sees antenna violations there
that the whole net does not have. The route now cures antennas with bridges
alone, and the splice ends in an error when the routed design holds a cell
that the edited design lacks; on the failed run's routed design it names
``ANTENNA_2``, ``ANTENNA_3`` and two fillers.

The first layout of the change placed the write group's gates 300 to 1,000
um apart (``control_write_n`` in c15 and ``hold_next`` in c27), because each
cluster holds one spare of each kind. The compare was rewritten in kinds
that four west clusters hold, and the write gates were placed beside the
``HOLD_Z`` flip-flop. ``spare_c06_mux2`` has no access point (DRT-0073), so
bit 9's term is an exclusive-OR, which is exact because the hold side's
term is 1 whenever the read load is.

3. Timing
=========

The following table gives each net that the change touches on a path with
less than 2 ns of slack, with its worst slack through any pin and its
capacitance at the slow corner, before (release 1.1 narrowed layout) and
after (the layout of the release run, section 5), each with the slow-corner
parasitics and the effective constraints that sign-off wrote in that run.
The figures come from ``scripts/net_table.tcl``, a timer session on each
(``read_def``, ``read_sdc``, ``read_spef``, the worst ``slack_max`` over
the net's pins and ``report_net``'s largest total capacitance) on the nets
of ``eco/net_table_nets.txt``. ``make eco-net-table`` runs it on both
levels of a build, with that build's
``signoff/LEVEL/parasitics/slow_1p08V_125C.spef`` and
``signoff/LEVEL/timing/func/slow_1p08V_125C/effective.sdc``, and writes
``build/eco/net_table.txt``. On the release run's build it gives all 36
figures of the table exactly as printed, and the pins added or lost in
the Change column (``net31342`` 7 to 9 pins, ``_02530_`` 6 to 5).

==========================  =========  =======  =========  =======  ===================================
Net                         Before ns  fF       After ns   fF       Change
==========================  =========  =======  =========  =======  ===================================
``net31342`` (read load)    1.176      76.7     0.201      91.4     2 pins in c05
``_02628_`` (bit 0 hold)    1.276      5.2      0.339      51.5     driver moved to c06's and2
``_02936_`` (bit 9 hold)    1.178      7.4      0.201      31.7     driver moved to c06's xor2
``_02530_`` (ID decode)     1.931      361.8    1.936      358.7    bit 8's pin tied low
``_01257_`` (update start)  2.058      15.9     0.724      29.6     driver moved to c05's mux2
``u_front.packet_valid``    2.168      44.0     1.042      248.8    2 pins, branch 490 um
``u_packet.config_write``   2.082      88.6     1.052      212.0    1 pin, branch 490 um
``net26095`` (address a2)   2.076      61.3     1.563      140.8    1 pin
``u_front.beat_data[64]``   2.332      141.4    1.941      205.3    3 pins
==========================  =========  =======  =========  =======  ===================================

The read decode keeps its release slack: ``_02290_`` (1.007 to 1.005 ns),
``_02524_`` (1.062 to 1.059 ns) and bit 8's decode endpoint ``_02925_``
(0.984 to 0.979 ns). The worst path of the level, as sign-off reports it:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 138 s
   setup/func/slow_1p08V_125C: 0.20142 ns, u_packet.decoded_address[0]$_DFFE_PP_/Q to u_packet.response_data[9]$_DFFE_PP_/D

    Delay    Time   Description
    1.143   4.751 ^ _38624_/Y (sg13g2_a21oi_1)        tile-address decode, as released
    0.387   5.998 v rebuffer31344/Y (sg13g2_inv_1)    read load
    0.422   7.528 v _39274_/Y (sg13g2_a22oi_1)        bit 9 hold term, 38 fF to c06
    0.555   8.083 ^ spare_c06_xor2/X (sg13g2_xor2_1)  ID read term
    0.211   8.294 v _39275_/Y (sg13g2_o21ai_1)
                                            0.201   slack (MET)

The next endpoints are ``u_packet.response_data[0]`` (+0.339 ns) and the
release's own worst, ``u_fit.metric[2][19]`` (+0.367 ns). Hold is +0.134 ns
at the fast corner, and no slew, load or fanout limit is missed.

4. Tests and Proof
==================

The patched testbench gains three cases in the chained run ``test=hold``,
written from the patched interface specification: ``tile_read_order``,
``control_wait`` and ``control_adjacent`` (design review, rows E4 to E7).
``make eco-bench`` passes 12 of 12 runs. ``make eco-variants`` applies
three variants without a qualifier to a copy of the patched tree and runs
the case beside each, which must fail:

==================  =====================================  ================================================================
Variant             Qualifier taken off                    Case and its first failure
==================  =====================================  ================================================================
``tile.patch``      read terms act on the tile load too    ``tile_read_order``: tile 180 low reads 00018fc0, expected 00018dc0
``slot.patch``      terms follow live values in the slot   ``control_wait``: register 16 reads 00000001, expected 00000000
``late.patch``      read sees the write one edge late      ``control_adjacent``: register 16 reads 00000000, expected 00000001
==================  =====================================  ================================================================

The interface specification now says that a read returns the last value
written before its packet, and section 9 has a row for a write against a
waiting read response. The full sign-off of the level with ``--record``
(6 jobs, 31 minutes, on the layout with the router's full antenna cure)
passed lock, design, bench, coverage, mutants, gate-level bench, equiv,
rtl and every timing, power and IR check. The surviving mutants are those
of release 1.1. The select registers have the spare's reset, and the
equivalence proof runs with registers free to pair. The same proof with
strict one-to-one pairing ends INCONCLUSIVE on registers of the release
design that no name pairs (``_2672_[6]``, clear or preset differs), and so
does it on the base outline's release 1.1 netlist against the frozen RTL, so
it was not used.

5. Release Run
==============

``make -j 4 signoff SIGNOFF_FLAGS=--release`` ran once from a clean clone
of commit ``87009c1`` into an empty build folder, in 33 min 10 s, with the
thread counts that the makefiles pin. It gave ``SIGNOFF PASS`` on all three
levels: ``focus_est`` (29 checks passed), ``focus_est_narrow`` (30) and
``focus_est_narrow_eco`` (30), each with lock, rebuilt, levels and faults not
applicable, and the base with frozen not applicable. Every own check of
``make signoff`` passed, the ECO level's included: scan shift through all
eight chains (762 flops on chains 0 and 1), the reset check, the clock check
at each corner, the workload on the final netlist (4.000 pixels a cycle,
44.79 cycles of latency), the pin check and the mask comparison. An earlier
try of the same command, on the commit before the router's antenna cure was
limited, failed only the ECO level's routing check (section 2).

Sign-off's figures of the ECO level in that run:

=========================================  ==============================
Figure                                     focus_est_narrow_eco
=========================================  ==============================
Setup slack, worst (func, slow)            +0.201 ns
Hold slack, worst (fast)                   +0.134 ns
Cells added, removed, resized, moved       0, 0, 0, 0
Nets rerouted against release 1.1          76
Wire length, vias                          3,428,340 um, 399,372
Router and DRC violations                  0, 0
Power at the workload, leakage             101.19 mW, 20.7 uW
Static IR drop                             3.08 mV (0.26%)
Core clock skew, port register skew        0.305 ns, 0.097 ns
Synthesized cells of the patched RTL       41,587
=========================================  ==============================

``runs/17_setup_worst.txt`` holds the four worst setup paths of that run's
report and the worst in full. The figures of both 1.1 levels in the same run
equal those of run 14 (setup +0.430 and +0.367 ns, hold +0.110 and +0.135
ns), and ``runs/signoff.csv`` holds the level's rows from the full sign-off
with ``--record`` of section 4, whose timing, power and IR figures the
release run repeats.

6. Not Done
===========

CI does not lay out the ECO level, because the stage needs the full
narrowed layout. The strict one-to-one equivalence pairing stays
inconclusive (section 4).
