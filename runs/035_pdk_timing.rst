.. ------------------------------------------------------------------
.. 035_pdk_timing.rst
.. The five released layouts timed at revision 0.1.4
.. ------------------------------------------------------------------

=================================================================
Run 035: the released layouts at cell-library revision 0.1.4
=================================================================

Releases 1.0 to 2.0 were signed off against the flow platform's copy of
the standard-cell Liberty, revision 0.1.3. The PDK installed on this
machine carries revision 0.1.4. ``make pdk-timing`` at commit 2a3c934
runs sign-off's timing group (corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions) on each released DEF through
``signoff/kasolite_ras_at_pdk.toml``, which takes the release's own
configuration (``-D config=...``) and names the PDK's Liberty at the three
corners. Nothing else changes: the layouts, constraints, SRAM views and
extraction are those of each release. The reference is each release's
sign-off at revision 0.1.3 in the clean-checkout ``make signoff`` of
f74a8b1 (same DEFs, figures equal to the release runs within the record
check's 2%). ``flow/pdk_timing_report.py`` writes the comparison into
``build/pdk_timing/pdk_timing.rst``, and ``flow/liberty_compare.py`` the
comparison of the two revisions into ``build/pdk_timing/liberty_compare.rst``.
Every run ended in SIGNOFF PARTIAL with all 8 timing checks passing.

1 Result
========

Every released layout passes at revision 0.1.4 in both modes at every
corner. No setup or hold endpoint is negative. The table below gives the
worst slack of mode ``func`` (ns) at 0.1.3 and at 0.1.4. Shift mode
keeps more than 23 ns of setup in every release, and its hold equals
that of ``func``.

=========== ============ ================ ================ ================
Release     DEF          Setup slow       Hold slow        Hold fast
=========== ============ ================ ================ ================
1.0         0261a147     +0.521 / +0.327  +0.272 / +0.233  +0.080 / +0.064
1.1         37bd90b9     +0.522 / +0.327  +0.246 / +0.219  +0.073 / +0.063
1.2         dbda8f6a     +0.522 / +0.327  +0.246 / +0.219  +0.073 / +0.063
1.3         41754ddd     +0.522 / +0.327  +0.243 / +0.217  +0.073 / +0.063
2.0         c9968565     +0.251 / +0.031  +0.395 / +0.383  +0.115 / +0.083
=========== ============ ================ ================ ================

Setup at the typical and fast corners loses 0.03 ns in every release
(release 2.0: +2.526 to +2.493 ns typical, +2.937 to +2.908 ns fast, on
the ``setup`` item). Release 2.0 keeps +0.031 ns at the slow corner, so
the grade's target holds at 0.1.4 by 31 ps. The layouts of releases 1.0
to 1.3 were made by a flow that already read revision 0.1.4, so only
their sign-off moves.

The SRAMs are still timed by their own Liberty. The timing tables of
each run hold the 128 read arcs (``A_CLK`` to ``A_DOUT``) of the SRAM
view at every corner, and the log names the SRAM view that sign-off
reads beside the PDK's cell library at each corner.

2 Classes that lose most
========================

The slow-corner setup loss is spread over the whole design: the
classes that lose most lose 0.27 to 0.32 ns at their worst endpoint and
0.21 to 0.30 ns on average, where the worst slack of the design moves by
0.194 ns (releases 1.x) and 0.220 ns (release 2.0). The five classes of
release 2.0 that lose most at the slow corner are given below (ns).

========================================================= ========= ========= ======== ======
Class (endpoint register)                                 Endpoints 0.1.3     0.1.4    Loss
========================================================= ========= ========= ======== ======
``u_edge_walker.pack_last_cycle_q``                       3         +0.761    +0.438   0.323
``u_edge_walker.pack_offset_q``                           21        +1.033    +0.719   0.314
``u_accumulator.gather_q``                                64        +1.147    +0.849   0.297
``u_trap_input.product_first_end_q``                      64        +0.792    +0.508   0.284
``g_coverage[].u_coverage.g_edge[].crossing_q``           72        +0.724    +0.450   0.274
========================================================= ========= ========= ======== ======

In releases 1.x the same families lead (``product_first_end_q``
0.294 ns, ``gather_q`` 0.285 ns, the queue bytes 0.283 ns). Hold loses
at most 0.08 ns in any class (the AXI handshake flags and
``below_s1_q`` of the coverage units at the slow corner, ``u_gain``'s
macro enable at the fast corner). The worst endpoint of release 2.0 at
0.1.4 is the coverage edge path that bound it at 0.1.3
(``g_coverage[2].u_coverage.g_edge[1].rise_length_q[1]`` to
``covered_q[1]``).

3 The two revisions
===================

``flow/liberty_compare.py`` compares the 84 cells of both revisions at
each corner. The delay tables agree: 10 cells (the ``a21oi``, ``a22oi``,
``nand4``, ``nor4``, ``o21ai``, ``dfrbpq`` and ``sdfrbp`` families) have
new tables on 50 of 270 delay arcs, the largest change of a delay entry is
4.2 ps (``sg13g2_a21oi_2``, B1 to Y, -0.23% at the slow corner) and the
mean change of the 25,039 delay entries is -0.0002%. The shift comes from
the input capacitance, as the table below gives.

============================================ ============== ============== ==============
Figure                                       Slow           Typical        Fast
============================================ ============== ============== ==============
Pins with a changed capacitance range        199 (75 cells) 199 (75 cells) 199 (75 cells)
Pins whose nominal capacitance moved         26             23             25
Largest nominal move                         -4.2%          +0.1%          +5.7%
                                             (sdfrbp_1      (nor4_2 A)     (sdfrbp_2
                                             RESET_B)                      RESET_B)
Median reach of a range below and above      9.6%, 9.1%     10.4%, 10.2%   11.3%, 10.0%
Largest range end change                     -26.5%         +63.8%         +27.0%
                                             (inv_16 A)     (einvn_8 A)    (inv_16 A)
Cells with changed timing tables             10 (62 arcs)   10 (58 arcs)   10 (54 arcs)
Largest delay entry change                   -4.22 ps       -3.85 ps       -1.45 ps
Largest setup or hold entry change           -2.7 ps        +2.8 ps        -2.8 ps
============================================ ============== ============== ==============

Revision 0.1.3 gives each range a single value equal to the nominal
capacitance, and 0.1.4 widens 199 of them to bracket it, by about 10%
each way. The maximum analysis loads each driver with the top of its
fanout's ranges and the minimum analysis with the bottom, so setup reads
slower and hold reads earlier data arrivals against the same clock:
in a three-load trial at the slow corner the late load rose from 24.2
to 26.7 fF. The other differences (renamed cell footprints, rewritten
flip-flop and condition expressions with the same logic, added
``sdf_edges`` and the revision and date) do not change timing. Units,
areas, pin limits, functions and operating conditions are equal.

4 Method decision
=================

Release 2.0 passes at every corner and mode at revision 0.1.4, so
release 2.1 takes the first branch of the specification's section 12.2:
release 2.0's layout is signed off again at 0.1.4 with its netlist,
placement, clock tree, routing, ports, pins, pin order and outline
frozen, and its views are written again at 0.1.4. No timing ECO and no
rebuild is needed, and no released database changes. No release is
listed open.

The planted fault of release 2.1 raises the setup uncertainty by
0.251 - 0.220 / 2 = 0.141 ns, to 0.371 ns, which leaves release 2.0's
layout about +0.11 ns at 0.1.3 and -0.11 ns at 0.1.4.

5 Not run
=========

The shift mode is timed but not classified. The capacitance ranges were
traced to the slack only by the trial named above, not endpoint by
endpoint. The classes come from sign-off's endpoint tables, which list
each endpoint's worst path, and loss is counted between the worst
endpoint of a class in each run.
