.. ------------------------------------------------------------------
.. 032_grade_signoff.rst
.. Final layout of the 145 MHz grade and its sign-off
.. ------------------------------------------------------------------

==========================================================
Run 032: the 145 MHz grade, SIGNOFF PASS
==========================================================

The layout of commit 1dabd67 (final DEF SHA-256 ``c9968565...``), built by
``make g145-gds g145-layout-views`` on 8 threads, was signed off whole
with ``--record`` (``signoff run signoff/kasolite_ras_145.toml --record``,
1,390 s): SIGNOFF PASS, 31 passed, with rebuilt, levels and record not
applicable. The own checks of the grade passed on the same layout and its
final netlist: floorplan, clock tree, views (with the release 1.3
footprint), spares, scan shift and four-state, each with its bad cases.
Excerpts of the reports are in ``runs/032_signoff_excerpts.rst``, and the
routed layout is drawn in ``runs/032_routed.png``.

1 Figures against the targets
=============================

The table below gives the grade's figures, sign-off's unless the source
says otherwise.

=============================== ================================= ===========================
Target                          Run 032                           Source
=============================== ================================= ===========================
clk_core 6.90 ns, slow, func    setup +0.251 ns                   slack
typ / fast, func                +2.500 / +2.770 ns                slack
shift, slow / typ / fast        +23.730 / +26.193 / +27.566 ns    slack
hold, slow / typ / fast         +0.395 / +0.231 / +0.115 ns       slack (both modes)
insertion delay, at most 2.7 ns clk_core 2.154 ns, clk_axi 1.924  clock-tree check (slow)
skew, at most 0.6 ns            0.449 ns over every sink, macros  clock-tree check (slow);
                                included; sign-off 0.449 ns       sign-off clocks
port budgets                    met; port registers within 0.117  sign-off sdc, clocks
                                ns of the mean arrival
routed utilization 53% +-0.5    53.31%, 996,283 um2 of cells      floorplan check, placement
render, latency                 1,648 cycles; 9, spread 0         bench, goals
die area, at most 3,250,000     3,170,522 um2 (release 1.3's)     goals
power, IR drop                  53.16 mW on the workload at 6.90  power, ir
                                ns; 0.083%
size                            41,825 cells synthesized          size
DRC, LVS, routing, antenna      pass, 0 router violations         drc, lvs, routing, antenna
=============================== ================================= ===========================

The worst setup paths are a coverage unit's edge lane
(``rise_length_q`` to ``covered_q``, +0.251 ns) and the enables of two
macros from the pass sequencer (+0.265 and +0.269 ns), which the macro
clocks' lead costs. The read paths keep more.

2 Useful skew
=============

Each macro clock leads its own capture registers as given in the table
below (``make g145-useful-skew``, flow's scaled extraction, mean of early
and late arrival, ns). The last column is the lead on the mean of every
register.

======================= ========= ===== ======= ===== ==========
Macro                   Registers Clock Capture Lead  Lead, all
======================= ========= ===== ======= ===== ==========
u_gain.u_sram.u_macro   64        1.713 1.798   0.085 0.062
u_seg0.u_even.u_macro   64        1.710 1.894   0.183 0.065
u_seg0.u_odd.u_macro    64        1.949 1.941   -0.008 -0.174
u_seg1.u_even.u_macro   64        1.907 1.991   0.084 -0.131
u_seg1.u_odd.u_macro    64        1.906 1.960   0.054 -0.130
u_seg2.u_even.u_macro   64        1.682 1.842   0.160 0.093
u_seg2.u_odd.u_macro    64        1.614 1.817   0.203 0.161
======================= ========= ===== ======= ===== ==========

No other register group is clocked apart on purpose.

3 Runs before
=============

Run 029 failed on fast hold (-0.020 ns), which the routed repair's hold
margin of 0.12 ns fixed. Run 030 met timing and failed on two clock
buffers that drove 9 and 10 loads, from the macro taps, and on the name
of the planted fault. Run 031 (flow only) limited the taps' fanout, and
its macro clocks came up to 0.34 ns before the registers' mean. Run 033
(flow only, to placement) tried the clone margin derived again from the
grade's clone record and was dropped (floorplan document, section 17.4).

4 Clone record
==============

The clone record of the final layout at 6.90 ns is in
``runs/032_clone_record.rst`` (``make g145-clone-record``). The clone
stage found one register of 16 or more loads within 0.60 ns of failing
and cloned it. Of the registers of 16 or more loads within 3 ns of
failing on the final layout, the worst lost 1.342 ns between the clone
stage and the routed layout (``u_accumulator.forward_select_q[4]``, +2.395
to +1.053 ns), and none fails: the least routed slack of the record is
+0.729 ns (``u_trap_input.decode_first_width_q[5]``). The margin that
this loss would give, 1.35 ns, was tried in run 033 and dropped.

5 Not run
=========

The kit's extra DRC rules were run once on a copy of this GDS (GDS
SHA-256 ``073ca3b4...``) and passed, 3 of 3 items in 4,308 s with no
marker. Density rules were not run.
The flow's own extraction, which the routed repair reads, sits 0.1 ns
optimistic on fast hold at the clock root of this tree, and the margin
that covers it is a fixed figure, not a repair on sign-off's extraction.
