=============================
Focus Estimator Design Review
=============================

1. Scope
========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was later raised against
the same plan. The plan was reviewed again in the same way after the clock
tree, the power grid, the z crossing and the divider had changed, and once
more after the decoupling and spare cells were added to the floorplan document
(sections 9 and 10), and again after that budget and the clocking of the spare
flip-flops were revised. The metal-only change of the narrowed revision was
reviewed in the same way (rows E1 to E3 and R1 onwards), and so was its
retimed read path (rows E4 to E7), the 150 MHz speed grade of the base outline
(rows S1 to S5) and the low-power revision (rows L1 to L5, rows T1 and T2
after its first layouts, and rows T3 to T9 against its changed gates and
tree), and the next stepping's level, which takes revision 1.2's function
and the low-power changes into the narrowed outline (rows N1 to N4). Each fault was shown by a worked case. The following
table keeps every fault, its severity, the fix now in the specification, and
the bench run or flow run that covers it. Bench runs are named by their
plusargs (``test=NAME``).

2. Faults
=========

The following table lists the faults of the first review (rows 1 to 10), of
the second (rows 11 to 15), of the review of the changed plan (rows 16 to
23), of the review of the decoupling and spare cells (rows 24 to 33) and of
the review of their revised budget and spare clocking (rows 34 to 42). Rows
E1 to E3 were raised against the plan of the metal-only change, rows R1
onwards by the review of its patched specification and floorplan section,
rows E4 to E7 against the plan's retimed selects, rows S1 to S5 against
the plan of the speed grade, rows L1 to L5 against the plan of the
low-power revision, rows T1 and T2 against its tree bounds after the first
layouts and rows T3 to T9 by the review of its changed gates and tree.
Rows N1 to N4 were raised against the plan of the next stepping's level.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One iterative vertex divider busy 10 cycles per segment starts segment
       31 63 cycles late (115 cycles to the port). At one quotient bit per
       cycle the latency is about 330 cycles.
     - high
     - Radix-4 divider with a 14-bit quotient, busy 7 cycles, one segment
       every 7 or more cycles. Latency re-budgeted to 54 cycles.
     - ``test=workload`` (latency figure at most 96); assertion in
       ``fit_unit`` that a segment never finds the divider busy.
   * - 2
     - No swath start exists. The second swath continues the patch count,
       reads and overwrites the wrong tiles and extrapolates from the far end
       of the previous swath. A core reset mid-swath restarts at tile 0.
     - high
     - Swath-start packet with first tile and direction. After a core reset
       no tile write and no z command until a swath start.
     - ``test=swaths`` (two swaths of different lengths in opposite
       directions, core reset mid-swath).
   * - 3
     - The set copied at the patch start changes taps and gains under the
       previous patch's predictor when blanking is short.
     - high
     - The set is captured at the patch start and reloaded by the fit and
       predictor at the patch's first line-15 segment.
     - ``test=config`` (writes right after line 15 at minimum blanking).
   * - 4
     - Plane clocks gated in blanking freeze segment 31, and the last patch
       of a swath never issues its z command.
     - high
     - Gate enables include every pipeline valid. Fit and predictor stay
       clocked while they hold work.
     - ``test=swaths`` (swath ends with a long idle, command within 96
       cycles).
   * - 5
     - A featureless patch divides 0 by 0 and a full-scale error enters the
       history, the swath memory and the z command.
     - high
     - No divide when the curvature is below its minimum or not positive.
       Zero patch weight gives error 0.
     - ``test=featureless`` (uniform and collinear segments).
   * - 6
     - After a reset mid-line the rest of the line is decoded as packets and
       writes garbage configuration. Short and long lines do the same.
     - high
     - Key and check word on every packet. After a reset or framing error
       pixel beats are dropped until the next patch start.
     - ``test=framing`` (reset mid-line, short and long lines, missing
       marker, corrupted packet).
   * - 7
     - A core reset with ``tag_ready`` low cuts a record. With ``tag_ready``
       low for two patches a read response is lost.
     - medium
     - The east receiver shares the core reset. One response slot is kept
       and one read may be outstanding.
     - ``test=tag_hold`` (ready low for two patches with reads),
       ``test=core_reset`` (core reset mid-record).
   * - 8
     - Back-to-back macros short VDD to VSS on their Metal4 stripes and break
       Metal2 spacing.
     - high
     - 2 um between macro backs under a hard blockage.
     - Floorplan check script (macro gaps). DRC and LVS at the first GDS.
   * - 9
     - With west-aligned macros the west column runs at about 72% before the
       tree and buffers, 83 to 86% after.
     - medium
     - Column position set for region densities within 5 points of the
       overall utilization in both outlines.
     - Floorplan check script (region densities of both outlines).
   * - 10
     - The crossing takes up to 87.3 ns (12 core cycles), not 10.
     - low
     - Latency table corrected to 12 cycles, 54 in all.
     - ``test=workload`` latency figure.
   * - 11
     - Swath-start and configuration packets sent after a reset or framing
       error, before the next patch start, are dropped with the pixel beats,
       so a whole swath issues no command.
     - high
     - Line boundaries are tracked while beats are dropped, and every beat
       outside a line is decoded as a packet.
     - ``test=framing``, ``test=core_reset``.
   * - 12
     - A core reset alone can raise a spurious z command when the toggle and
       the reset reach the motion domain in different cycles.
     - high
     - Four-phase request whose idle level is the reset level, so a reset can
       end a handshake but never start one.
     - ``test=core_handshake`` (core reset in each cycle of a handshake).
   * - 13
     - A swath start between the last pixel of one patch and the next patch
       start changes the tile and clears the history under the previous
       patch. With a long gap the gated predictor misses the history clear.
     - high
     - Tile, history clear and swath-valid flag travel with the patch and are
       applied when its first line-15 segment reaches the fit.
     - ``test=swaths``.
   * - 14
     - A patch abandoned in line 15 leaves stale segments in the next mean,
       and a tile counter stepped per tile write shifts all later tiles.
     - high
     - The tile steps at every patch start. The fit clears its partial sums
       on an abort. A patch start before 16 complete lines is a framing
       error.
     - ``test=framing``.
   * - 15
     - A confidence threshold of zero lets a featureless patch divide 0 by 0.
     - high
     - A zero patch weight always gives error 0 and is counted, whatever the
       threshold.
     - ``test=featureless``.
   * - 16
     - A core reset after the motion domain's first synchronizer stage has
       taken the request would clear the held command word, and the motion
       side would then load z = 0.
     - high
     - The held command word has no reset, so the request that the motion
       domain completes carries the right word. The interface specification
       states this exception.
     - ``test=core_handshake`` (core reset in each cycle of a handshake,
       every command checked against the model).
   * - 17
     - After a core reset every tile reads 0, nothing can seed the height
       map, and the first command sends the stage to z = 0.
     - high
     - Register ``Z_BASE`` in the patch set, and a written flag in bit 47 of
       the tile word. A tile not yet written starts from ``Z_BASE``.
     - ``test=workload`` and ``test=swaths`` (every command checked against
       the model with a non-zero ``Z_BASE``).
   * - 18
     - The history clear is lost when the first patch after a swath start is
       abandoned early in line 15.
     - medium
     - No change to the design: the clear passes to the next patch until a
       patch's first line-15 segment reaches the fit. The wording of the
       interface specification was corrected.
     - ``test=framing``.
   * - 19
     - The free order of a response against waiting records changes which
       records are dropped, so the bench cannot predict ``DROPPED_TAGS``.
     - medium
     - The order is fixed (the response goes next), and the rules for
       freeing a place and the response slot are stated.
     - ``test=tag_hold``.
   * - 20
     - Records in flight at an abort, the framing count for repeated extra
       lines and the tile of records before any swath start are not defined.
     - medium
     - Each outcome is stated in the interface specification.
     - ``test=framing``.
   * - 21
     - The SRAM clock buffer rule can put a tenth load on a net of eight.
     - low
     - No change to the layout: the script takes only nets with fewer than
       eight loads. The floorplan document now says so.
     - Sign-off ``electrical`` (fanout at most 8 on clock nets).
   * - 22
     - The floorplan text on the column position disagrees with its own
       formula.
     - low
     - Text corrected. The figures follow the formula.
     - Floorplan check script (region densities).
   * - 23
     - ``tag_last`` is not among the requirement's east-edge signals.
     - low
     - No change. The plan names ``tag_last`` and the east neighbor frames
       records by it after a core reset.
     - ``test=tag_hold``.
   * - 24
     - The 10% droop of the decap budget has no link to timing. At the slow
       corner a NAND2 chain slows by about 2.5% for each 1% of droop, so a
       10% droop would take 30% of delay against a setup slack of about 4% of
       the cycle.
     - high
     - The droop is now derived from the slack: 2.7% more delay per 1% of
       VDD (``scripts/droop_delay.sh``) and the worst slack give about 1.2%
       of VDD. The block grid's own dynamic drop is estimated against it and
       the chip-level share is handed to the top level.
     - ``scripts/droop_delay.sh`` (run 11); floorplan document, section 9.1.
   * - 25
     - The spares take the narrowed revision from 55.92% to about 56.4%,
       over its 56% limit, and the document does not say so.
     - high
     - No change to the definition, which counts the frozen scan netlist.
       The README gives the spare and decap area and the utilization with
       them counted, for both revisions, beside the defined figure.
     - README, section 1; floorplan check (utilization by definition).
   * - 26
     - A reserve of four sites at each end of a gap takes no hold buffer
       wider than four sites (``sg13g2_dlygate4sd3_1`` is nine), so the ECO
       must push routed cells past fixed decap cells.
     - medium
     - Each gap keeps a fifth of its sites, and at least nine, free in one
       piece at its west end.
     - Run 12: the ECO's legalization, router and sign-off routing and DRC
       on both revisions.
   * - 27
     - The budget is admitted unmet but not quantified, and the narrowed
       revision has none.
     - medium
     - Section 11 and the README give the decap count, area, capacitance and
       leakage of both revisions, and ``make signoff`` writes each level's
       budget report (``scripts/decap_budget.py``).
     - ``decap-budget-LEVEL`` in ``make signoff`` (run 12).
   * - 28
     - The budget leaves the SRAMs out, although they share the grid and
       draw 0.29 nC a cycle on the same edge, and its power figure differs
       from the 180 mW estimate of section 6.2.
     - medium
     - The SRAM charge is counted (0.61 nC a cycle in all). The power is the
       sign-off's workload power, and section 6.2 keeps its early estimate,
       now named as such.
     - Floorplan document, sections 6.2 and 9.1.
   * - 29
     - The block's own capacitance is overestimated about twofold, since a
       net held at one rail decouples only through its capacitance to the
       other.
     - medium
     - The own capacitance is now half of the idle net and pin capacitance,
       given as an estimate and not used to size the decap.
     - Floorplan document, section 9.1.
   * - 30
     - A spare flip-flop cannot join a chain without a ninth load on a full
       ``scan_en`` leaf, and its reset is tied low.
     - medium
     - No change to the layout. A metal fix moves two loads of the nearest
       ``scan_en`` leaf and the new flop onto the cluster's spare buffer,
       which keeps both nets at eight loads or fewer, and moves ``RESET_B``
       onto the reset net in the same way. The procedure is in the
       integration notes.
     - Integration notes, section on spare cells.
   * - 31
     - No spare flip-flop is on ``motion_clk``, so a fix in the z-command
       crossing would need an unbalanced clock wire.
     - medium
     - The cluster nearest the ``motion_clk`` registers holds a second spare
       flip-flop, on the nearest ``motion_clk`` leaf.
     - ``check-spares`` (``spares/flop_clock`` traces it to ``motion_clk``).
   * - 32
     - The 300 um bound is measured to a cluster's centre, not to each kind,
       and a spare that far costs about 0.5 ns, more than the setup slack.
     - low
     - No change. The bound is Manhattan, to the centre, as stated. A fix on
       a path with less than about 0.6 ns of slack must use a spare nearer
       than the bound or resize instead. Distance by kind is not measured.
     - ``check-spares`` (``spares/distance``).
   * - 33
     - The checks' exceptions for spares are by name only, so a spare wired
       into logic could pass.
     - low
     - ``check-spares`` holds every ``spare_*`` instance to the structural
       rule (inputs on its own tie nets, clock on its own clock, outputs
       open, outside the chains), and ``make demo-spares-fault`` shows it
       failing on a spare whose output was joined to a signal net.
     - ``check-spares``, ``demo-spares-fault``.
   * - 34
     - The dynamic drop of one rail is set against an allowance across a
       cell; VDD sags and VSS rises together, which doubles the drop (1.94%
       against 1.61% on the base).
     - high
     - The budget sums the worst static drop of both rails.
     - ``decap-budget-LEVEL`` (run 13).
   * - 35
     - The drop rests on a grid fed over every TopMetal1 pin, while a feed at
       the strap ends alone, which section 6.2 allowed, adds about 0.6% per
       rail.
     - high
     - The budget states the feed that it holds for, and the integration
       notes now require the top level to cross the straps with TopMetal2 at
       200 um or less.
     - Integration notes, section 5.4; floorplan document, section 9.1.
   * - 36
     - The burst shape, the power figure, peak cycles and the voltage base of
       the allowance are assumed or unstated.
     - medium
     - The voltage base (1.2 V) and period are stated. The 2 ns burst stays
       an assumption, and the lack of a current profile is listed.
     - Floorplan document, section 9.1 (listed as not analyzed).
   * - 37
     - The top level gets no droop allocation.
     - medium
     - The budget report and the integration notes give the share left to
       the chip's network for each revision.
     - ``decap-budget-LEVEL``; integration notes, section 5.2.
   * - 38
     - A spare flip-flop on a leaf behind a unit's clock gate clocks only
       while that unit is enabled, and the spare check traces through the
       gate without saying so.
     - high
     - Partly changed. Ungated leaves alone lay 0.4 ns late for some
       clusters, so a spare flip-flop still goes on the nearest register
       leaf, gated or not, but never on one that feeds a clock gate or an
       SRAM. The spare check counts the flip-flops behind a clock gate, and
       a fix that needs another clock moves the clock pin in metal.
     - ``check-spares`` (``spares/flop_clock``), run 13.
   * - 39
     - A metal-only fix has no cell to repair hold with; a direct link can
       miss hold by 0.1 ns across the narrowed outline's skew.
     - high
     - Each cluster holds a ``sg13g2_dlygate4sd3_1``.
     - ``check-spares`` (``spares/clusters``), run 13.
   * - 40
     - Joining a spare flip-flop to its chain and its reset needs two
       buffered connections, and a cluster has one buffer.
     - medium
     - Each cluster holds a second ``sg13g2_buf_2``.
     - ``check-spares`` (``spares/clusters``), run 13.
   * - 41
     - A single ``motion_clk`` spare cannot make a synchronizer.
     - medium
     - The motion cluster holds two ``motion_clk`` spare flip-flops. If no
       motion leaf has room, the clock tree stage stops with an error.
     - ``check-spares`` (``spares/flop_clock``), run 13.
   * - 42
     - The new clocking is unmeasured and section 11 still gives the figures
       of the old one, with 30 ps of skew margin.
     - medium
     - Both revisions were rebuilt with the new rule and section 11 gives
       their figures. The distance from a spare to its leaf is not bounded;
       the clock check measures the resulting skew. The flip-flops are held
       dont_touch through every repair before the tree.
     - Own clock check and sign-off ``clocks``, run 13.
   * - E1
     - The stage is parked 20 um away during a hold. The held patches' errors
       enter the tap history and the swath error memory, so the four
       commands after the hold and the next swath's same tiles move by about
       20 um, the block following the calibration move a swath late.
     - high
     - A held patch is treated by the predictor as an abandoned patch: no
       tile write, no z command, no history entry and no swath-error write
       (interface specification, section 7.4).
     - Patched bench ``test=hold_step`` (held run with a 20 um step, then the
       next patches and the next swath), with two model copies that leak the
       held errors shown to change the commands. Mutants of each gate: not
       run, since the sign-off mutant check stops at the bench limit (run 15).
   * - E2
     - ``[frozen]`` compares the ECO with a rebuild of the narrowed revision,
       not with the released layout. After a tool change a cell one site
       away passes base layers, DRC and LVS, and the new metal misses the
       released base masks.
     - medium
     - A digest of the release 1.1 narrowed placement (master, location and
       orientation of every instance, fill included) is committed, and the
       ECO stops unless its start matches (floorplan document, section 12.2).
     - ``make demo-moved-cell`` fails on a copy with one spare moved by a
       site; the ECO of run 15 started on a matching placement.
   * - E3
     - The spare flip-flop nearest the decoder sits behind a window unit's
       clock gate that stops in line blanking, when packets arrive. Moving its
       clock pin to a leaf already at the fanout limit of 8 breaks the
       electrical check.
     - medium
     - The ``HOLD_Z`` flip-flop is chosen by query among spares on a
       free-running ``core_clk`` leaf and reached through spare gates; its
       reset and scan enable join nets of their own trees with room.
     - Run 15 chose ``spare_c30_sdfrbp`` on a free-running leaf with 6 loads.
       Patched bench ``test=hold_blanking``. The own clock check on the ECO
       layout was not run, since the change did not route.
   * - E4
     - A tile read is accepted, and before its word returns a packet
       addressed ``0x00`` or ``0x16`` (an ignored read, a swath start, a bad
       packet) reloads a retimed select. An unqualified term then clears
       bit 8, sets bit 9 or puts ``HOLD_Z`` into bit 0 of the tile's word.
     - high
     - Each read term acts only where ``read_value`` is loaded, at the
       response register's hold and load inputs, qualified by the read load
       (``read_accepted`` and not a tile address). Bit 8's ``ID`` term is
       removed from the decode.
     - Patched bench ``test=hold``, case ``tile_read_order`` (16 rounds,
       both words, both addresses). It fails on ``eco/variants/tile.patch``,
       whose terms also act on the tile load (``make eco-variants``, run 17).
   * - E5
     - ``CONTROL`` is written to 1, then the bus idles. An unqualified term
       ORs into the held response register, so bits 0, 8 and 9 change in
       hold cycles, and an equivalence proof against RTL with the same
       registers fails.
     - high
     - The same qualifier. The term enters only where the register loads.
     - ``make eco-equiv``: the edited netlist is EQUIVALENT to the patched
       RTL, which has the same registers (run 17). The proof lets registers
       pair freely. A strict one-to-one pairing was tried and stops on
       registers of the release design that no name pairs, on the release
       1.1 netlist too.
   * - E6
     - Slot option: ``CONTROL`` is read with ``tag_ready`` low, then written
       to 1 while the response waits. The slot's bit 0 changes before it is
       sent, and an exclusive-OR term toggles bit 9 in each waiting cycle.
     - high
     - No term at the slot. The terms enter the response register, whose
       load is the read load, and the slot copies it under
       ``response_valid`` as before. The interface specification now says
       that a write while the response waits does not change it.
     - Case ``control_wait`` (``CONTROL`` and ``ID`` held an odd and an even
       number of edges). It fails on ``eco/variants/slot.patch``, whose
       terms follow the live values while the response waits.
   * - E7
     - ``CONTROL`` is written, the core is reset, and no packet follows. The
       address register, which has no reset, still holds ``0x16`` while the
       select reads 0, so "equal at every edge" is false. The same holds
       after a scan load.
     - low
     - The claim holds from the first ``packet_valid`` after a reset. The
       RTL's select registers have the spare's reset (the core reset, to 0),
       and the write strobe and read accept are cleared by reset.
     - Equivalence against the patched RTL with those resets (run 17), the
       reset check of the level, and case ``hold_reset``. Case
       ``control_adjacent`` (write and read in adjacent beats) fails on
       ``eco/variants/late.patch``, whose read sees the write one edge late.
   * - R1
     - The change does not route, so no metal-only change signs off in this
       stepping, while a reroute round the spare pins on the same placement
       changes only metal.
     - high
     - The gates are placed by the data flow in groups, a net that only
       gains pins joins its held wire at a tap where the tracks are free,
       the change's guides keep off the clock trunks along the SRAM edges on
       Metal5, and its nets over 100 um run on Metal4 and Metal5 (floorplan
       document, sections 12.2 and 12.3). Released wires never move.
     - Run 16: no violation in the router's first call, and sign-off's
       routing, antenna and placement checks pass. Run 17: the retimed
       change routes clean in the router's second call, with no cell added,
       and the release run's routing, DRC, LVS and antenna checks pass.
       Closed.
   * - R2
     - The start check covers the placement only, so a rebuild whose wires
       differ from the released masks on a layer that the change leaves
       alone would be called unchanged there.
     - medium
     - The start check also digests every wire and via of the start DEF
       against ``eco/narrow_wiring.sha256``, and the mask comparison takes
       its reference from committed per-layer digests of the released
       narrowed GDS (``eco/narrow_gds_layers.txt``).
     - ``make demo-moved-wire`` (one segment moved by a track fails) and
       ``make demo-mask-change`` (one Activ box fails). Run 16: 8 of 34
       layers changed, Metal2 to Metal5 and Via1 to Via4. Closed.
   * - R3
     - Spares picked one gate at a time sent the ``HOLD_Z`` write path back
       and forth between clusters, about 2,000 um through six gates.
     - medium
     - Gates take the spare nearest the anchor of their group, and one-bit
       results travel through repeaters at the channel mouths. The selects
       of ``CONTROL`` and ``ID`` are retimed into spare flip-flops beside
       the writable-address decode, so no tap loads the read decode.
     - Run 16 missed setup by 0.594 ns on four read-decode endpoints. Run
       17 meets setup at +0.201 ns (``u_packet.response_data[9]``, through
       the read load) and hold at +0.134 ns, with no slew, load or fanout
       miss. Closed.
   * - R4
     - The sample edge depends on the patch's data, so a write between the
       two possible sample edges acts on a weighted patch and not on a
       forced-zero one.
     - medium
     - The interface specification (section 7.4) gives the write window that
       acts on a patch of any weight (up to the 21st edge) and the one that
       acts from the next patch (from the 29th).
     - Patched bench ``test=hold``, case ``hold_edge``, which writes at the
       sample edge and one edge either side for each kind of patch (packets
       at edges 28 to 30 and 21 to 23).
   * - R5
     - After a hold the predictor resumes from the tap history and swath
       errors of before the hold, which the specification did not state.
     - medium
     - The interface specification (section 7.4) states it and asks for a
       swath start after a stage move within a swath.
     - Patched bench ``test=hold`` (cases ``hold_swath`` and ``hold_step``)
       against the model.
   * - R6
     - "One z command per patch" in both specifications contradicts the
       hold.
     - low
     - Both now say one command per patch that has a swath and is not held,
       and the throughput and latency hold with ``HOLD_Z`` clear. The ID
       paragraph moved to the register map.
     - Patched bench, which expects a command only from updated patches.
   * - R7
     - The read rule of ``CONTROL`` named no edge.
     - low
     - A read returns the last value written, as for every register.
     - Patched bench ``test=hold``, case ``control``.
   * - R8
     - The specification did not say that a held patch still sends its
       segment records.
     - low
     - Listed among what the hold does not change (interface
       specification, section 7.4).
     - No bench case of its own.
   * - R9
     - Sections 10 and 12 of the floorplan document gave different ways to
       reach the spare flip-flop's reset and scan enable, and section 10
       offered a resized cell as a metal fix.
     - low
     - Section 10 now refers to section 12.2's rule and names no resized
       cell.
     - Document change only; no slew report of those nets was run.
   * - S1
     - A clock tree that uses the 3.0 ns insertion limit reaches the tag
       registers at 3.0 x 1.05 = 3.15 ns, and a tag output at 6.666 ns leaves
       6.666 - 3.3 - 0.22 = 3.15 ns, so nothing is left for the register's
       clock-to-output and the pin's drive.
     - medium
     - The east-port registers are reached in 2.4 ns or less at the slow
       corner with the late derate, and every sink, the SRAMs' earlier
       leaves included, stays within the 0.6 ns skew limit.
     - The grade's clock check (``make check-clocks``), which states the
       port registers' insertion against 2.4 ns, and sign-off's port
       budgets at every corner (run 20).
   * - S2
     - The testbench drives ``core_clk`` at 7.299 ns unless told, so the
       grade's latency would be measured at the 137/50 ratio (12 crossing
       cycles, not 14), a netlist run could not show a 6.666 ns fault, and
       the activity for power and IR drop would be 9% low.
     - medium
     - Every testbench run of the grade passes ``period_ns=6.666``: sign-off
       reads the grade's own design file, and the workload check reads the
       same file. The released levels keep 7.299 ns.
     - The grade's workload check, whose ``period`` item reads the period
       that the testbench prints in the run's log, and sign-off's bench,
       gatesim and power on the grade (run 20).
   * - S3
     - The base outline was sized for 49.0% of its free area; a grade
       synthesized 9% faster that grows 2% starts at 50.0%.
     - medium
     - No change to the outline: the grade keeps the base's die, core and
       SRAM column, states its utilization beside the base's, and must stay
       at or under the narrowed revision's 56%.
     - The floorplan check of ``focus_est_fast`` (``utilization`` item with
       the base's figure beside it).
   * - S4
     - The grade's SRAM leaves and the period variable edit scripts that
       the released levels share, so one moved buffer in a released build
       would stop revision 1.2, whose change starts from the narrowed
       layout's digests.
     - medium
     - The final placement and wiring of the base and narrowed layouts and
       the layer tables of all three released GDS files are held to
       committed digests.
     - ``make check-release-digests``, a sign-off check, and
       ``make demo-moved-buffer``, which fails on a base layout with the
       core clock root buffer moved by one site.
   * - S5
     - The crossing takes 6.666 + 20 + 3 x 20 = 86.7 ns, which is 13.0
       cycles and rounds up to 14, not 13.
     - low
     - The grade's latency table counts 14 crossing cycles, 56 in all.
     - The grade's workload latency figure on the RTL (sign-off) and on the
       final netlist (workload check).
   * - L1
     - A tree built for power up to the 3.0 ns limit reaches the tag
       registers at 3.15 ns with the derate, which leaves -0.12 ns for a tag
       output, and a later tree at the west port loses the input hold that
       the neighbour repaired against release 1.1's tree.
     - medium
     - First fixed by two bounds on the port registers (the east-port
       registers within 2.4 ns at slow with the derate, the west-port
       registers no later than the base's), which rows T1 and T2 replace by
       the port check from the base's mean arrival.
     - Rows T1 and T2. The two bounds were withdrawn after runs 21 and 22,
       in which the west-port bound was missed by 5 ps at fast (0.748
       against 0.743 ns).
   * - L2
     - Inferred gates with their test enable on ``test_mode`` run open in
       capture, so a stuck enable is no longer observable in any converted
       bank.
     - medium
     - The inferred gates take ``scan_en``; the wrappers keep ``test_mode``.
     - ``scripts/gate_test_enable.py`` (fails on a wrapper gate off
       ``test_mode``), the floorplan check's count of gate test enables on
       ``scan_en``, scan shift through every chain (``make check-scan``) and
       the capture check (``make check-capture-lp``), in which 13 gated banks
       hold with their enable low and load with it high, and which fails on
       a copy with those gates open in capture.
   * - L3
     - With ideal clocks an enable has its whole period, but on the built
       tree the gate leads its bank, so an enable that passes at placement
       can fail at sign-off.
     - medium
     - Synthesis gates no bank whose enable has less than a 0.4 ns margin,
       placement holds the gates' enables to the same margin, and the gates'
       setup is checked again on the built tree.
     - ``scripts/gate_setup.tcl``: at placement 403 gates, worst +2.091 ns
       with the margin; on the final layout 601 gates with their copies,
       worst +1.490 ns, none under 0.4 ns (run 22); sign-off's slack check
       times the gates too.
   * - L4
     - The read and write qualifiers change only power, so their mutants
       survive the locked testbench and the row comparison.
     - medium
     - An own check of the macro enables counts 15 x 256 writes and
       2 x 14 x 256 reads per plane and complete patch.
     - ``make lp-enables`` under the locked workload, and ``make
       lp-variants``, in which each of five qualifier variants fails the
       check that must catch it (run 21). Sign-off's mutants on the revision
       left the base's four survivors and none in the qualifiers; it set
       aside 12 mutants that change only unused reads, idle RAM pins, word
       order or scan mode, without naming them (run 22).
   * - L5
     - A select on the SRAM output would break the rule that every read word
       is registered at the pins, and an added stage would move every tag
       and z command by a cycle.
     - low to medium
     - The select stands after the row registers as the window unit's first
       logic, with no added stage.
     - The locked testbench on the revision's RTL (11 of 11) and its final
       netlist (workload check, 44.79 cycles), and the window paths from the
       row registers at +0.604 ns on the final layout's slow extraction
       (``scripts/period_paths.tcl``, run 22).
   * - T1
     - Sign-off counts the port budgets from the layout's own mean arrival,
       while the neighbours stay balanced to the base's (1.659, 1.048 and
       0.692 ns at slow, typical and fast). A tree that clocks the west-port
       registers at 0.868 ns at fast moves the revision's mean later too, so
       sign-off still reads the base's +0.110 ns of pixel hold while the chip
       sees about -0.015 ns. ``tag_ready`` and ``scan_in`` have the same 0 ns
       minimum delay.
     - high
     - Every port meets its budget counted from the base's mean at every
       corner and mode, besides sign-off's own. The revision's flow
       constraints count the port delays from the base's mean, so that its
       hold repair sees the chip's case.
     - The own port check (``make check-ports-focus_est_lp``), which fails
       on the revision with the base's means moved 0.3 ns earlier (``make
       demo-ports-shifted``). The revision's mean stands beside the base's
       in the clock check and the integration notes.
   * - T2
     - The east-port bound of 2.4 ns rests on 0.75 ns of clock-to-output and
       drive, while the base's timing model gives about 1.5 ns, so a tree at
       2.40 ns passes the bound and leaves about -0.16 ns on a tag output.
     - low
     - Both port-register bounds are replaced by the port check from the
       base's mean. The port register arrivals stay reported.
     - As row T1.
   * - T3
     - A line cut short leaves the older line in the memory that the short
       line should have overwritten past its cut, so the next line's rows
       come out swapped for the columns past the cut.
     - high (raised), not a fault
     - None needed. A line start before the current line is complete is a
       framing error that abandons the patch, and beats are dropped until
       the next patch start (interface, section 3.2), so no window of a
       line after a short line is used.
     - The side-by-side comparison of the two line buffers with lines cut
       short (``make lp-compare``, run 21), which compares every row output
       of lines 2 to 15, and the locked testbench on the revision.
   * - T4
     - The tree stage meets a slew bound at the slow corner scaled from the
       typical limit, not the typical limit itself.
     - high (raised), kept as planned
     - The constraints set no clock-path transition limit, so the one limit
       is sign-off's 150 ps at typical. The bounds at slow and fast are
       derived from it by the kit's slew tables, the slow one with the
       least ratio of the tree's cells, so that a pin within it is within
       150 ps at typical for every cell (floorplan, section 7).
     - The own clock check at every tree pin at three corners and in both
       modes (``make check-clocks``), and sign-off's clock check.
   * - T5
     - A mutant in the read or write qualifiers changes only power, and no
       port shows it.
     - medium
     - The locked testbench stays as it is. The own enable count covers the
       qualifiers.
     - ``make lp-enables`` and ``make lp-variants`` (five qualifier variants
       caught, run 21), and sign-off's mutant draw, which left no survivor
       in the qualifiers (run 22).
   * - T6
     - Gates on the port registers put them a gate stage later and cost the
       ports hold at the west edge and setup at the east edge.
     - medium
     - The pixel input registers have no enable and no gate. Every port is
       held to its budget from the base's mean by the port check.
     - The port check (row T1) at three corners and in both modes.
   * - T7
     - A copy that serves four flip-flops holds fewer bits than the bank
       width that repays a gate.
     - low
     - The copies serve the bank's bits by place. The power of the whole is
       measured.
     - Sign-off's power check on the final netlist (run 24), with the
       gates and copies counted in the clock network's share.
   * - T8
     - The slew check's pins are named by cell class, so a clock mux would
       go unread.
     - low
     - The check follows the clock nets from each clock port through
       buffers, inverters and gates, counts every other load of the tree
       apart, and fails when a register or SRAM clock pin is not reached.
     - ``make check-clocks``; the revision has no clock mux and no other
       load on its tree.
   * - T9
     - The plan's macro power of 29.7 mW for the six line buffers does not
       match the measured figure.
     - low
     - None in the design. The plan's figure is an estimate from the
       macros' energy per access. The enable count confirms the plan's
       accesses, and the difference from the estimate was not traced.
     - ``make lp-enables`` (15 x 256 writes and 2 x 14 x 256 reads per plane
       and patch) and sign-off's instance power table (21.71 mW, run 22).
   * - N1
     - Read as release 1.1's netlist, the start of 55.97% leaves out the 192
       row selects of each outline (1,900 to 3,500 um2), so the level would
       start at 56.1 to 56.3%, and the low-power gate rule keeps the planes'
       feedback multiplexers.
     - high (raised)
     - The start is the merged RTL's own synthesis with the low-power gate
       rules. Synthesis recovers area off the critical paths (goal area at
       the same slack), and the level aims at 55.7% or less. Inferred gates
       behind the planes' own gates, the second lever, were not needed.
     - The floorplan check's utilization on the narrowed free area
       (``make check-floorplan-focus_est_narrow_lp``) and the cell area table
       by unit and class beside ``focus_est_lp``'s (runs 26 and 27).
   * - N2
     - The flow counts the port delays from revision 1.2's mean only; a tree
       whose mean is 0.70 ns at fast has its input hold repaired to about 0
       from 0.754 ns, and sign-off, counting from its own mean, reads about
       -54 ps on ``pixel_*``, ``tag_ready`` and ``scan_in``.
     - medium
     - Once the tree is built, the flow takes for each check the worse of
       the two means (``sdc/rev12_mean.sdc``): input hold and output setup
       from the earlier, input setup and output hold from the later, hold by
       the fast corner's offset and setup by the slow corner's.
     - Sign-off's port budgets, and the port check from revision 1.2's mean
       at every corner and mode (``make check-ports-focus_est_narrow_lp``),
       seen to fail in ``make demo-ports-shifted-nlp`` (run 27).
   * - N3
     - The plan states only sign-off's 150 ps at typical but checks every
       pin at every corner; a pin at 150 ps at typical is near 210 ps at
       slow, so a 150 ps check at slow would fail it, and a looser one would
       not build the tree at slow.
     - medium (raised), kept as planned
     - The constraints set no clock-path transition limit. The three bounds
       are 150 ps at typical and the slow and fast bounds derived in the
       floorplan document (210 and 113 ps); the tree is built to the slow
       bound, with 5% of margin under each.
     - The own clock check at every tree pin at three corners and in both
       modes (``make check-clocks``), and sign-off's clock check (runs 26
       and 27).
   * - N4
     - Revision 1.2's bench cannot see a qualifier that also writes line 15
       (16 x 256 writes), so a sign-off mutant there survives with no listed
       reason.
     - medium
     - The macro enable count and the side-by-side comparison run on the
       level's merged RTL, and the enable count on its final netlist too; a
       survivor in the qualifiers is listed by the low-power revision's
       rule.
     - ``make nlp-lp-checks`` (five variants caught) and
       ``make nlp-lp-enables-netlist``, and sign-off's mutant figure, which
       left the released levels' four survivors and none in the qualifiers
       (run 27).
