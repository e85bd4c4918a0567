==============================================
Run 06: Narrowed Outline, ECO and Frozen Logic
==============================================

1. Cause
========

The first routed narrowed layout, after the capacitance margin of run 05,
failed two sign-off checks.

.. code-block:: text

   FAIL  slack   fail setup/func/slow_1p08V_125C: -0.10522 ns (at least 0),
                 u_packet.decoded_address[3] to u_packet.response_data[14]
   FAIL  electrical  u_pred.set_z_base[5]$_DFFE_PP_/Q 335.8 fF (at most 300)

The flow's own extraction at the end of routing read -0.13 ns on that path.
Its last repair had run on global-route estimates.

After an ECO stage was added, the narrowed sign-off failed its frozen check
on 1,501 registers, such as ``u_fit.divide_dividend[26]``, whose input logic
the setup repair had rebuilt (``remap`` cells). The narrowed revision must
keep the base's scan-inserted netlist up to sizes and buffers.

2. Fix
======

An ECO stage runs on the routed database of both outlines. It repairs loads,
setup and hold with margins, and reroutes only the nets of new or resized
cells. Its repairs work on the timer's own estimates, because the layout's
extraction reaches the timer only through a SPEF that the stage does not read
back, so the stage's own slack figures below are estimates and sign-off
judges the result (run 07). In the narrowed flow every setup repair swaps no pins and
rebuilds no logic, so only sizes and buffers change.

3. Result
=========

The following table gives the narrowed outline.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Setup WNS, flow's figure (ns)   -0.13        +0.62
Hold WNS, flow's figure (ns)    +0.04        +0.10
Router violations               0            0
Frozen logic check              1,501 fail   pass
==============================  ===========  ===========
