===========================
Focus Estimator Own Checks
===========================

1. Checks
=========

The sign-off command judges every level, but it does not trace the scan
chains, look for unknown outputs, hold the clock tree to its insertion and
skew targets, compare the pins of the narrowed outline and of the speed grade
with the base, time the workload on the final netlists, show that the final
GDS holds no TopMetal2, hold the spare cells to their insertion or show that
the released layouts are unchanged. Eight short checks of the project's own
cover these. They run on the base ``focus_est``, the narrowed outline
``focus_est_narrow`` and the 150 MHz speed grade ``focus_est_fast``, which is
laid out in the base's die with the base's SRAM column and pins and runs
``core_clk`` at 6.666 ns in function mode in place of 7.299 ns. Each check
prints one PASS or FAIL line per item with its figure and exits non-zero on a
FAIL. A missing file, a crash, a line that the check cannot read and a run
that reaches its time limit are each a FAIL. ``make signoff`` runs every check
after the layout. ``make checks`` runs all but the release digests alone, and
``make check-release-digests`` runs those. The results are written to
``build/checks/``. The following table lists the checks.

================  =========================  ===================================================  ==============================
Check             Make target                Measures                                             Limit
================  =========================  ===================================================  ==============================
Scan shift        ``check-scan``             A pattern through each of the 8 chains of each       Out after exactly the chain's
                                             final netlist                                        length, no bit wrong
Reset             ``check-reset``            ``tag_valid``, ``tag_last`` and ``z_valid`` from     Never X or Z
                                             reset on, on the RTL and every final netlist
Clocks            ``check-clocks``           Insertion delay and skew of ``core_clk`` and skew    Insertion 3.0 ns, skew 0.6 ns,
                                             of ``motion_clk``, each layout at each corner,       grade's east-port registers
                                             the insertion delay of the east-port registers,      2.4 ns at the slow corner,
                                             and the slew at every pin of both trees in both      slew 210, 150 and 113 ps at
                                             modes                                                slow, typical and fast
Ports             ``check-ports-LEVEL``      Setup and hold of every port counted from the        0 ns or more
                                             base's mean clock arrival, sign-off's parasitics,
                                             every corner and mode
Pins              ``check-pins-narrow``      Narrowed west, north and south pins against the      Identical, every base pin on
                                             base, and the edge of every base pin                 its edge
Pins              ``check-pins-fast``        Die, signal pins and supply pins of the speed        Identical
                                             grade against the base
Workload          ``check-workload``         Throughput and patch latency of each final           4.0 pixels a cycle, 96 cycles,
                                             netlist, and the core period of its run              the level's period
TopMetal2         ``check-tm2``              Shapes on the TopMetal2 layer of each final GDS,     None
                                             flattened
Spares            ``check-spares``           Spare cells of each final DEF against their          None missing or connected,
                                             insertion, and the distance of every standard cell   300 um
                                             to a cluster
Release digests   ``check-release-digests``  Placement and wiring of the base, narrowed, grade    Equal to the committed
                                             and low-power final DEFs, layers of the five         references
                                             released GDS files
================  =========================  ===================================================  ==============================

``make check-pins`` runs both pin comparisons. Each of the other checks, the
release digests aside, also has a target for each level, such as
``check-scan-focus_est_narrow``, ``check-reset-rtl``,
``check-clocks-focus_est_fast-slow``, ``check-tm2-focus_est`` or
``check-spares-focus_est_fast``. The floorplan and scan check of the placed
layouts (``make check-floorplan``) is described in the floorplan document,
section 11, and its case of the speed grade in section 2.9.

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
``sdc/func.sdc`` with its 5% derates and the level's core period (6.666 ns for
the speed grade) and propagates the clocks. The insertion delay is the latest
rising arrival, counted from the clock port, at the clock pins of the
flip-flops and of the SRAMs. The skew is the spread of those same arrivals. At
every level ``core_clk`` must reach 18 SRAM clock pins, its insertion delay
must be at most 3.0 ns, and the skew of each clock at most 0.6 ns.

The session then follows each clock from its port through buffers,
inverters and clock gates to the register and SRAM clock pins, counts every
other load apart, and fails when a clock pin is not reached. It reads the
slew, the worse of rise and fall, at every pin on the way, in the function
mode and again with ``sdc/shift.sdc``. The bounds are sign-off's 150 ps at
typical and 210 and 113 ps at slow and fast, derived in the floorplan
document, section 7 (``scripts/clock_slew_bound.py``). The SDC sets no
``set_max_transition -clock_path``, and sign-off holds only the clock pins
at typical. The low-power revision is held at every pin of its trees
(``TREE_SLEW_focus_est_lp`` in ``scripts/checks.mk``). The released levels
keep the trees with which they were signed off and are held at their clock
pins, and their inner pins are printed. Every level other than the base
also prints its mean arrival of each clock, and its west-port and east-port
register arrivals, beside the base's from the base's report of the same
corner.

The session also prints INFO lines on two groups of clock pins.

* For each SRAM clock pin (``A_CLK`` or ``B_CLK``) the capture registers of
  its read data are found by tracing the fan-out of the port's data outputs
  to the first flip-flops. The trace passes through logic as well as buffers,
  because most read ports pass a hold or bypass multiplexer before their
  register. The line gives the arrival at the SRAM clock pin, the range of
  arrivals at its capture registers and the offset between them (SRAM clock
  pin less capture register). A last line gives the range of offsets over all
  read ports. ``sram_leaf_offset`` fails only when no read port with capture
  registers is found.
* The east-port registers are those that launch ``tag_data``, ``tag_valid``
  and ``tag_last`` and those that capture ``tag_ready``. The lines give the
  number of each kind and the range of their insertion delays, and a kind
  with no registers found is a FAIL.

``tag_port_insertion`` is the latest insertion delay of the east-port
registers, with the constraints' 5% late derate. The session then removes the
derates and times the same pins again, and the ratio of the two latest
arrivals must be 1.05 to within 0.001. This proves that the derate is applied
in the figure. For the speed grade at the slow corner the figure must be at
most 2.4 ns (``PORT_INSERTION_LIMIT_focus_est_fast`` in
``scripts/checks.mk``). An insertion near the 3.0 ns limit would leave the
grade's tag outputs no time within their port budget for the clock-to-output
delay of their registers. At the other levels and corners the same figures
are printed in an INFO line and not judged.

2.4 Pins
--------

``make check-pins`` compares two levels with the base's final DEF, both by
``scripts/pin_match.tcl``. Both DEFs must use the same database units.

``check-pins-narrow`` reads the signal pins of the narrowed outline. Supply
pins are left out, because their straps follow the width of each outline.
Every pin that lies on the west, north or south edge of the base must have
the same layer, shape, position and orientation in the narrowed outline.
Every base pin must also exist in the narrowed outline on the same edge,
which puts the east pins on the new east edge.

The order of the east pins is judged by the ``pin_order`` entry of the
sign-off command's ``[frozen]`` table, against the base's DEF after scan
stitching. The check therefore only reports the east pins and the position of
the new edge in an ``INFO`` line and does not judge their order.
``scripts/check_floorplan.tcl`` compares the kept pins and the east order on
the placed DEFs, together with checks of the placed design that do not carry
over to the final one, so this check repeats the comparison of the kept pins
on the final DEFs.

``check-pins-fast`` runs the script in its ``same`` mode, because the speed
grade keeps the base's die and every pin. The following table lists its
items.

============  ==========================================================================
Item          Fails when
============  ==========================================================================
die           The die area differs from the base's
signal_pins   A signal pin is missing or added, or differs from the base's in layer,
              shape, position or orientation
supply_pins   A supply pin is missing or added, or any of its shapes differs from the
              base's
============  ==========================================================================

2.5 Workload
------------

The final netlist runs the testbench's workload run (``+test=workload
+seed=1``) with no delays, the cells and SRAMs taken from the kit's models,
``scan_en`` tied low and ``test_mode`` held low (the testbench raises it only
in its configuration run). The run and the core period are read from the
level's design file. The released levels use ``design.json``, and the speed
grade uses ``build/fast/design.json``, which runs ``core_clk`` at 6.666 ns.
The period is passed to the testbench as ``+period_ns``, as sign-off does.
The run must end with ``BENCH PASS``, and its figures ``pixels_per_cycle`` and
``patch_latency_cycles`` must meet the bounds of the ``[[goal]]`` tables in
``signoff/LEVEL.limits.toml``.

The ``period`` item checks that the run was made at the level's period. The
testbench prints its core period to three decimals in its first note line
(``core_clk 6.666 ns`` for the grade). The log must hold exactly one such
line, and its period must equal the design file's.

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

2.8 Release Digests
-------------------

The released layouts must stay exactly as released in release 1.3 (run 20),
although the speed grade and the low-power revision changed scripts that
they share.
``make check-release-digests`` holds their final DEFs and GDS files to
committed references, in ``release/`` and, for the narrowed outline, in
``eco/``, where they are also the references from which the metal-only change
starts. It is one of the sign-off checks. The following table lists its
items.

===============================  ========================================  ===============================================
Item                             Input                                     Reference
===============================  ========================================  ===============================================
``focus_est.placement``          ``build/focus_est/final.def``             ``release/focus_est_placement.sha256``
``focus_est.wiring``             ``build/focus_est/final.def``             ``release/focus_est_wiring.sha256``
``focus_est_narrow.placement``   ``build/focus_est_narrow/final.def``      ``eco/narrow_placement.sha256``
``focus_est_narrow.wiring``      ``build/focus_est_narrow/final.def``      ``eco/narrow_wiring.sha256``
``focus_est.layers``             ``build/focus_est/final.gds``             ``release/focus_est_gds_layers.txt``
``focus_est_narrow.layers``      ``build/focus_est_narrow/final.gds``      ``eco/narrow_gds_layers.txt``
``focus_est_narrow_eco.layers``  ``build/focus_est_narrow_eco/final.gds``  ``release/focus_est_narrow_eco_gds_layers.txt``
``focus_est_fast.placement``     ``build/focus_est_fast/final.def``        ``release/focus_est_fast_placement.sha256``
``focus_est_fast.wiring``        ``build/focus_est_fast/final.def``        ``release/focus_est_fast_wiring.sha256``
``focus_est_fast.layers``        ``build/focus_est_fast/final.gds``        ``release/focus_est_fast_gds_layers.txt``
===============================  ========================================  ===============================================

The placement digest is the SHA-256 of one sorted line for each component of
the DEF, with its name, master, position and orientation. The wiring digest is
taken in the same way over one line for each wire, via and patch of every net
in the SPECIALNETS and NETS sections, in absolute coordinates. Neither digest
depends on the order in which the DEF writes its statements, and a component
that is unplaced or a statement that cannot be read is a FAIL. The layer table
gives, for each layer of the GDS flattened from the top cell, the number of
shapes and texts, the area and a digest of the merged polygons and texts, and
names the top cell and the database unit. Every row must equal the committed
table's. The table's comment lines, among them the SHA-256 of the GDS file, are
not compared, because the file holds the time of its writing.

The items run side by side, and a miss does not stop the others.
``build/checks/release_digests/summary.txt`` gets one PASS or FAIL line for
each item and a count, and the check fails at the end if any item missed.

2.9 Floorplan of the Speed Grade
--------------------------------

The floorplan and scan check holds each placed layout to sections 2 to 8 of
the floorplan document. For the speed grade two of its items differ from the
base's. ``outline`` requires the grade's die and core to equal the base's.
``utilization`` is the cell area of the grade's scan netlist before repair
(``build/focus_est_fast/scan.v``) over the free area of its core, the core
less the SRAMs, and must be at most 56%, the limit of the narrowed outline.
The base's scan netlist over the same free area is printed beside it. As for
the narrowed outline, the grade's west, north and south pins must equal the
base's, and its east pins must keep the base's order.

2.10 Low-Power Revision
-----------------------

The low-power revision ``focus_est_lp`` runs every check above as a level of
its own, at the base's 7.299 ns, with every pin of its clock trees held to
the slew bounds. Its port-register arrivals are printed beside the base's
and not judged, since the port check below reads the quantity that they
stood for. ``check-pins-lp`` holds its die and every pin to the base's as
for the speed grade, and its abstract is held to the base's
(``build/views/work/focus_est_lp_lef_check.txt``). The floorplan check's
``scan_enable`` item also counts the test enables of the inferred clock
gates, which must all be on ``scan_en``.

``make check-ports-focus_est_lp`` times the final layout with sign-off's
parasitics, one corner a session, in both modes (``scripts/port_check.tcl``,
``flow/port_check.mk``). The revision drops into the base's place, and its
neighbours stay balanced to the base's mean clock arrival, so every port
delay of the mode's constraints is moved by the revision's mean less the
base's, both from the integration notes' clock arrival table of that corner
(inputs less, outputs more). The check confirms that every port got exactly
one shifted delay on each side, times each port, and fails on a negative
slack or a port without a path, except ``scan_en`` and ``test_mode``, which
the mode holds constant. ``check-ports-focus_est`` runs the base, where the
move is 0, and gives sign-off's own port slacks again. Both wait for their
level's sign-off run, whose parasitics they read.

``make check-capture-lp`` shifts a pattern into the chains of the final
netlist, pulses one capture edge with ``scan_en`` low and ``test_mode`` high,
and shifts out. It chooses at least four gated banks, at least one in every
unit that has a candidate, each behind an inferred gate or copy whose enable
traces to one flip-flop, and requires that each bank hold its value with its
enable low and load its data with it high. ``make check-gate-setup-lp``
(``scripts/gate_setup.tcl``) reports the setup slack of every inferred
gate's enable on the extracted final layout and fails on a negative slack.

2.11 Next Stepping
------------------

The next stepping's level ``focus_est_narrow_lp`` runs every check above as
a level of its own, with every pin of its clock trees held to the slew
bounds. Its clock check prints its means beside revision 1.2's, whose
report it reads, and ``check-pins-nlp`` and the abstract check
(``build/views/work/focus_est_narrow_lp_lef_check.txt``) hold its die and
every pin to the released narrowed layout. ``make
check-ports-focus_est_narrow_lp`` is the port check above with revision
1.2's mean in place of the base's, read from that level's views. ``make
check-gate-setup-nlp`` and ``make check-capture-nlp`` are the low-power
revision's checks on this level's final layout and netlist.

``make check-spares-focus_est_narrow_lp`` adds the rules of the next
stepping's spare plan to those of section 2.7: every cell that drives a data
pin of the packet decode, packet read or predictor update registers, traced
back through buffers, inverters and delay cells, within 30 um of a
cluster's centre (``spares/targets/GROUP``); three clusters or more in each
channel between SRAM rows (``spares/channels``); two of each logic kind and
of the inverting buffer in every cluster (``spares/pairs``); and four spare
flip-flops or more on free-running ``core_clk`` leaves in each strip
(``spares/free_clock``).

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

The results of the speed grade ``focus_est_fast`` are given in the run record
of its release (run 20).

4. Failure Demonstrations
=========================

Each check was run once on a bad input and failed. The following table gives
the input and the lines that it printed. The reset, TopMetal2, release digest
and first two spare cases are kept as ``make demo-reset-cut``,
``make demo-tm2-added``, ``make demo-moved-buffer`` and
``make demo-spares-fault``, which end in an error. The other cases, among them
those of the speed grade's new verdicts and of the net table, were run once by
hand and are not kept as make targets. The spare cases were run on the base of
run 11, whose clusters held 448 cells.

===============  ==========================================================  =====================================================
Check            Bad input                                                   Result
===============  ==========================================================  =====================================================
Scan shift       Base netlist with the scan input of flop 400 of chain 3     ``FAIL chain_3``, marker out nowhere, 30 of 65 bits
                 tied low                                                    wrong
Reset            Base netlist with ``core_rst_n`` driving nothing            ``FAIL`` on all three outputs, unknown in every
                 (``make demo-reset-cut``)                                   sample, and no read response
Clocks           Base DEF with a delay cell (``sg13g2_dlygate4sd3_1``) in    ``FAIL`` insertion 3.014 ns and skew 0.969 ns at the
                 place of the buffer at the clock pin of                     slow corner
                 ``u_plane_2.u_acc.u_sums``
Clocks           Grade DEF at the slow corner with                           ``FAIL tag_port_insertion``
                 ``PORT_INSERTION_LIMIT=1.0``
Clocks           Grade DEF at the slow corner with constraints that lack     ``FAIL tag_port_insertion``, on the derate
                 the late derate
Pins             Narrowed DEF with ``scan_in[0]`` moved east by one Metal2   ``FAIL north_pins``, 1 of 22 moved
                 track (0.48 um)
Pins             Narrowed DEF without the ``tag_ready`` pin                  ``FAIL same_edges``, 1 of 151 missing or on another
                                                                             edge
Pins             Narrowed DEF missing                                        ``FAIL read``
Pins             Grade DEF with ``tag_ready`` moved by 420 DEF units         ``FAIL signal_pins``
                 (0.42 um)
Pins             Grade DEF with one VSS shape shortened                      ``FAIL supply_pins``
Workload         Netlist of an earlier RTL, before unwritten tiles started   ``FAIL bench`` with 26 failure lines, ``FAIL``
                 from ``Z_BASE``                                             ``pixels_per_cycle`` 0.000
Workload         Grade netlist with its workload run made at 7.299 ns        ``FAIL period``, 7.299 ns in the log and 6.666 ns in
                                                                             the design file
TopMetal2        Base GDS with one 10 um box on 134/0 at the die centre      ``FAIL topmetal2``, 1 shape on 134/0
                 (``make demo-tm2-added``)
TopMetal2        Base GDS with a box on 134/0 in ``sg13g2_inv_1`` and a      ``FAIL topmetal2``, 5607 shapes on 134/0 and 1 on
                 text on 134/25 in the top cell                              134/25
TopMetal2        Base GDS cut off after its first 1,000,000 bytes            ``FAIL read``, unexpected end of file
Spares           Base DEF without ``spare_c05_nand2`` and its net pins       ``FAIL inventory``, 1 of 448 missing, and
                 (``make demo-spares-fault``)                                ``FAIL clusters``, ``spare_c05`` lacks nand2
Spares           Base DEF with the Y output of ``spare_c09_nor2`` on net     ``FAIL outputs``, 383 of 384 open
                 ``_00001_``, a flop output with two loads
                 (``make demo-spares-fault``)
Spares           Base DEF with the SCE input of ``spare_c01_sdfrbp`` on      ``FAIL inputs``, 607 of 608 tied
                 ``_00001_``
Spares           Base DEF with the A input of ``spare_c04_xor2`` on the net  ``FAIL inputs`` and ``FAIL tie_nets``, tie net
                 of ``spare_c02_tie3``                                       reaches ``spare_c04_xor2/A``
Spares           Base DEF with the clock pin of ``spare_c03_sdfrbp`` open    ``FAIL flop_clock``, 31 of 32 reach ``core_clk``
Spares           Base DEF with the clock pin of ``spare_c03_sdfrbp`` on      ``FAIL flop_clock``, net driven by a
                 ``_00001_``                                                 ``sg13g2_sdfrbpq_1``
Spares           Base DEF cut off after its first 1,000,000 bytes            ``FAIL read``
Spares           Base DEF after global placement, before the spares          ``FAIL read``, no spare cells
Spares           Spare DEF of the base before legalization                   ``FAIL sites``, 0 of 448 on a row site
Release digests  Base DEF with the ``core_clk`` root buffer                  ``FAIL focus_est.placement``, while
                 ``clkbuf_0_core_clk`` moved by one site (480 DEF units,     ``focus_est.wiring`` passes because no wire moved
                 0.48 um) in x (``make demo-moved-buffer``)
Splice           Routed design of revision 1.2 from the first release try    Error: the routed design adds 4 cells that the
                 of run 17, with two antenna diodes in place of fillers      change may not, ``ANTENNA_2 ANTENNA_3
                                                                             FILLER_ANT_1 FILLER_ANT_2``
Net table        Net list of the change with a net name that the layout      ``FAIL`` line for the net, not found, and the run
                 lacks                                                       ends in an error
Clocks           The revision's first layout (run 21), with the released     ``FAIL west_port_insertion``, 2.207 ns against the
                 tree settings (a bound since withdrawn)                     base's 1.832 ns at the slow corner
Floorplan        The revision's placed DEF with the test enable of           ``FAIL scan_enable``, 402 of 403 inferred clock gates
                 ``clockgate$_310`` taken off ``scan_en``
Gate enables     The revision's netlist with the wrappers' gates on          ``gate_test_enable``: wrapper gate not on
                 ``scan_en`` in place of ``test_mode``                       ``test_mode``, six lines, and an error
Capture          The revision's placed netlist with the 13 chosen gates'     ``FAIL`` on all 13 banks, held 0
                 test enables on ``test_mode`` (``make demo-capture-open``)
Capture          The revision's final netlist of run 24 with the 4 chosen    ``FAIL`` on all 4 banks, held 0
                 gates' test enables on ``test_mode``
                 (``make demo-capture-open``)
Clock slew       Base DEF with ``clkbuf_leaf_52__00756_``, which clocks      ``FAIL core_clk_slew typical``, 249.6 ps at most
                 eight flip-flops, as a ``sg13g2_buf_1``                     150, 8 clock pins above
                 (``make demo-clock-slew``)
Clock slew       The revision's layout of run 22, in which inferred gates    ``FAIL core_clk_slew``, 207.7 ps at typical,
                 drove eight flip-flops each                                 16 clock pins at 170.8 ps
Ports            The revision's layout of run 22 against the base's mean     ``FAIL pixel_inputs``, hold -0.006 ns at
                                                                             ``pixel_data[0]``, fast
Ports            The revision's layout with the base's means moved 0.3 ns    ``FAIL pixel_inputs``, hold -0.306 ns, at each
                 earlier (``make demo-ports-shifted``)                       corner
Gate enables     The revision's layout timed at a 2.0 ns core period         ``gate_setup``: worst -4.477 ns, 206 of 215 gates
                 (``make demo-gate-setup-lp``)                               below 0.4 ns, and an error
Macro enables    The revision's final netlist with ``B_MEN`` and ``B_REN``   ``FAIL line buffer enables of the netlist``, 3086
                 of plane 0's ``u_lb1`` macro tied high                      faults: 7,680 reads a patch, 3,072 on lines 0 and
                 (``make demo-lp-enables-netlist``)                          1, 8 without a beat
Macro enables    The revision's final netlist with ``B_MEN`` alone of plane  ``FAIL``, 3,080 port faults at plane 1's ``u_lb0``
                 1's ``u_lb0`` macro tied high                               and 3,086 count faults
Macro enables    The revision's final netlist with ``u_pred.clear_done``     ``FAIL``, the name is not declared in the scope
                 renamed                                                     that the path reaches
Ports            The next stepping's layout with revision 1.2's means moved  ``FAIL pixel_inputs``, hold -0.125 ns at
                 0.3 ns earlier (``make demo-ports-shifted-nlp``)            ``pixel_data[91]``, fast
Spare plan       The next stepping's DEF without two clusters of the         ``FAIL spares/channels``, one channel short, and
                 channel at 132.3 to 223.0 um, and one with a west spare     ``FAIL spares/free_clock``, west has 3
                 flip-flop on a gated leaf (``make demo-spares-plan``)
Release digests  Grade DEF with the ``core_clk`` root buffer moved by one    ``FAIL focus_est_fast.placement``
                 site in x (``make demo-moved-buffer``)
Release digests  The revision's DEF of run 24 with the ``core_clk`` root     ``FAIL focus_est_lp.placement``
                 buffer moved by one site in x (``make demo-moved-buffer``)
===============  ==========================================================  =====================================================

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

The net table of run 17 comes from ``make eco-net-table``
(``scripts/net_table.tcl``). It gives the worst setup slack over the pins and
the largest total capacitance of each net listed in
``eco/net_table_nets.txt``, on the release 1.1 narrowed layout and on the
changed layout. Each side is timed at the slow corner with the parasitics and
the effective constraints that its sign-off wrote, so sign-off must run first,
and a final DEF newer than those parasitics is refused. A net that is not
found, or a figure that cannot be read, ends the run in an error.

A copy of the narrowed DEF with ``tag_data[0]`` and ``tag_data[1]`` swapped
passes the pin check, which reports the east pins in its ``INFO`` line and
leaves their order to sign-off.
