.. ------------------------------------------------------------------
.. 049_exact_signoff.rst
.. Whole sign-off of the two levels with exact pixel codes
.. ------------------------------------------------------------------

=======================================================
Run 049: whole sign-off of the exact levels
=======================================================

Both levels were laid out again from RTL and signed off by one ``make
signoff SIGNOFF_OPTIONS=--record`` from a clean checkout of commit
82e26bd, the first run of that target with the two levels alone. It
built both layouts side by side, signed the 133 MHz level off, ran its
own checks, and then signed off the 145 MHz level and ran its checks.
The RTL, model, vectors and bench patches are those of run 048.

1 What changed
==============

Run 048 left three items of the 133 MHz level open: ``equiv``, the routed
utilization (52.42%) and the clock slew (0.465 ns at a clk_core tree pin,
0.690 ns at the clk_axi root input). The changes below went into commit
82e26bd.

- Outline: growth from placement 1.0375, as measured on run 048's routed
  area (2,164,723 um2 over 2,086,409 um2), and the aim at 53.0%.
- clk_axi root wire: ``sg13g2_buf_16`` repeaters every 300 um from the
  port to the root buffer, before the balance cells.
- Upper clock nets: a net whose driver can grow no further and which
  reads over 0.25 ns on global routes routes at double width and spacing.
- The flow's synthesis writes its inner stages beside the netlist, which
  lets CI's equivalence check of the placed netlist run without a second
  synthesis.

Three other fixes for the clock slew were tried at the tree stage of run
048's placement (``flow/cts.tcl`` alone) and dropped, because each made
the tree later than the 2.7 ns insertion limit leaves room for once
routed. Run 048's latest register came at 2.348 ns at the tree stage and
at 2.573 ns routed. The trials are given in the table below, with the
registers' latest arrival and skew at the slow corner as the stage
reports them.

================================================ ================= ==========
Trial                                            Latest register   Skew
================================================ ================= ==========
run 048's tree                                   2.348 ns          0.253 ns
tree builder held to 300 um between its cells    3.426 ns (the     0.109 ns
                                                 builder's own
                                                 report; 048:
                                                 2.435 ns)
a buf_16 halfway to each far load of every net   mean 2.555 ns at  stopped
over 0.12 ns (131 repeaters)                     the macro step    there
                                                 (048: 2.297 ns)
a buf_16 halfway to each far load of the nets    2.561 ns          0.397 ns
over 0.25 ns (10 repeaters)
a copy of the driver for each far load of the    2.563 ns          0.507 ns
nets over 0.25 ns
double width and spacing on the nets over        2.315 ns          0.264 ns
0.25 ns (10 nets, kept)
================================================ ================= ==========

Before the layouts, the equivalence item was looked at on run 048's
layout. ``signoff run signoff/kasolite_ras_exact.toml --only equiv``
failed alone on the machine as it had in the whole run (30 copies without
partner, 815 registers unproved, 424 s), so the run 048 failure was not
the shared machine. A route and repair of the same tree with the
router's logic rebuilding stopped (no cone rebuilt) failed the same way
(809 registers). The same DEF passed ``--only equiv --seed 2`` (6 of 6
items, 336 s). No change to the clone stage followed.

2 Layouts
=========

The flow's figures are given in the table below, from the logs of the
run's build folder. The routed layouts are drawn in
``runs/049_routed_exact.png`` and ``runs/049_routed_145_exact.png``.

=============================================== =================== ===================
Figure                                          133 MHz             145 MHz
=============================================== =================== ===================
Die, core                                       2,843.52 x 1,908.90 same outline, pins
                                                um; core 2,823.36 x and pin order
                                                1,886.22 um
Registers cloned (clone stage)                  13                  88
Placed utilization, worst slack (ideal clocks)  51.19%, +0.453 ns   51.61%, -0.851 ns
Tree stage slow setup                           +0.268 ns           -0.615 ns
Routed slow setup, utilization                  +0.094 ns, 52.50%   -0.564 ns, 53.56%
After the last repair: slow setup, fast hold    +0.053, +0.084 ns   -0.731, +0.094 ns
After the last repair: cells, cell area         133,738,            141,138,
                                                2,148,195 um2       2,207,927 um2
Utilization                                     52.59%              53.71%
Router violations                               0                   0
DEF SHA-256                                     ``fbe17f1d...``     ``f4fa5616...``
=============================================== =================== ===================

3 The 133 MHz level
===================

The sign-off run (``signoff run signoff/kasolite_ras_exact.toml
--record``, 34 minutes with the 145 MHz level's layout running beside it)
passed every group but ``equiv``. ``lock`` was not applicable in the clean
checkout, which lies outside the folder of the locked files, and
``frozen``, ``rebuilt``, ``levels`` and ``record`` had nothing to judge;
``record`` wrote the run's figures to ``runs/signoff.csv``.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1289 s
     fail registers: 284 of 14309 registers' next states differ from the synthesised netlist
     note: 13 registers of the final netlist have no partner:
       g_coverage[0].u_coverage.g_edge[0].scale_s2_q[0]$_DFF_PP0__clone1, ...
   PASS  slack        setup/func/slow_1p08V_125C 0.13459 ns,
                      g_coverage[3].u_coverage.g_divide[0].g_carry.divisor_q[15]/Q to
                      g_coverage[3].u_coverage.g_divide[1].g_carry.remainder_q[32]/D
                      hold/func/fast_1p32V_m40C 0.086515 ns
   PASS  ir           drop/VDD 0.075833 % (at most 3); drop/VSS 0.074917 %
   PASS  clocks       port_skew/func/slow/clk_core 0.15498 ns (at most 0.5); slew 70.396 ps at
                      the typical corner, 0 of 14322 pins over
   PASS  size         1.1491e+05 cells (at most 1.2e+05), buffers and ties aside
   PASS  drc, lvs     0 violations; compared 368554 instances, 148730 nets and 311 ports
   PASS  mutants      100 % (at least 85), 30 of 30 caught
   PASS  power        104.7 mW on the run test=workload, mode func, corner typ_1p20V_25C

The unpaired copies are the same kind as in run 048: the clone stage's
copies of registers with 16 or more loads. The same DEF was then checked
with ``--only equiv`` at two other draws. ``--seed 2`` failed in the same
way (283 registers) and ``--seed 3`` passed (6 of 6 items, 295 s), as run
048's layout had passed at ``--seed 2``. The pairing thus depends on the
draw of the command's sampled points, not on the netlist, and the item is
listed as a fault of the command (``signoff/pending``). The project's own
check of the final netlist of ``11_eco.odb`` against the RTL stands in
(``make exact-equiv-final``, added in commit e53e155 and run on this
build): equivalent in 34 s, with the 13 copies merged into their sources,
and the copy with one gate changed refused in 102 s. Sign-off's ``rtl``
group passes on the same netlist.

The own checks on the same layout and final netlist gave the results
below, each beside its bad case, which was refused.

================================ ========= ==================================================
Check                            Result    Figure
================================ ========= ==================================================
floorplan (final)                pass      52.59% of the core, every setting and pin group held
clock tree                       **fail**  slew item (section 5); insertion and skew pass
views                            pass      abstract, pin order and models against the layout
spare groups                     pass      18 groups, 306 cells, farthest 30.0 um
scan shift (final netlist)       pass      14,322 flops in 8 chains (7 x 2,020 to 2,023, 179)
four-state (RTL and netlist)     pass      11 outputs known over 400 cycles
pixel codes (``signoff-rtl``)    pass      18,479 pixels exact; released RTL refused
equivalence of the final netlist pass      run on the same build after the run (commit e53e155)
================================ ========= ==================================================

4 The 145 MHz level
===================

The sign-off run (``signoff run signoff/kasolite_ras_145_exact.toml
--record``) failed ``slack`` and ``electrical`` and passed the other 28
groups, ``equiv`` and ``frozen`` among them: the 88 copies of the clone
stage were paired, and the ports, pins, pin order and outline equal the
133 MHz level's.

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C -0.65349 ns (at least 0),
                      g_coverage[3].u_coverage.denominator_s6_q[18]/Q_N to
                      g_coverage[3].u_coverage.g_divide[0].g_carry.remainder_q[25]/D;
                      157 of 29735 endpoints miss, by 35.91 ns in all
   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: axi_awaddr[7]
   PASS  equiv        registers: 14355 of 14355 registers' next states proved equal
   PASS  ir           drop/VDD 0.07475 %; drop/VSS 0.11817 % (at most 3)
   PASS  power        114.7 mW on the run test=workload

The setup miss was set at placement. With ideal clocks the placed layout
was 0.851 ns short, in the first stage of the dividers, where run 048's
placement of the same netlist on a core 0.9% larger had +0.222 ns. The
tree stage's repair ended at -0.615 ns, the global-route repair with its
0.15 ns margin at -0.878 ns, and the routed repair at -0.731 ns (flow
extraction). The worst path of the tree stage runs through about 50 cells, 19 of them
inverters of repair that carry it across the unit, and its capture clock
arrives 0.30 ns before its launch clock. A tree without the
double-width rule, run on the same placement, gave -0.636 ns at the tree
stage and a skew of 0.286 ns, so the rule is not the cause of the setup
miss. No second layout of the level was made in this run.

The buffer of ``axi_awaddr[7]`` (``rebuffer293``, a ``sg13g2_buf_1``)
stands in the databases up to scan stitching and is gone from
``7_detail_place.odb``, where the port drives a ``sg13g2_nand2_2``
directly: the setup repair of the detailed-placement stage took it out.
Run 048's layout of the same netlist kept it. The routed utilization, 53.71%, lies above 53% within half a point,
as the shared outline made likely.

The own checks on the same layout and final netlist gave the results
below, each beside its bad case, which was refused. ``make signoff``
therefore ended ``signoff: FAIL, 145exact exact failed a check`` after 185
minutes, with 19 GB of disk under the build folder.

================================ ========= ==================================================
Check                            Result    Figure
================================ ========= ==================================================
floorplan (final)                **fail**  utilization 53.71% of the core; every other item
                                           held
clock tree                       **fail**  skew 0.601 ns and slew (section 5); insertion
                                           passes
views                            pass      abstract equal in size and pins to the 133 MHz
                                           level's
spare groups                     pass      18 groups, 306 cells
scan shift (final netlist)       pass      14,350 flops in 8 chains
four-state (RTL and netlist)     pass      11 outputs known over 400 cycles
================================ ========= ==================================================

5 Clock tree
============

The clock-tree check of the 133 MHz level passes insertion delay and
skew and fails its slew item:

.. code-block:: text

   PASS  func clk_core slow: insertion delay 2.304 ns (mean 2.127) within 2.700 ns
   PASS  func clk_core slow: skew 0.533 ns over 14150 sinks within 0.600 ns
   PASS  func clk_axi slow: insertion delay 2.174 ns (mean 2.147) within 2.700 ns
   MISS  func clk_core slow: slew 0.285 ns at clkbuf_4_0__f_clk_core/A within 0.150 ns
   MISS  func clk_core slow: slew over 0.150 ns at 29 tree pins, the 20 worst listed
   MISS  func clk_axi slow: slew 0.166 ns at clkbuf_3_1_0_clk_axi/A within 0.150 ns

The worst pin fell from 0.465 to 0.285 ns and the clk_axi root input from
0.690 ns to within the limit, where its port now lies 11 um from the root
buffer and one repeater was placed. The double-width rule went on 10 nets
at the tree stage and on 2 more after the macro clocks were hung. The
skew rose from 0.455 to 0.533 ns, because the widened branches arrive
earlier. The remaining pins lie on the upper clk_core nets and below the
clock gates, whose single size cannot grow.

On the 145 MHz level the widened nets raised the skew from 0.412 ns (run
048) to 0.601 ns, 1 ps over the limit, and the worst tree pin to 0.330 ns
(47 pins over 150 ps). A trial of its tree without the rule, on the same
placement, gave 0.286 ns of skew and -0.636 ns of setup at the tree
stage, so the rule costs skew but does not cause the setup miss.

=============================== ============ ============ ============ ============
Figure (slow corner)            133 MHz,     133 MHz,     145 MHz,     145 MHz,
                                run 048      run 049      run 048      run 049
=============================== ============ ============ ============ ============
clk_core latest arrival         2.573 ns     2.304 ns     2.443 ns     2.490 ns
clk_core skew                   0.455 ns     0.533 ns     0.412 ns     0.601 ns
clk_core tree pins over 150 ps  31           29           30           47
worst clk_core tree pin         0.465 ns     0.285 ns     0.244 ns     0.330 ns
worst clk_axi tree pin          0.690 ns     0.166 ns     within       within
=============================== ============ ============ ============ ============

6 What was not run
==================

- The kit's extra DRC rules and the density rules were not run on either
  layout.
- Sign-off's ``lock`` group was not applicable in the clean checkout, which
  lies outside the folder of the locked files.
- ``make exact-equiv-final`` was run on this build after the run, from
  commit e53e155; the run itself did not have the target.
- The 145 MHz level was laid out once; no change for its placement was
  tried.
- CI of commit 96575e8 passed on a clean clone in 38 minutes beside the
  145 MHz level's sign-off run.
