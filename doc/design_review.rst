=============================
Focus Estimator Design Review
=============================

1. Scope
========

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was later raised against
the same plan. The plan was reviewed again in the same way after the clock
tree, the power grid, the z crossing and the divider had changed. Each fault was shown by a worked case. The following table keeps
every fault, its severity, the fix now in the specification, and the bench run
or flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``).

2. Faults
=========

The following table lists the faults of the first review (rows 1 to 10), of
the second (rows 11 to 15) and of the review of the changed plan (rows 16 to
23).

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
