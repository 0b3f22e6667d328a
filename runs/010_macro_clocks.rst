.. ------------------------------------------------------------------
.. 010_macro_clocks.rst
.. Clock estimates of global routes, macro clock drift
.. ------------------------------------------------------------------

=====================================================
Run 010: clock estimates on global routes
=====================================================

With ``clk_axi`` balanced (gap -0.079 ns), the layout missed setup by
0.376 ns and hold by 0.062 ns. The macro clock arrivals were compared at
each stage. The global routes of the clock nets to the macro pins detour
round the column, and the estimate on those routes put the macro clocks
far later than the routed layout does, at the fast corner:

================ ========== ============ ==========
Macro            Tree stage Global route Routed
================ ========== ============ ==========
u_seg1.u_even    1.044      1.988        1.091
u_seg0.u_even    0.972      1.635        1.001
u_seg2.u_even    0.922      1.225        0.901
register mean    1.010      1.083        0.896
================ ========== ============ ==========

Hold repair on the global routes therefore strung delay cells ahead of
the macros' data and mask pins for a clock that never came that late, and
their delay broke setup on the long paths through the same pins. Hold is
no longer repaired on global routes (run 011).

Run 011 then showed the second cause. Without that repair, hold at
``A_DIN`` of ``u_seg1.u_even.u_macro`` missed by 0.236 ns at the fast
corner, because that macro's clock came 0.20 ns after the registers' mean
once routed, where the plan puts it 0.15 ns before. The tree builder had
built the macros a tree of their own, whose delay moved unlike the
registers' once routed.

================ ============ ============ ============
Figure           Run 009      Run 010      Run 011
================ ============ ============ ============
setup (slow)     -0.225 ns    -0.376 ns    +0.466 ns
hold (fast)      +0.060 ns    -0.062 ns    -0.236 ns
hold buffers     3,229        2,570        1,305
utilization      53.54%       53.12%       52.63%
================ ============ ============ ============
