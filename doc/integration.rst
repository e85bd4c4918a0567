=================================
Focus Estimator Integration Notes
=================================

1. Hand-off
===========

Each revision is handed to chip integration as the following views, all built
by ``make views`` from this repository. The base outline is level ``focus_est``
and the narrowed outline level ``focus_est_narrow``.

===============  =========================================  ================================================
View             Base                                       Narrowed
===============  =========================================  ================================================
GDS              ``build/views/focus_est.gds``              ``build/views/focus_est_narrow.gds``
Netlist          ``build/views/focus_est.v``                ``build/views/focus_est_narrow.v``
SDC              ``build/views/focus_est_<mode>.sdc``       ``build/views/focus_est_narrow_<mode>.sdc``
LEF              ``build/views/focus_est.lef``              ``build/views/focus_est_narrow.lef``
Timing abstract  ``build/views/focus_est_<corner>.lib``     ``build/views/focus_est_narrow_<corner>.lib``
Parasitics       ``build/views/focus_est_<corner>.spef``    ``build/views/focus_est_narrow_<corner>.spef``
Pin order        ``build/views/focus_est_pins_<edge>.txt``  ``build/views/focus_est_narrow_pins_<edge>.txt``
Run records      ``runs/``                                  ``runs/``
===============  =========================================  ================================================

The corners are ``slow``, ``typ`` and ``fast``, the modes ``func`` and
``shift``, and the edges ``west``, ``north``, ``east`` and ``south``.

2. Neighbors
============

2.1 Sensor Readout (West)
-------------------------

The pixel bus has no ready. The readout neighbor must keep to the framing of
the interface specification (section 3) and send configuration packets only
between lines. Its launch is budgeted at 2.6 ns after the mean clock arrival
at the block's port registers, so the core clock tree of both blocks must be
balanced to within the skew stated in section 3.

2.2 Defect Detection (East)
---------------------------

The tag stream's receiver must share ``core_rst_n`` with this block, because a
core reset cuts a record in progress. Outputs and ``tag_ready`` are budgeted at
3.3 ns. In the narrowed revision the east neighbor takes a full-height strip of
the base's east edge, and the tag pins move with the edge in the same order.

2.3 Focus Servo (South)
-----------------------

``z_command`` and ``z_valid`` are launched from ``motion_clk`` flip-flops with
9.0 ns of output budget. ``z_valid`` is a one-cycle pulse and ``z_command``
holds until the next command.

3. Clocks and Resets
====================

Both clocks enter on the north edge. The core clock's insertion delay is at
most 3.0 ns and its skew at most 0.6 ns, over the flip-flops and the 18 SRAM
clock pins, so that the pixel and tag budgets of both neighbors hold. The
resets are asynchronous inputs. Each must be held low for at least four
cycles of the slower clock.

4. Power
========

The block's supply pins ``VDD`` and ``VSS`` are on TopMetal1. TopMetal2 is
free for the top level. The static IR drop inside the block is held to its
share of the 3% limit per rail (section 6 of the floorplan document).
