.. ------------------------------------------------------------------
.. 028_outline.rst
.. Trial synthesis and placement of the grade, outline decision
.. ------------------------------------------------------------------

==========================================================
Run 028: trial placement of the grade, outline decision
==========================================================

The grade's RTL (the release 1.3 copy with the patches of ``grade/rtl/``,
commits 428fdc6 to afef3b7) was synthesized at 6.90 ns and placed on the
release 1.3 outline by ``make g145-place`` at commit 9f8e9cf, with the
capture stage, scan flip-flops, clock gates, 5% derates and 0.23 ns of
setup uncertainty. Its placed cell area is held to the budget of the
Kasolite-RAS specification, section 11.3. The release 1.3 RTL went
through the same stages first, as the reference.

1 Figures
=========

The table below gives synthesis and placement of both. Placed timing is
the flow's, at the slow corner with ideal clocks.

================================== ================= =================
Figure                             Release 1.3 RTL   Grade RTL
================================== ================= =================
Cells after synthesis              42,356            41,832
Registers                          8,387             8,337
Synthesis area (macros included)   1,418,271 um2     1,412,130 um2
Synthesis estimate at 6.90 ns      +0.03 ns          +0.06 ns
Placed cells                       48,712            47,979
Placed cell area                   956,463 um2       944,998 um2
Placed WNS, TNS                    +0.880 ns, 0      +0.894 ns, 0
Placed utilization                 52.02%            51.65%
================================== ================= =================

The grade's RTL takes 11,465 um2 less than release 1.3's. Its forwarding
store holds 5 entries in place of 6, the accumulator's two port data
registers of 64 bits are gone, and the pass reader keeps one selected
word pair in stage 4 (specification, section 11.4). The 448 capture
registers take the two-drive scan flip-flop (+4,064 um2).

2 Decision
==========

The table below holds the grade's placed area to the budget on the
release 1.3 outline.

============================================= ===============
Part                                          Grade
============================================= ===============
Placed cell area                              944,998 um2
Tree, hold and routed repair (4.56%)          43,092 um2
18 spare groups                               4,796 um2
Estimate of the routed cells                  992,886 um2
Budget at 53.5% of the release 1.3 core       1,002,107 um2
Estimated routed utilization                  53.19%
============================================= ===============

The estimate lies 9,221 um2 under the budget, so the release 1.3 outline,
pins, pin order, layers and grid stand, and the grade keeps all 18 spare
groups. The sign-off configuration's frozen table keeps ports, pins, pin
order and outline of the release 1.3 DEF. The first routed layout of the
grade came out at 983,477 um2 (52.90%), with the spare groups in.

3 Placed timing
===============

Placed timing is within 5% of the period: +0.894 ns against the aim of
-0.345 ns. On placements without the capture stage, the worst placed
slacks by class moved as follows (release 1.3 RTL, grade RTL): capture registers' output stages +1.300,
+2.933 ns; accumulator forwarding select +1.041, +1.538 ns; capture
column +1.254, +1.771 ns; pass reader buffer select +1.553, +1.640 ns;
coverage tags into the queue +0.886, +1.155 ns. The worst remaining
placed paths are the macro reads into the capture registers (+0.505 ns
with ideal clocks), the coverage units' edge lanes (+0.573 ns), the edge
walker (+0.712 ns) and the trapezoid products (+0.801 ns).

The placement's gcell edges over the tracks rose from 22 without the
capture stage to 78 with it on the release 1.3 RTL, and are 117 on the
grade's RTL (2,117 over the adjusted capacity), round the capture rows in
the channels. Global and detailed routing of the first grade layout closed
with no overflow and no violation.

Not run here: sign-off timing of the trial, which the final run gives.
