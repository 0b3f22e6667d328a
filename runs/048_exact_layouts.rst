.. ------------------------------------------------------------------
.. 048_exact_layouts.rst
.. Sign-off layouts of the levels with exact pixel codes
.. ------------------------------------------------------------------

=====================================================
Run 048: sign-off layouts of the exact levels
=====================================================

Both levels were laid out from RTL (``make build-exact build-145exact``)
and signed off (``make signoff-exact``, and ``signoff-145exact`` with
``-o signoff-exact``), one after the other on one machine.

1 First pass
============

On the core of commit 0a95217 (aimed at 52.65% from run 047) the RTL of
commit 6f073d8 gave the figures below. The grade's stage 4, two 22 x 20
products, ended at -0.148 ns, even with 0.15 ns of setup margin in its
global-route repair (commit d61b918), and a tap net of the 133 MHz level's
clock tree took two macro buffers beside seven leaf buffers, which
sign-off's electrical check refused at a fanout of 9 (commit f8d21d7 caps
the taps at 8 loads).

======================================= =================== ===================
Figure                                  133 MHz             145 MHz
======================================= =================== ===================
After the last repair                   -0.011 ns, 52.74%   -0.148 ns, 54.36%
Cells, cell area                        135,654, 2,103,944  142,643, 2,188,613
======================================= =================== ===================

Commit eded45b spreads the cross products over three stages (run 045),
which added 1,009 registers, and commit 0cc59f1 sizes the core from the
133 MHz level's placed area with them (2,086,409 um2, grown by the 4.19%
that its tree and repairs added in the first pass).

2 Sign-off pass
===============

The layouts of commit 0cc59f1:

======================================= =================== ===================
Figure                                  133 MHz             145 MHz
======================================= =================== ===================
DEF SHA-256                             ``f1616770...``     ``46fcb6ba...``
Die                                     2,857.92 x 1,916.46 same outline, pins
                                        um                  and pin order
Synthesized cells (size check count)    116,648 (114,912)   121,333 (119,541)
Placed utilization, worst slack         50.89%, +0.405 ns   51.46%, +0.222 ns
Routed slow setup                       +0.126 ns           +0.132 ns
After the last repair: cells            135,647             139,199
Cell area, utilization                  2,164,723 um2,      2,205,093 um2,
                                        52.42%              53.17%
Flow slow setup, slow hold, fast hold   +0.027, +0.268,     +0.028, +0.291,
                                        +0.091 ns           +0.093 ns
Router violations                       0                   0
======================================= =================== ===================

The 133 MHz level's cells grew 3.75% from placement against the 4.19% of
the first pass, so it routed at 52.42%, 0.08 points under the half point
(``make exact-floorplan-check-final`` fails; ``signoff/pending``,
``floorplan_exact_utilization``). The grade lies inside it at 53.17%.

The clock-tree check passes insertion delay and skew on the 133 MHz level
(clk_core latest 2.573 ns, skew 0.455 ns; clk_axi latest 2.304 ns at the
slow corner) and fails its slew item:

.. code-block:: text

   MISS  func clk_core slow: slew 0.465 ns at clkbuf_3_1__f_clk_core/A within 0.150 ns
   MISS  func clk_core slow: slew over 0.150 ns at 31 tree pins, the 20 worst listed
   MISS  func clk_axi slow: slew 0.690 ns at clkbuf_0_clk_axi/A within 0.150 ns

On the grade the check also passes insertion delay and skew (clk_core
latest 2.443 ns, skew 0.412 ns; clk_axi latest 2.335 ns) and finds 30
clk_core tree pins over 150 ps, worst 0.244 ns at
``u_accumulator.g_macro[1].u_buffer_word_gate.u_cell/CLK``; clk_axi
passes.

Own checks on the 133 MHz level: views, spare groups, scan shift through
every chain (14,339 scan flops in 8 chains) and four-state simulation
pass with their bad cases; the floorplan check and the clock-tree check
fail as above.

3 Sign-off runs
===============

The first whole run of the 133 MHz level was killed by the kernel when
both levels' runs shared the machine's memory, after 19 groups had passed
(lock to gatesim). The first whole run of the 145 MHz level passed 31
groups and failed only ``record``, because ``runs/signoff.csv`` held no
row of the new level:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1633 s
   PASS  lvs          10 of 10 items passed, 2955 s
   PASS  drc          3 of 3 items passed, 2958 s
   PASS  faults       2 of 2 items passed, 524 s
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_render_cycles=1645 bench_beam_latency=9 ... power_mw=115.65 period_ns=6.9
     setup_slack_ns=0.089909 hold_slack_ns=0.092208
   SIGNOFF FAIL kasolite_ras_145_exact (not signed off): 31 passed; failed: record

Both levels were then run whole again with ``--record`` (7 cores each).

The 133 MHz level's run with ``--record`` (commit bd149d2's layout, DEF
``f1616770...``) passed 29 groups and failed ``equiv``; ``record`` wrote
its 16 figures:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 2486 s
     fail registers: 815 of 14309 registers' next states differ from the synthesised netlist:
       g_coverage[0].u_coverage.part0_q[0], ... and 810 more
     note: 30 registers of the final netlist have no partner:
       g_coverage[0].u_coverage.g_edge[0].scale_s2_q[0]$_DFF_PP0__clone1, ...
   PASS  rtl          7 of 7 items passed, 2733 s
   PASS  faults       6 of 6 items passed, 551 s
   figures: bench_render_cycles=1645 bench_beam_latency=9 synth_cells=1.1664e+05 ...
     power_mw=104.45 period_ns=7.52 setup_slack_ns=0.10782 hold_slack_ns=0.088096
   SIGNOFF FAIL kasolite_ras_exact (not signed off): 29 passed; failed: equiv

The clone stage copied 30 registers of ``scale_s2_q`` with 16 or more
loads. The grade's 70 clones passed ``equiv`` in its first run. The
unpaired clones of the 133 MHz level leave the registers they feed
unproved; sign-off's own comparison with the RTL (``rtl``) and the
gate-level simulation pass on the same netlist. The layout was not built
again without the clone stage in this session (``signoff/pending``,
``equiv_exact_clones``).

The grade's run with ``--record`` passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          10 of 10 items passed, 1719 s
   PASS  drc          3 of 3 items passed, 1770 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_render_cycles=1645 bench_beam_latency=9 synth_cells=1.2133e+05 ...
     power_mw=115.65 period_ns=6.9 setup_slack_ns=0.089909 hold_slack_ns=0.092208
   SIGNOFF PASS kasolite_ras_145_exact: 31 passed; not applicable: rebuilt, levels, record

A first run with ``--record`` was killed by the kernel for memory while
it shared the machine with the 133 MHz level's run; the run above shared
it with that run's last groups only.

