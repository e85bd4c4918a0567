======================================
Focus Estimator Build and Make Targets
======================================

1. Build
========

The focus estimator is built with make from the RTL to the GDS, the
hand-off views and the sign-off of every level. The build needs the IHP
SG13G2 PDK in ``$PDK_ROOT``, the OpenROAD flow scripts' IHP platform in
``$FLOW_HOME`` (read in place for its technology LEF and extraction rules),
OpenROAD, KLayout with its Python module, Verilator, Yosys, ngspice and the
``signoff`` command, which is the project's sign-off. The four tools that
synthesize, place and route, simulate and prove equivalence are named in
``tools/`` with their versions (Focus Estimator Tool Setup). Results go to
``build/``, which may be a link to a cache folder.

2. Repository
=============

The following table lists the folders.

=============  ==============================================================
Folder         Content
=============  ==============================================================
``rtl/``       SystemVerilog RTL, one module per file
``tb/``        Self-checking testbench, reference model and the own checks' benches
``tests/``     Patch set bench beside the locked testbench, with the faults
               that it must catch
``sdc/``       Constraints of the ``func`` and ``shift`` modes, and of the flow
``flow/``      Layout scripts, one per stage, and their make rules
``scripts/``   The project's own checks
``signoff/``   Sign-off configurations, locked limits and open items
``tools/``     Everything that names the synthesis, layout, simulation and
               equivalence tools, with their versions
``doc/``       Specification, interface, floorplan, verification, review and
               integration notes, releases, status, and these build notes
``runs/``      Table of runs and the record of each run that decided something
``eco/``       Patch, change script and references of revision 1.2
``lp/``        Line buffer patch of the low-power revision, its benches and
               qualifier variants
``release/``   Committed digests of the released layouts
=============  ==============================================================

3. Make Targets
===============

The following table lists the make targets.

================================  ==========================================================
Command                           Result
================================  ==========================================================
``make synth``                    Synthesized netlist and its cell report (``build/synth/``)
``make layout``                   Both outlines, the speed grade, the low-power
                                  revision and the next stepping from floorplan to
                                  GDS, with the ECO report
``make views``                    Hand-off views of every level (``build/views/``)
``make integration-figures``      Clock and scan figures of the integration notes
``make checks``                   The project's own checks on every level, spare
                                  cells included (``make check-spares``)
``make demo-spares-fault``        The spare check on two faulty copies of the base; it
                                  ends in an error when both fail as they should
``make signoff``                  Everything above from whatever is missing, every
                                  sign-off side by side and every own check; it fails
                                  at the end on any miss
``make lint``                     Lint of the RTL
``make bench``                    The testbench's runs on the RTL, with its checks of
                                  RTL internals
``make tests``                    The patch set bench on the RTL, then on a copy of the
                                  RTL for each fault in ``tests/variants``; it ends in
                                  an error unless the RTL passes and each fault fails
``make eco-bench``                The patched tree of revision 1.2 under ``build/eco``
                                  and its testbench runs (``make eco-lint`` lints it)
``make eco-synth``                The patched RTL synthesized afresh
``make eco-bench-1_1``            The new cases on the release 1.1 narrowed netlist; it
                                  ends in an error when every one fails, as it should
``make eco-change``               The change on the release 1.1 narrowed layout, routed
                                  with every released wire held (``make eco-equiv``
                                  proves it, ``make eco-checks`` runs its own checks)
``make eco-variants``             The new hold cases on three variants without a qualifier;
                                  it ends in an error unless each case fails on its variant
``make eco-map``                  Picture of the change (``doc/eco_narrow.png``)
``make demo-moved-cell``          The start placement check on a copy with a moved cell;
                                  it ends in an error when the check fails
``make demo-moved-wire``          The start wiring check on a copy with a wire moved by a
                                  track; it ends in an error when the check fails
``make demo-mask-change``         The mask comparison on a copy with an Activ box; it
                                  ends in an error when the comparison fails
``make eco-net-table``            The net table of run 17 from the before and after
                                  layouts and their sign-off files
``make grade``                    The 150 MHz speed grade ``focus_est_fast`` from
                                  synthesis at 6.666 ns to GDS (``make grade-synth``,
                                  ``make grade-placed`` stop earlier)
``make lp``                       The low-power revision ``focus_est_lp`` from the
                                  patched RTL to GDS (``make lp-tree``, ``make lp-synth``,
                                  ``make lp-placed`` stop earlier)
``make lp-bench``                 The locked testbench on the revision's RTL
``make lp-checks``                Line buffer comparison, macro enable count and the
                                  qualifier variants
``make lp-enables-netlist``       The macro enable count under the locked workload on the
                                  revision's final netlist (``LP_ENABLES_NETLIST`` gives
                                  another netlist)
``make demo-lp-enables-netlist``  The same on a copy whose plane 0 ``u_lb1`` macro reads
                                  at every edge; it ends in an error when the check fails
``make nlp-lp-checks``            The line buffer checks of ``lp-checks`` on the merged
                                  tree of ``focus_est_narrow_lp``, with revision 1.2's
                                  testbench (``nlp-lp-compare``, ``nlp-lp-enables``,
                                  ``nlp-lp-variants``)
``make nlp-lp-enables-netlist``   The macro enable count on that level's final netlist
                                  under revision 1.2's workload (``NLP_ENABLES_NETLIST``
                                  gives another netlist)
``make nlp``                      The next stepping ``focus_est_narrow_lp`` from the
                                  merged RTL (revision 1.2's patch, then the line
                                  buffer patch) to GDS in the narrowed outline (``make
                                  nlp-tree``, ``make nlp-synth``, ``make nlp-placed``
                                  stop earlier)
``make nlp-bench``                Revision 1.2's testbench on the merged RTL (``make
                                  nlp-lint`` lints it)
``make nlp-equiv``                Equivalence of its gated netlist with the merged RTL
``make nlp-area``                 Cell area of its scan netlist by unit and class
                                  beside the low-power revision's
                                  (``doc/area_narrow_lp.rst``)
``make check-spares-LEVEL``       For ``focus_est_narrow_lp`` the spare check with the
                                  next stepping's plan (``make demo-spares-plan`` ends
                                  in an error on a copy with two channel clusters
                                  removed and one with a spare flip-flop on a gated
                                  leaf)
``make check-gate-setup-nlp``     Setup of its inferred gates' enables, as
                                  ``check-gate-setup-lp``
``make check-capture-nlp``        Capture with gated banks on its final netlist, as
                                  ``check-capture-lp``
``make check-pins-nlp``           Its die and every pin against the released narrowed
                                  final layout
``make lp-equiv``                 Equivalence of the gated netlist with the patched RTL
``make check-capture-lp``         Capture with gated banks on the revision's final netlist
``make demo-capture-open``        The same on a copy with the chosen gates open in
                                  capture; it ends in an error when the check fails
``make check-gate-setup-lp``      Setup of the inferred gates' enables on the revision's
                                  final layout (``make demo-gate-setup-lp`` at a 2.0 ns
                                  period ends in an error)
``make check-ports-LEVEL``        Every port of the revision (``focus_est_lp``) or the
                                  base from the base's mean clock arrival, and of
                                  ``focus_est_narrow_lp`` from revision 1.2's, on
                                  sign-off's parasitics, after its sign-off (``make
                                  demo-ports-shifted`` and ``make
                                  demo-ports-shifted-nlp`` end in an error)
``make demo-clock-slew``          The clock check on a base copy with a weak leaf
                                  buffer; it ends in an error when the check fails
``make check-release-digests``    Final placement and wiring of the base, narrowed, speed
                                  grade and low-power layouts and the layers of the five
                                  released GDS files against their committed digests
``make demo-moved-buffer``        The release digests on copies of the base, the speed
                                  grade and the low-power revision with the clock root
                                  buffer moved one site; it ends in an error when every
                                  placement digest fails
``.ci/run``                       The landing checks; its last line counts passed and failed
================================  ==========================================================

4. Sign-off Runs
================

``make signoff SIGNOFF_FLAGS=--release`` runs the release, and
``SIGNOFF_FLAGS=--record`` writes ``runs/signoff.csv`` after a change that
moves the figures. The signed-off run used ``make -j 4 signoff`` with the
thread counts that the makefiles pin (4 per layout stage, 6 per sign-off),
which give the same layouts at every run.

The following table gives the wall time of each release run from an empty
build folder.

=======  ===  ======  ==========  ==============================================
Release  Run  Levels  Wall time   Note
=======  ===  ======  ==========  ==============================================
1.1      14   2       35 min      Landing checks ran beside it for 16 minutes
1.2      17   3       33 min      ..
1.3      20   4       39 min      ..
1.4      25   5       85 min      A CI run beside it for its first ten minutes
1.5      27   6       87 min      A CI run and a sign-off record run beside it
=======  ===  ======  ==========  ==============================================
