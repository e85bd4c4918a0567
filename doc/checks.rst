===========================
Focus Estimator Own Checks
===========================

1. Checks
=========

The sign-off command judges both outlines, but it does not trace the scan
chains, look for unknown outputs, hold the clock tree to its insertion and
skew targets, compare the positions of the narrowed pins with the base, time
the workload on the final netlists or show that the final GDS holds no
TopMetal2. Six short checks of the project's own cover these. Each
prints one PASS or FAIL line per item with its figure and exits non-zero on a
FAIL. A missing file, a crash, a line that the check cannot read and a run
that reaches its time limit are each a FAIL. ``make signoff`` runs every check
after the layout, ``make checks`` runs them alone, and the results are written
to ``build/checks/``. The following table lists the checks.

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
==============  ====================  ===================================================  ==============================

Each check also has a target for each level, such as
``check-scan-focus_est_narrow``, ``check-reset-rtl``,
``check-clocks-focus_est-slow`` or ``check-tm2-focus_est``.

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

3. Results
==========

The following table gives the figures of the layouts built at this revision.
Clock figures are for ``core_clk`` unless stated, in ns, and include the 5%
derate. On the RTL the reset check also finds no unknown sample of 958.

==========================================  ==================  ==================
Figure                                      Base                Narrowed
==========================================  ==================  ==================
Scan chains 0 to 6, flops                   760 or 761          760 or 761
Scan chain 7, flops                         24                  24
Chains that shift exactly                   8 of 8              8 of 8
Unknown control output samples              0 of 958            0 of 958
Insertion, slow / typical / fast            2.47 / 1.58 / 1.04  2.19 / 1.41 / 0.94
Skew, slow / typical / fast                 0.46 / 0.28 / 0.19  0.27 / 0.20 / 0.16
``motion_clk`` skew, slow                   0.005               0.004
Pins kept on west, north and south edges    ..                  99, 22, 19 of 140
Base pins on the same edge                  ..                  151 of 151
Pixels per cycle                            4.000               4.000
Patch latency, cycles                       44.79               44.79
TopMetal2 shapes                            0                   0
==========================================  ==================  ==================

4. Failure Demonstrations
=========================

Each check was run once on a bad input and failed. The following table gives
the input and the lines that it printed. The reset and TopMetal2 cases are
kept as ``make demo-reset-cut`` and ``make demo-tm2-added``, which end in an
error.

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
==========  ==========================================================  =====================================================

A copy of the narrowed DEF with ``tag_data[0]`` and ``tag_data[1]`` swapped
passes the pin check, which reports the east pins in its ``INFO`` line and
leaves their order to sign-off.
