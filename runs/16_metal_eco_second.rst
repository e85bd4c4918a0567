==============================================
Run 16: Metal-Only Change of CONTROL, Rerouted
==============================================

1. Change
=========

Run 16 lays out revision 1.2 of the narrowed outline again on the release
1.1 layout, with the patch, bench cases, held-wire routing copy, digests,
mask comparison and equivalence proof of run 15. Three things are new: the
gates are placed by the data flow in groups (floorplan document, section
12.2), a net that only gains pins joins its released wire at a tap chosen
where the tracks are free (section 12.3), and the route keeps the change's
guides off the clock trunks along the SRAM row edges. The stage
(``make build/focus_est_narrow_eco/final.gds``, 4 threads) starts from the
release database only if both digests match:

.. code-block:: text

   metal_eco: start placement matches (placement_digest fbddbc87... instances 107467)
   metal_eco: start wiring matches (PASS wiring build/focus_est_narrow_eco/start.def equals eco/narrow_wiring.sha256)
   metal_eco: HOLD_Z is spare_c30_sdfrbp on leaf clknet_leaf_61_core_clk, 6 loads
   metal_eco: HOLD_Z enters chain 1 at position 156, ahead of u_front.input_valid$_DFF_PP0_, 19.2 um away
   metal_eco: spares used 23
   eco_wires: 53505 nets held as special wires, 55 changed nets left to route, 8 taps on 8 nets, 4 nets with new pins routed anew
   metal_eco_route: 24 nets over 100.0 um on Metal4 and Metal5

The edited netlist is proved equal to the patched RTL (``make eco-equiv``,
EQUIVALENT, exit 0), the change routes clean in the router's first call, and
the stage from the edit to the final GDS takes 72 s. The change does not meet setup
(section 4), so revision 1.2 is not signed off.

2. Routing
==========

The following table continues the attempts of run 15, each on the edited
release 1.1 database, in the order run. Violations are the router's.

==================================================================  ==========================================
Attempt                                                             Violations left
==================================================================  ==========================================
Data-flow groups, taps with a 1.5 um crowding window                no access point for 3 spare outputs, then 11
Taps need a free track above or below, 2.5 um window                2
Same, 4 um window                                                   24
Rounds with a blockage over each fault                              2, then 15, then 135
Rounds with guides off the fault, incremental global route          2, 4, 1, 0 (first clean route)
HOLD_Z stitched beside its scan neighbour, inverter repeaters       2, then opens at pins in the rounds
Rounds with a fresh global route                                    1, moving along the sums SRAM edge
Guides kept 8 um off the SRAM edges on Metal5                       0 in the first call
Same, no layer adjustment in the held copy's global route           0
Same, changed nets over 100 um on Metal4 and Metal5                 0 (committed)
Decode from address bits on two clusters                            4 edges over capacity, then 13
Only new nets over 100 um on Metal4 and Metal5                      0
Decode from the address copies with 3 to 4 ns of slack              global route over capacity
High nibble from those copies in c15, bit 2 from its inverter       5, round the east end of the rows
Same, with the compare finished in c15                              0, not adopted (section 4)
==================================================================  ==========================================

The blockages counted against the held wires under them (``Short
srcs: net:u_packet.patch_tile[2] obstruction``), so they were dropped.
After ``global_route -start_incremental`` and ``-end_incremental`` the
detailed router left the rerouted nets without wires, because the
incremental route kept their old guides, so a round now runs a fresh global
route. Every fault that the rounds moved lay on a Metal5 clock trunk along a
long SRAM edge (for example ``Short Metal5 (204.86, 561.44)
clknet_0_core_clk eco_address_other``), where the trunk has off-track jogs
of 0.4 to 2 um. With the change's guides kept off those edges, the first
call closes. The rounds closed the last faults of the first clean route
(2, 4, 1, 0). Later, with and without keeping the new guides off the
fault's track for 50 um, they moved the fault along the edge in the same
steps, so whether the region adjustments reach the second global route of a
session was not shown.

The following table gives the attempt that run 15 recorded as "nets beside
the last violations released", run again on run 15's edited design with the
committed route script of run 15. The window is each of run 15's 8
violations grown by 5 um.

=====================================  ========  ===========  ==========  ===========
Released held nets                     Nets      Old wires    First pass  Left
=====================================  ========  ===========  ==========  ===========
None (run 15 as committed)             0         ..           774         8
In the 5 um windows                    248       kept         1,087       1,106
In the 5 um windows                    248       removed      27,284      19,601
Signal nets in the windows             231       kept         1,085       1,050
Signal nets in the windows             231       removed      23,062      15,498
The 8 nets named in the violations     8         kept         775         6
The 8 nets named in the violations     8         removed      1,189       36
=====================================  ========  ===========  ==========  ===========

The released nets' old wires gave the router no guides, and removed ones
were routed anew on guides through held channels (global-route overflow
4,597 tracks at first). The committed run reached 8 only because its first
pass was low enough for the router to go on to its repair rounds. Every
release of 231 nets or more stopped after 0 to 2 rounds, with most of the
count between released nets. So no released wire moves in the committed
flow. The fault rounds reroute only the change's own nets, from fresh
guides.

The mask comparison against the committed layer digests of the release
1.1 GDS (``make build/checks/focus_est_narrow_eco/masks.txt``) gave
``PASS masks 8 of 34 layers changed``: Metal2 to Metal5 and Via1 to Via4,
with Metal2 516,296.788 to 517,199.698 um2 and Metal5 359,777.364 to
359,987.349 um2, and every other layer the same.

3. Checks
=========

The following table gives the sign-off of ``focus_est_narrow_eco`` on the
committed layout (``signoff run signoff/focus_est_narrow_eco.toml``, commit
``595b427``, 6 cores, 29 minutes) and the own checks (``make eco-checks``).

============================================  ============================================================
Check                                         Result
============================================  ============================================================
Routing, antenna, placement, grid, frozen     pass; no open or short
DRC (kit deck), LVS                           pass; the SRAMs are black boxes and density was not checked
Structure, equivalence, RTL, crossings        pass
Gate-level bench, bench, coverage, mutants    pass
Power, IR drop                                pass; 101.17 mW at the workload
Parasitics, corners, electrical, clocks       pass; no slew, load or fanout miss
SDC, constrained, exceptions, goals           pass
Setup, slow corner, function mode             -0.594 ns, 4 of 11,405 endpoints, 1.484 ns in all
Hold, every mode and corner                   pass, +0.130 ns at the fast corner
Record                                        no row of this level in ``runs/signoff.csv``
Scan shift (own)                              8 chains, chain 1 now 762 flip-flops, 0 bits wrong
Reset, pins, workload (own)                   pass; 4.000 pixels per cycle, 44.79 cycles
Clock tree (own)                              core clock insertion 2.158 ns and skew 0.359 ns at slow
Masks (own)                                   Metal2 to Metal5 and Via1 to Via4 changed, as allowed
============================================  ============================================================

Run again with the pending list of commit ``c4ba189``, the sign-off ended
as follows.

.. code-block:: text

   SIGNOFF OPEN focus_est_narrow_eco (not signed off): 29 passed; open: slack, record; not applicable: rebuilt, levels, faults

4. Timing
=========

The following table gives setup slack in ns at the slow corner, in the
function mode, on three layouts of the change, from sign-off. The release
column, and the committed figure of ``u_pred.patch_weight[12]``, which
sign-off no longer lists, come from the project's own timer session on
sign-off's parasitics of each layout, which gave -0.601 ns where sign-off
gave -0.594 ns.

=====================================  ============  ============  ============  ============
Endpoint                               Release 1.1   First clean   Edge band     Committed
=====================================  ============  ============  ============  ============
``u_pred.patch_weight[12]``            ..            -0.716        -0.857        +0.679
``u_packet.response_data[0]``          +1.275        ..            ..            -0.594
``u_packet.response_data[9]``          +1.178        ..            ..            -0.546
``u_packet.response_data[8]``          +0.984        ..            ..            -0.327
``u_packet.response_data[19]``         +1.008        ..            ..            -0.017
Endpoints missing                      0             37            53            4
=====================================  ============  ============  ============  ============

On the first two layouts the worst path started at ``HOLD_Z``, whose output
drove 340 and 349 fF (limit 300): first a scan input 1 mm away, then its own
net routed 1.9 mm round by the die's edge on Metal2. Stitching it beside its
scan neighbour and routing the change's nets over 100 um on Metal4 and
Metal5 cut that net to 0.49 mm and the path to +0.679 ns, and cleared the
load misses. These were repairs by wiring and by the choice of spares.

The four paths left are the read decode of ``u_packet``, from the address
register to the response register. The release had 1.0 to 1.3 ns there. The
worst, as sign-off reports it:

.. code-block:: text

   0.3421    2.2961 v u_packet.decoded_address[6]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   1.0087    4.1160 v _38628_/Y (sg13g2_nand2_1)           122.5 fF, the compare's branch
   0.7063    8.9867 ^ spare_c06_or2/X (sg13g2_or2_1)       109.6 fF back to the register
                                        -0.5938   slack (VIOLATED)

Bit 19 has no gate of the change and lost 1.02 ns. Its path runs through
``_38628_``, whose net ``_02290_`` gained a branch to the compare in c07,
200 um away, and now carries 122.5 fF (1.0 ns). Bits 0, 8 and 9 lose that too and the delay of their read
gate in c06, 100 um from the register. The tap loads are wire: each
branch runs two to three times its direct distance through the decode
channel. Two ways round them were tried and failed:

* The compare built from the address register's own outputs and strong
  buffers on two clusters (c07 and c11) needed nine branches into the
  channel, which the global route could not fit (4 edges over capacity,
  then 13 violations).
* The high nibble taken from ``net34736`` (the buffered ``_02304_``) in
  place of ``_02290_`` was not equivalent (2 points differ).
* The address register has buffered copies for the response address with
  3 to 4 ns of slack (``net34713``, ``net33279``, ``net26116``,
  ``net34635`` and ``net34636`` for bits 0, 3, 4, 5 and 7), but their
  wires run down the west strip, so their taps lay 440 to 600 um from c07
  and c11, and the global route of the held copy ran over capacity.
* With the high nibble taken from those copies in c15 (beside their
  buffers) and the compare finished there, the change routed clean and bit
  19 came back to +0.926 ns, but bits 0 and 9 fell to -0.657 and -0.679 ns
  (own timer): their paths also run through the bit 2 inverter
  ``_38635_``, whose net the new tap took to 120 fF (0.84 ns), and the read
  gates at the register still cost 0.7 to 0.9 ns. That variant was not
  adopted, and its equivalence was not proved.

No spare buffer can isolate a branch, because no cluster lies within 200 um
of the decode. Floorplan document, section 12.5, gives the spare plan that
the next stepping needs.

5. Not Done
===========

Revision 1.2 is not signed off. ``signoff/pending`` keeps the setup item of
the level's slack check, with the figure above, and its record check, and
every other check of the level passes. No views, integration figures or
``--record`` rows of the level were made, and CI does not lay out the level,
because the stage needs the full narrowed layout. The release 1.1 levels
were not rebuilt in this run: since commit ``60a586e``, which rebuilt them
byte for byte, only the ECO's own files have changed.
