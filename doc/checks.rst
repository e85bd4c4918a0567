===========================
Focus Estimator Own Checks
===========================

1. Checks
=========

The sign-off command judges both outlines, but it does not trace the scan
chains, look for unknown outputs, hold the clock tree to its insertion and
skew targets, compare the narrowed pins with the base or time the workload on
the final netlists. Five short checks of the project's own cover these. Each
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
Pins            ``check-pins``        Narrowed pins against the base                       Identical, east in base order
Workload        ``check-workload``    Throughput and patch latency of both final           4.0 pixels a cycle, 96 cycles
                                      netlists
==============  ====================  ===================================================  ==============================

Each check also has a target for each level, such as
``check-scan-focus_est_narrow``, ``check-reset-rtl`` or
``check-clocks-focus_est-slow``.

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
position and orientation in the narrowed outline. The east pins must lie on the
narrowed outline's east edge, in the base order from south to north.
``scripts/check_floorplan.tcl`` makes the same comparison on the placed DEFs,
together with checks of the placed design that do not carry over to the final
one, so this check repeats the comparison on the final DEFs.

2.5 Workload
------------

The final netlist runs the testbench's workload run (``+test=workload
+seed=1`` of ``design.json``) with no delays, the cells and SRAMs taken from
the kit's models and ``scan_en`` and ``test_mode`` tied low by the testbench.
It must end with ``BENCH PASS``, and its figures ``pixels_per_cycle`` and
``patch_latency_cycles`` must meet the bounds of the ``[[goal]]`` tables in
``signoff/LEVEL.limits.toml``.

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
East pins in base order                     ..                  11 of 11
Pixels per cycle                            4.000               4.000
Patch latency, cycles                       44.79               44.79
==========================================  ==================  ==================

4. Failure Demonstrations
=========================

Each check was run once on a bad input and failed. The following table gives
the input and the lines that it printed. The reset case is kept as
``make demo-reset-cut``, which ends in an error.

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
Pins        Narrowed DEF with ``pixel_data[5]`` moved by one track      ``FAIL west_pins`` and ``FAIL east_order``
            and ``tag_data[0]`` swapped with ``tag_data[1]``
Pins        Narrowed DEF missing                                        ``FAIL read``
Workload    Netlist of an earlier RTL, before unwritten tiles started   ``FAIL bench`` with 26 failure lines, ``FAIL``
            from ``Z_BASE``                                             ``pixels_per_cycle`` 0.000
==========  ==========================================================  =====================================================
