.. ------------------------------------------------------------------
.. 008_gate_placement.rst
.. Second outline, a clock gate far from its registers
.. ------------------------------------------------------------------

==================================================
Run 008: second outline, a gate far from its flops
==================================================

The outline was derived again from the routed area of run 007
(2,165.76 x 1,443.96 um) and the flow was run in full. The routed layout
missed setup by 0.325 ns, and the clock skew at the slow corner reached
0.611 ns. The latest sinks were the DOUT capture registers of seg0:

::

    route: clk_core  slow  sinks  8195  mean 2.205  first 1.980  last 2.591  skew 0.611 ns
        last   u_seg0.odd_capture_q[49]$_DFF_PP0_/CLK           2.591

The clock gates of both capture banks of seg0 lay at y = 567 um, in the
seg1 channel, a macro pair and 340 um away from their registers in the
seg0 channel. The placer puts a gate by its enable logic. Its gated
branch then detoured round the column and arrived 0.39 ns after the mean,
and hold repair on that skew added 1,500 hold buffers (4,022 in all).

Every clock gate is now moved to the center of the registers that it
clocks before legalization (run 009 on).

================ ============ ============
Figure           Run 007      Run 008
================ ============ ============
setup (slow)     +0.565 ns    -0.325 ns
skew (slow)      0.409 ns     0.611 ns
hold buffers     1,941        4,022
utilization      52.42%       54.08%
================ ============ ============
