===========================
Focus Estimator Own Checks
===========================

1. Checks
=========

The sign-off command judges both outlines, but it does not trace the scan
chains, look for unknown outputs, hold the clock tree to its insertion and
skew targets, compare the positions of the narrowed pins with the base, time
the workload on the final netlists, show that the final GDS holds no
TopMetal2 or hold the spare cells to their insertion. Seven short checks of
the project's own cover these. Each prints one PASS or FAIL line per item with
its figure and exits non-zero on a FAIL. A missing file, a crash, a line that
the check cannot read and a run that reaches its time limit are each a FAIL.
``make signoff`` runs every check after the layout, ``make checks`` runs them
alone, and the results are written to ``build/checks/``. The following table
lists the checks.

==============  ====================  ===================================================  ==============================
Check           Make target           Measures                                             Limit
==============  ====================  ===================================================  ==============================
Scan shift      ``check-scan``        A pattern through each of the 8 chains of each       Out after exactly the chain's
                                      final netlist                                        length, no bit wrong
Reset           ``check-reset``       ``tag_valid``, ``tag_last`` and ``z_valid`` from     Never X or Z
                                      reset on, on the RTL and both final netlists
Clocks          ``check-clocks``      Insertion delay and skew of ``core_clk`` and skew    Insertion 3.0 ns, skew 0.6 ns
                                      of ``motion_clk``, each layout at each corner
Pins            ``check-pins``        Narrowed west, north and south pins against the      Identical, every base pin on
                                      base, and the edge of every base pin                 its edge
Workload        ``check-workload``    Throughput and patch latency of both final           4.0 pixels a cycle, 96 cycles
                                      netlists
TopMetal2       ``check-tm2``         Shapes on the TopMetal2 layer of each final GDS,     None
                                      flattened
Spares          ``check-spares``      Spare cells of each final DEF against their          None missing or connected,
                                      insertion, and the distance of every standard cell   300 um
                                      to a cluster
==============  ====================  ===================================================  ==============================

Each check also has a target for each level, such as
``check-scan-focus_est_narrow``, ``check-reset-rtl``,
``check-clocks-focus_est-slow``, ``check-tm2-focus_est`` or
``check-spares-focus_est_narrow``.

2. Method
=========

2.1 Scan Shift
--------------

The final netlist is simulated with the kit's cell and SRAM models and no
delays (``tb/scan_shift_tb.sv``). ``scan_en`` and ``test_mode`` are held high
and the resets released, and both clocks run at 40 ns. Each chain gets a
16-bit marker of its own followed by 0011 repeated, and its output is compared
bit by bit from the shift that equals its length in
``build/LEVEL/scan_chains.csv``. The marker shows a chain that is shorter,
longer or crossed with another.

2.2 Reset
---------

The simulation is four-state and starts with every register and every input
unknown (``tb/reset_known_tb.sv``). Both resets are then asserted together for
80 ns, the shortest reset that the interface specification allows, and the
three control outputs are sampled at every clock edge and every change from
the end of that reset on. After the release come 300 idle cycles, nine
packets (writes, reads, a bad packet, a swath start and a tile read) with the
east neighbor taking bytes three cycles in five, and 300 idle cycles more. The
check also asks for at least one read response, so that the tag outputs have
moved. The design's own assertions are held off until the reset is asserted,
because they read the unknown start state as false.

2.3 Clocks
----------

Each layout is timed at each corner in an OpenROAD session of its own, from
``build/LEVEL/final.def`` with the kit's Liberty of that corner. Parasitics are
extracted from the layout with the flow platform's IHP rules, scaled by 1.12
at the slow corner and 0.88 at the fast one. The session reads
``sdc/func.sdc`` with its 5% derates and propagates the clocks. The insertion
delay is the latest rising arrival, counted from the clock port, at the clock
pins of the flip-flops and of the SRAMs (18 on ``core_clk``). The skew is the
spread of those same arrivals. The SDC sets no ``set_max_transition
-clock_path``, so no clock slew check is needed beside sign-off's own.

2.4 Pins
--------

The check reads the signal pins of both final DEFs. Supply pins are left out,
because their straps follow the width of each outline. Every pin that lies on
the west, north or south edge of the base must have the same layer, shape,
position and orientation in the narrowed outline. Every base pin must also
exist in the narrowed outline on the same edge, which puts the east pins on
the new east edge.

The order of the east pins is judged by the ``pin_order`` entry of the
sign-off command's ``[frozen]`` table, against the base's DEF after scan
stitching. The check therefore only reports the east pins and the position of
the new edge in an ``INFO`` line and does not judge their order.
``scripts/check_floorplan.tcl`` compares the kept pins and the east order on
the placed DEFs, together with checks of the placed design that do not carry
over to the final one, so this check repeats the comparison of the kept pins
on the final DEFs.

2.5 Workload
------------

The final netlist runs the testbench's workload run (``+test=workload
+seed=1`` of ``design.json``) with no delays, the cells and SRAMs taken from
the kit's models, ``scan_en`` tied low and ``test_mode`` held low (the
testbench raises it only in its configuration run).
It must end with ``BENCH PASS``, and its figures ``pixels_per_cycle`` and
``patch_latency_cycles`` must meet the bounds of the ``[[goal]]`` tables in
``signoff/LEVEL.limits.toml``.

2.6 TopMetal2
-------------

TopMetal2 is left to the top level and carries nothing in the block
(floorplan document, section 6.1). Each final GDS is read with KLayout's
Python module, and every shape on every datatype of the TopMetal2 layer is
counted through all cell levels from the top cell down, so the standard cells
and SRAMs are included. The layer number (134) is read from the kit's KLayout
layer properties at each run. The count must be zero, so that the kit's
TM2.bR spacing rule has nothing to judge inside the block. A GDS that is
missing, cannot be read or holds no drawn cell is a FAIL, because a zero
count from it would mean nothing.

2.7 Spares
----------

The spare cells are inserted after global placement in clusters named
``spare_cNN``. Each cluster holds one cell of every spare kind (13 kinds from
``sg13g2_inv_2`` to ``sg13g2_sdfrbp_1``), one cluster two more flip-flops on
``motion_clk``, and the ``sg13g2_tielo`` cells
``spare_cNN_tieK`` that hold their inputs low, and every output is left open
(floorplan document, section on spare cells). The check reads the final DEF in
an OpenROAD session with the kit's LEFs, and the names and masters of the
spares as inserted from the COMPONENTS section of ``build/LEVEL/spares.def``.
It prints the spares by kind with master and count, one line per cluster with
its centre, and one PASS or FAIL line for each item of the following table.

==============  ==========================================================================
Item            Fails when
==============  ==========================================================================
read            Either DEF is missing or cannot be read, or holds no spare
inventory       A spare of ``spares.def`` is missing or has another master, or a cell
                named ``spare_*`` was not inserted
clusters        A cluster lacks a kind at its master, or has fewer tie cells than its
                inputs need (21 inputs at a fanout of 8 need 3)
outputs         A spare output shares its net with another pin or a port (the tie
                cells' own outputs aside)
inputs          A spare input, the flip-flop's clock aside, is not on a net driven only
                by a tie cell of its own cluster
tie_nets        A tie net has another driver, a port, a pin that is not a tied input of
                its cluster, or more than 8 loads
flop_clock      The clock pin of a spare flip-flop is open, or its net does not lead back
                to the ``core_clk`` port through buffers and inverters
sites           A spare is not placed on a site of a row, in the row's orientation or its
                mirror image
distance        A standard cell lies more than 300 um (Manhattan) from the nearest
                cluster centre
==============  ==========================================================================

The clock pin of a spare flip-flop is judged by tracing its net back from
driver to driver. A cell with exactly one signal input and one signal output
is passed through, and a clock gate through its clock input, for at most 32
stages, and the trace must end on the net of
the flip-flop's own clock port, ``core_clk``, or ``motion_clk`` for the
``sdfrbp_motion`` spare. The final layout passes on the leaf nets of the clock
tree and a layout before the tree on the port's net itself, while a flip-flop
clocked from a gate, a register or a data net fails.

The distance is taken from the centre of every standard cell to the centre of
each cluster, which is the mean of the centres of its cells. Macros, fill and
decap cells, cells of any LEF class other than CORE (the antenna diode) and
the spares themselves are left out. The check reports the largest distance
with its cell and cluster, the mean, the number of cells beyond the limit and
the spares as a share of the measured cells. The clusters are sited on the
global placement for a reach of 250 um, and the limit of 300 um allows for the
40 um bins of the siting and for legalization.

3. Results
==========

The following table gives the figures of the layouts of run 13 (revision 1.1).
Clock figures are for ``core_clk`` unless stated, in ns, and include the 5%
derate. On the RTL the reset check also finds no unknown sample of 958.

==========================================  ==================  ==================
Figure                                      Base                Narrowed
==========================================  ==================  ==================
Scan chains 0 to 6, flops                   760 or 761          760 or 761
Scan chain 7, flops                         24                  24
Chains that shift exactly                   8 of 8              8 of 8
Unknown control output samples              0 of 958            0 of 958
Insertion, slow / typical / fast            2.04 / 1.29 / 0.85  2.14 / 1.40 / 0.95
Skew, slow / typical / fast                 0.30 / 0.21 / 0.15  0.35 / 0.26 / 0.20
``motion_clk`` skew, slow                   0.048               0.019
Pins kept on west, north and south edges    ..                  99, 22, 19 of 140
Base pins on the same edge                  ..                  151 of 151
Pixels per cycle                            4.000               4.000
Patch latency, cycles                       44.79               44.79
TopMetal2 shapes                            0                   0
==========================================  ==================  ==================

The spare check gave the following figures on the layouts of run 13. In each
outline one cluster holds two more spare flip-flops, on ``motion_clk``.

==========================================  ==================  ==================
Figure                                      Base                Narrowed
==========================================  ==================  ==================
Spare clusters                              32                  30
Spare cells, tie cells included             515                 483
Spares missing, connected or off a site     0                   0
Spare flip-flops behind a clock gate        28 of 34            22 of 32
Spare flip-flop clock, stages               2 to 9              3 to 7
Standard cells measured                     51,881              52,778
Largest distance to a cluster, um           264.9               275.9
Mean distance to a cluster, um              121.6               122.3
Cells beyond 300 um                         0                   0
==========================================  ==================  ==================

On the first layouts built with spare cells (run 11) the base failed
``spares/distance``. Nineteen port buffers, ``output29388`` to
``output29406``, stood in the bottom row 306 um to 341 um from ``spare_c30``.
Detailed placement adds them after the clusters are sited on the global
placement, so the siting did not see them. The siting now counts every
signal pin as a demand point.

4. Failure Demonstrations
=========================

Each check was run once on a bad input and failed. The following table gives
the input and the lines that it printed. The reset, TopMetal2 and first two
spare cases are kept as ``make demo-reset-cut``, ``make demo-tm2-added`` and
``make demo-spares-fault``, which end in an error. The spare cases were run on
the base of run 11, whose clusters held 448 cells.

==========  ==========================================================  =====================================================
Check       Bad input                                                   Result
==========  ==========================================================  =====================================================
Scan shift  Base netlist with the scan input of flop 400 of chain 3     ``FAIL chain_3``, marker out nowhere, 30 of 65 bits
            tied low                                                    wrong
Reset       Base netlist with ``core_rst_n`` driving nothing            ``FAIL`` on all three outputs, unknown in every
            (``make demo-reset-cut``)                                   sample, and no read response
Clocks      Base DEF with a delay cell (``sg13g2_dlygate4sd3_1``) in    ``FAIL`` insertion 3.014 ns and skew 0.969 ns at the
            place of the buffer at the clock pin of                     slow corner
            ``u_plane_2.u_acc.u_sums``
Pins        Narrowed DEF with ``scan_in[0]`` moved east by one Metal2   ``FAIL north_pins``, 1 of 22 moved
            track (0.48 um)
Pins        Narrowed DEF without the ``tag_ready`` pin                  ``FAIL same_edges``, 1 of 151 missing or on another
                                                                        edge
Pins        Narrowed DEF missing                                        ``FAIL read``
Workload    Netlist of an earlier RTL, before unwritten tiles started   ``FAIL bench`` with 26 failure lines, ``FAIL``
            from ``Z_BASE``                                             ``pixels_per_cycle`` 0.000
TopMetal2   Base GDS with one 10 um box on 134/0 at the die centre      ``FAIL topmetal2``, 1 shape on 134/0
            (``make demo-tm2-added``)
TopMetal2   Base GDS with a box on 134/0 in ``sg13g2_inv_1`` and a      ``FAIL topmetal2``, 5607 shapes on 134/0 and 1 on
            text on 134/25 in the top cell                              134/25
TopMetal2   Base GDS cut off after its first 1,000,000 bytes            ``FAIL read``, unexpected end of file
Spares      Base DEF without ``spare_c05_nand2`` and its net pins       ``FAIL inventory``, 1 of 448 missing, and
            (``make demo-spares-fault``)                                ``FAIL clusters``, ``spare_c05`` lacks nand2
Spares      Base DEF with the Y output of ``spare_c09_nor2`` on net     ``FAIL outputs``, 383 of 384 open
            ``_00001_``, a flop output with two loads
            (``make demo-spares-fault``)
Spares      Base DEF with the SCE input of ``spare_c01_sdfrbp`` on      ``FAIL inputs``, 607 of 608 tied
            ``_00001_``
Spares      Base DEF with the A input of ``spare_c04_xor2`` on the net  ``FAIL inputs`` and ``FAIL tie_nets``, tie net
            of ``spare_c02_tie3``                                       reaches ``spare_c04_xor2/A``
Spares      Base DEF with the clock pin of ``spare_c03_sdfrbp`` open    ``FAIL flop_clock``, 31 of 32 reach ``core_clk``
Spares      Base DEF with the clock pin of ``spare_c03_sdfrbp`` on      ``FAIL flop_clock``, net driven by a
            ``_00001_``                                                 ``sg13g2_sdfrbpq_1``
Spares      Base DEF cut off after its first 1,000,000 bytes            ``FAIL read``
Spares      Base DEF after global placement, before the spares          ``FAIL read``, no spare cells
Spares      Spare DEF of the base before legalization                   ``FAIL sites``, 0 of 448 on a row site
Splice      Routed design of revision 1.2 from the first release try    Error: the routed design adds 4 cells that the
            of run 17, with two antenna diodes in place of fillers      change may not, ``ANTENNA_2 ANTENNA_3
                                                                        FILLER_ANT_1 FILLER_ANT_2``
==========  ==========================================================  =====================================================

On the base of run 11 every bad copy also failed ``spares/distance``, as that
base did.

The splice of the metal-only change (``flow/eco_wires.py splice``) takes
the routed wires of the changed nets back into the edited design and keeps
the edited design's cells. It ends in an error when the routed design holds
a cell that the edited design lacks, since that cell would be lost with
wires to its pins left open. The revision 1.2 checks (``make eco-checks``:
scan shift, reset, clocks at each corner, workload, pins and the mask
comparison) passed in run 17, with chains 0 and 1 at 762 flops and the same
clock, workload and pin figures as the narrowed outline to within 0.01 ns.

A copy of the narrowed DEF with ``tag_data[0]`` and ``tag_data[1]`` swapped
passes the pin check, which reports the east pins in its ``INFO`` line and
leaves their order to sign-off.
