====================
Focus Estimator Runs
====================

1. Table of Runs
================

The following table lists the runs that decided something, one row for each
level that a run laid out. Timing is at the slow corner (1.08 V, 125 C) for
setup and at the fast corner for hold, with 5% derates. Placement figures are
read with ideal clocks, the ECO stage's from the flow's own extraction, and
sign-off figures from the sign-off command. Overflow is the count of entries
in the global router's congestion report, edges over the reduced capacity
that the router aims at. Up to run 12 no edge ran out of tracks; in runs 13
and 14 the narrowed outline's last incremental route left 8 edges with more
wires than free tracks, which the detailed route closed. DRC counts the
router's markers and, where given, the kit's deck. Area is the standard-cell
area of the stage. Two dots mark a figure that the run did not measure.

======  ============================  ===============  ========  ========  ========  ==========  ===========  ===========
Run     Level and change              Stage reached    WNS ns    TNS ns    Hold ns   Overflow    DRC          Area um2
======  ============================  ===============  ========  ========  ========  ==========  ===========  ===========
01      synthesis, 8 taps             synthesis        +0.03     ..        ..        ..          ..           657,880
01      synthesis, 4 taps             synthesis        ..        ..        ..        ..          ..           596,013
02      synthesis margin, 4 taps      synthesis        +0.22     ..        ..        ..          ..           599,510
03      base, first layout            route            +0.17     0.00      +0.08     347         0            724,249
04      base, Z_BASE netlist          detailed place   -0.823    -22.588   ..        ..          ..           730,338
04      base, setup repair            detailed place   +0.507    0.000     ..        ..          ..           724,947
05      base, sign-off                sign-off         +0.238    0.000     +0.067    ..          0, deck 0    771,270
06      narrowed, first layout        sign-off slack   -0.105    -0.105    +0.037    ..          0            ..
06      base, ECO stage               route, ECO       +0.48     0.00      +0.10     1,633       0            ..
06      narrowed, ECO stage           route, ECO       +0.62     0.00      +0.10     3,846       0            729,744
07      base, full sign-off           sign-off         +0.468    0.000     +0.047    ..          0, deck 0    768,440
07      narrowed, full sign-off       sign-off         +0.499    0.000     +0.075    ..          0, deck 0    763,496
08      bench, mutant tests           bench            ..        ..        ..        ..          ..           ..
09      base, ECO on extraction       sign-off         +0.302    0.000     +0.131    1,289       0, deck 0    777,759
09      narrowed, ECO on extraction   sign-off         +0.294    0.000     +0.113    2,974       0, deck 0    773,874
10      base, clean rebuild           release          +0.302    0.000     +0.131    1,289       0, deck 0    777,759
10      narrowed, clean rebuild       release          +0.294    0.000     +0.113    2,974       0, deck 0    773,874
11      base, decap and spares        sign-off         +0.336    0.000     +0.128    ..          0, deck 0    782,213
11      narrowed, decap and spares    sign-off         +0.247    0.000     +0.135    ..          0, deck 0    783,692
12      base, SRAM read cells         sign-off         +0.314    0.000     +0.136    ..          0, deck 0    777,989
12      narrowed, SRAM read cells     sign-off         +0.273    0.000     +0.130    ..          0, deck 0    787,373
13      base, spare clock leaves      sign-off         +0.430    0.000     +0.110    1,326       0, deck 0    780,147
13      narrowed, spare clock leaves  sign-off         +0.367    0.000     +0.135    2,779       0, deck 0    790,677
14      base, clean rebuild 1.1       release          +0.430    0.000     +0.110    1,326       0, deck 0    780,147
14      narrowed, clean rebuild 1.1   release          +0.367    0.000     +0.135    2,779       0, deck 0    790,677
15      narrowed, metal-only change   change routing   ..        ..        ..        ..          8            ..
16      narrowed, change rerouted     sign-off         -0.594    -1.484    +0.130    ..          0            ..
17      narrowed, retimed selects     release          +0.201    0.000     +0.134    ..          0, deck 0    790,677
18      grade, base settings          route, ECO       -0.106    ..        +0.130    ..          ..           ..
19      grade, straps, SRAM lead      sign-off         +0.315    0.000     +0.131    ..          0, deck 0    777,632
20      grade, clean rebuild 1.3      release          +0.315    0.000     +0.131    ..          0, deck 0    777,632
22      low-power, west-port leaves   sign-off         +0.516    0.000     +0.134    ..          0, deck 0    767,275
24      low-power, gates and tree     sign-off         +0.319    0.000     +0.132    ..          0, deck 0    791,750
25      low-power, clean rebuild 1.4  release          +0.319    0.000     +0.132    ..          0, deck 0    791,750
26      next stepping, tree, spares   sign-off [1]     +0.097    0.000     +0.109    ..          0, deck 0    ..
27      next stepping, clean 1.5      release          +0.097    0.000     +0.109    ..          0, deck 0    816,313
28      bench, patch set bench        bench            ..        ..        ..        ..          ..           ..
======  ============================  ===============  ========  ========  ========  ==========  ===========  ===========

[1] Sign-off with ``--only slack,clocks,power,electrical,ir,decks``, into a
folder of its own; run 27 ran every check.

2. Records
==========

Each run that decided something has a record beside this file.

=======================================  ==================================================
Record                                   Decision
=======================================  ==================================================
``01_cell_count.rst``                    ``PREDICTOR_TAPS`` set to 4
``02_synthesis_margin.rst``              Derate and aim in the synthesis estimate
``03_clock_tree.rst``                    Tree builder in place of the planned spine
``04_placement_repair.rst``              Setup repair at detailed placement
``05_first_signoff.rst``                 Capacitance margin at global route
``06_narrowed_eco.rst``                  ECO stage and frozen logic in the narrowed flow
``07_full_signoff.rst``                  Full sign-off of both outlines
``08_mutant_tests.rst``                  Bench checks for the surviving mutants
``09_eco_extraction.rst``                ECO on the layout's extraction, and correlation
``10_clean_signoff.rst``                 Clean rebuild by one command, release 1.0
``11_decap_spares.rst``                  Kit Liberty at sign-off, decap and spare cells,
                                         SRAM read cells at their pins (runs 11 to 13)
``14_release_1_1.rst``                   Clean rebuild by one command, release 1.1
``15_metal_eco.rst``                     CONTROL change on spares, which does not route
``16_metal_eco_second.rst``              CONTROL change by data flow and taps, which routes
                                         clean and misses setup
``17_metal_eco_third.rst``               CONTROL change on retimed selects, which closes
                                         setup; release 1.2 of the narrowed outline
``18_fast_first_placement.rst``          Base paths at 6.666 ns; the speed grade's first
                                         layout misses setup with the base's settings
``19_fast_closure.rst``                  Repair price, strap bound and SRAM clock lead of
                                         the speed grade, which close setup
``20_release_1_3.rst``                   Clean rebuild by one command, release 1.3
``21_lp_first_layout.rst``               Line buffers, clock gates in synthesis and the
                                         low-power revision's first layout, which meets
                                         the power goal and misses the tree's bounds
``22_lp_clock_tree.rst``                 Clock tree of the low-power revision; the
                                         west-port bound missed by 5 ps at fast
``23_released_rebuild.rst``              Clean rebuild and sign-off of the four released
                                         levels beside the revision's scripts
``24_lp_tree_closure.rst``               No gate behind a unit's gate, copies of four
                                         flip-flops and mended tree slews; port delays
                                         from the base's mean; the revision closes
``25_release_1_4.rst``                   Clean rebuild by one command, release 1.4
``26_next_stepping.rst``                 Next stepping: area recovery in synthesis, the
                                         spare plan, tree nets round the SRAM column,
                                         port delays by corner and slow data nets; the
                                         level closes
``27_release_1_5.rst``                   Clean rebuild by one command, release 1.5
``28_patch_set_bench.rst``               Patch set bench for a fault that the locked
                                         testbench misses
=======================================  ==================================================
