.. ------------------------------------------------------------------
.. 040_clock_slew.rst
.. Clock slew and insertion arcs on every released layout
.. ------------------------------------------------------------------

==========================================================
Run 040: clock slew and insertion arcs of the releases
==========================================================

Two own checks gained items for release 1.4, and both ran on every
released layout of this build (commit d11c31f for the clock-tree check,
2d72a4a for the views check), in the release's own build folder. Nothing
in a layout or a view changed.

1 Clock-tree slew
=================

The clock-tree check reads the slew at every pin of both trees, the
larger of rise and fall in the late analysis, at the three corners in both
modes, against the 150 ps that the tree is built to at the slow corner
(``cts(max_slew)``). Before run 040 the check read insertion and skew
alone, and release 2.1's records named a slew at every tree pin that no
run had measured (design review, Q4).

Every released layout fails the slew item. The worst slew and the number
of tree pins over 150 ps are given in the table below, the same in modes
``func`` and ``shift``.

=============== ======== ========= ================ ================ ================
Release         Clock    Tree pins Slow: ns / over  Typ: ns / over   Fast: ns / over
=============== ======== ========= ================ ================ ================
1.0             clk_core 11,585    0.357 / 218      0.276 / 17       0.223 / 6
1.0             clk_axi  245       0.275 / 30       0.177 / 13       0.115 / 0
1.1, 1.2, 1.3,  clk_core 11,615    0.357 / 233      0.276 / 19       0.223 / 6
1.4
1.1, 1.2, 1.3,  clk_axi  255       0.288 / 30       0.183 / 13       0.119 / 0
1.4
2.0             clk_core 11,280    0.353 / 342      0.281 / 43       0.233 / 17
2.0             clk_axi  253       0.248 / 21       0.167 / 15       0.114 / 0
2.1             clk_core 11,280    0.356 / 466      0.284 / 43       0.237 / 17
2.1             clk_axi  253       0.260 / 21       0.174 / 15       0.120 / 0
=============== ======== ========= ================ ================ ================

The worst pin of ``clk_core`` is ``clkbuf_2_0__f__00485_/A`` in releases
1.0 to 1.4 and ``clkbuf_2_0__f__00480_/A`` in releases 2.0 and 2.1, and
that of ``clk_axi`` is ``clkbuf_leaf_4_clk_axi/A`` and
``clkbuf_leaf_6_clk_axi/A``. On release 1.3 the 233 pins over at the slow
corner are 153 buffer inputs and outputs, 8 clock-gate pins, 4 macro
``A_CLK`` pins and 68 register clock pins. The worst macro pin is
``u_seg0.u_odd.u_macro/A_CLK`` at 0.350 ns (slow), 0.276 ns (typical) and
0.219 ns (fast). Lines from release 1.3's report at the slow corner:

.. code-block:: text

   func   clk_core  slow   11615    0.357  clkbuf_2_0__f__00485_/A
   MISS  func clk_core slow: slew 0.357 ns at clkbuf_2_0__f__00485_/A within 0.150 ns
   MISS  func clk_core slow: slew 0.350 ns at u_seg0.u_odd.u_macro/A_CLK within 0.150 ns
   MISS  func clk_core slow: slew 0.344 ns at clkbuf_2_2__f__00485_/A within 0.150 ns
   MISS  func clk_core slow: slew 0.304 ns at clkbuf_6_2_0_clk_core/A within 0.150 ns
   MISS  func clk_core slow: slew over 0.150 ns at 233 tree pins, the 20 worst listed

Sign-off's own extraction of release 1.3 gives the same figures (0.357
ns at ``clkbuf_2_0__f__00485_/A``, 0.350 ns at
``u_seg0.u_odd.u_macro/A_CLK``, slow), so the miss is the layout's and not
the check's extraction. Sign-off's clock item reads only the register
clock pins and only at the typical corner, against the same 150 ps, and
passes (117.6 ps on release 2.1). The worst pins lie at the start of the
branches below the clock gates, where one ``sg13g2_buf_8`` drives a few
buffers spread over a wide area, and on the macro clock nets. The tree
builder meets its slew target on its own wire estimate, with the
platform's cut resistance, before routing, and the routed wires with the
LEF's cuts are slower.

The specification's constraints set no limit on the slew of clock paths,
so no target of the specification is missed, and sign-off's timing of
every release reads these slews. The tree misses the figure that it is
built to, which the check holds, so the check fails on every release and
the miss stands open in ``signoff/pending`` (``clock_tree_slew``). The
released layouts are frozen, so the fix, a tree that checks its routed
slew, waits for the next build from RTL. The bad case with the limit
tightened to 0.05 ns is refused on every layout, but the layouts already
fail at 150 ps, so it shows only that the tightened run fails.

2 Clock insertion arcs of the models
====================================

The views check compares each model's ``min_clock_tree_path`` and
``max_clock_tree_path`` of both clocks, at input transition 0, with the
flat layout in the model's convention: no driving cell and no transition
at the clock pin, the earliest sink in the minimum analysis and the latest
in the maximum, the constraints' derates dropped, and the model's own
extraction and corner. The largest difference over both edges and both
analyses of each release is given in the table below. Every release
passes within 25 ps.

=============== ============= ============= ============= =============
Release         Slow clk_core Slow clk_axi  Fast clk_core Fast clk_axi
=============== ============= ============= ============= =============
1.0             0.7 ps        2.9 ps        0.4 ps        0.2 ps
1.1             0.7 ps        0.5 ps        0.5 ps        0.2 ps
1.2             0.7 ps        0.5 ps        0.5 ps        0.2 ps
1.3             0.7 ps        0.5 ps        0.5 ps        0.2 ps
1.4             1.4 ps        0.5 ps        0.1 ps        0.4 ps
2.0             1.5 ps        0.3 ps        0.5 ps        0.1 ps
2.1             2.9 ps        0.5 ps        0.1 ps        0.3 ps
=============== ============= ============= ============= =============

With the derates left in, release 1.0's flat figures at the slow corner
differ from its model by -72 to +99 ps, because the model is written
without derates. Release 1.3's models therefore pass under the model's
convention, and the bad case is a copy of the slow model with the latest
``clk_core`` arc raised by 40 ps in every entry, refused on every release:

.. code-block:: text

   MISS  slow: clk_core max_clock_tree_path rise 2.023 ns in the model, 1.983 ns flat
