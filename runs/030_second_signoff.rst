.. ------------------------------------------------------------------
.. 030_second_signoff.rst
.. Second whole sign-off of the 145 MHz grade
.. ------------------------------------------------------------------

==========================================================
Run 030: timing met, SIGNOFF FAIL on clock fanout
==========================================================

The layout of commit bc77961 (capture registers fixed after their stage,
0.12 ns of hold margin in the routed repair) was signed off whole with
``--record`` (1,642 s). Every timing check passed. The run failed on the
fanout of two clock buffers and on the name of one planted fault, and 29
checks passed.

1 Figures
=========

The table below gives the figures against run 029.

============================== ================ ================
Figure                         Run 029          Run 030
============================== ================ ================
Setup, slow, func              +0.319 ns        +0.252 ns
Hold, slow / fast, func        +0.228 / -0.020  +0.372 / +0.113
Clock skew, sign-off           0.559 ns         0.548 ns
Cell area, utilization         983,477, 52.90%  997,532, 53.35%
Routed repair cells            445              1,413
Power                          52.76 mW         53.09 mW
============================== ================ ================

The hold margin cleared fast hold by 0.113 ns, at the price of 968 more
repair cells (14,000 um2), mostly delay cells on the crossing and scan
paths. Utilization stays within half a point of 53%.

2 Failures
==========

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_21_clk_core/X 10 (at most 8),
   clkbuf_leaf_16_clk_core/X 9 (at most 8)
   fail g145_forward_distance_two: no item of bench:run/test=accumulator went from pass to fail

The clock stage hangs each macro's tap buffer on a net of the tree, and
two macros had been hung on leaf nets that already drove 8 and 9 loads.
The tap net must now drive fewer than 8 loads (commit of the fanout
limit). The planted forwarding fault was caught, by 10 of the 12 runs,
but the grade's runs carry the vector folder in their names
(``run/test=accumulator,cases=cases``), so the fault now names that item.

With the fanout limit the macros found taps farther from their target
(run 031, flow only): the routed clock of ``u_seg0.u_odd.u_macro`` came
0.34 ns before the registers' mean and the flow's skew read 0.610 ns.
Routing brings the two-buffer macro clocks 0.15 to 0.20 ns earlier than
the tree's estimate, against 0.08 ns for the registers, so the tree now
aims the macro clocks at their capture registers' arrival with no lead
and measures 64 candidate taps.
