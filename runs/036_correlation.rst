.. ------------------------------------------------------------------
.. 036_correlation.rst
.. The flow against sign-off, and the grade's flow at 0.1.4
.. ------------------------------------------------------------------

=================================================================
Run 036: the flow against sign-off, the grade's flow at 0.1.4
=================================================================

The routed repair of release 2.0 keeps a fixed hold margin of 0.12 ns,
because the flow's fast hold read about 0.1 ns more optimistic than
sign-off's (run 029). This run finds the cause, measures the flow against
sign-off endpoint by endpoint, derives the margin again, and runs the
grade's flow from RTL at revision 0.1.4 of the cell library in
``build/g145_pdk`` (``GRADE=145pdk``, ``flow/settings_145_pdk.tcl``) as the
correlation run. Release 2.1 is release 2.0's layout (run 035), so what
this run saves takes effect with the next build from RTL.

``make correlation`` (``flow/correlation.tcl``, in the layout tool) opens
a routed database as the routed repair does, extracts it with the flow's
own rules at the slow, typical and fast corners and writes every setup and
hold endpoint's slack. ``flow/correlation_report.py`` joins the tables
with sign-off's timing tables and compares sign-off's and the flow's worst
100 endpoints of each check at each corner (flow less sign-off).

1 Cause
=======

On release 2.0's routed database against its sign-off at 0.1.3 (``make
g145-correlation`` with ``CORRELATION_SIGNOFF=build/signoff/kasolite_ras_145``,
once as flowed and once with ``CORRELATION_VIA_RESISTANCE`` set to the
technology LEF's cuts), the differences over sign-off's worst 100
endpoints are given below (ns).

====== ===== ====================================== ======================================
Corner Check Platform's cuts (2 ohm)                LEF's cuts (20 ohm)
             mean / largest / within 25 ps          mean / largest / within 25 ps
====== ===== ====================================== ======================================
slow   setup -0.035 / +0.258 / 3                    -0.060 / +0.011 / 19
slow   hold  +0.005 / +0.077 / 95                   +0.001 / +0.022 / 99
typ    setup -0.050 / +0.111 / 10                   -0.087 / +0.035 / 2
typ    hold  +0.010 / +0.109 / 89                   +0.001 / +0.014 / 99
fast   setup -0.002 / +0.115 / 4                    -0.032 / +0.039 / 2
fast   hold  +0.026 / +0.104 / 63                   +0.001 / +0.010 / 99
====== ===== ====================================== ======================================

The cut resistance accounts for the fast-hold gap. With the platform's
cuts the flow's summed net resistance is a median 17% of sign-off's, with
the LEF's 99.5%. The worst crossings run from ``clk_axi`` to ``clk_core``
with no common clock path (``u_axi_regs.event_clear_q[3]`` to
``u_pass_sequencer.events_q[3]``): their ``clk_core`` capture arrives at
the fast corner at 0.734 ns with 2-ohm cuts, 0.874 ns with the LEF's and
0.870 ns on sign-off's extraction, and their slack reads 0.220, 0.117 and
0.116 ns. Sessions that read sign-off's own extraction into the flow's
database separate the rest, which stays outside 25 ps:

- Setup reads 0.07 to 0.10 ns pessimistic, because the layout tool's
  extractor gives 2.7% more capacitance than sign-off's from the same
  rules file (4.9% on clock nets). On sign-off's extraction the register
  paths match with a median of 0.000 ns.
- Input ports differ by 0.03 to 0.06 ns. The flow takes the port budget's
  reference clock pin when the constraints are read, before extraction and
  once for every corner, where sign-off takes it per corner after its
  extraction.
- Output ports read 0.04 to 0.09 ns pessimistic in the layout tool's
  timer, also on sign-off's extraction.
- The flow leaves the scan enable free, so it times 8,403 endpoints that
  sign-off holds by case analysis, among them the paths from ``dft_se``
  to the macros' ``A_MEN``, which set its typical and fast setup.

Derates, clock reconvergence, the Liberty views and the capacitance
scaling agree. With these causes taken out, every register endpoint
matches within 1 to 7 ps.

2 The grade's flow at 0.1.4
===========================

The first run took the LEF's cuts into every stage through the kit's RC
settings. The estimates then priced each cut at 20 ohm from placement on,
and repair buffered more: placement ended at 962,597 um2 (release 2.0:
947,670 um2, run 032), with 443 gcell edges over the tracks against 126,
and the global route stopped on overflow (GRT-0116), with 1,231 nets to
cross the channel from (864, 547) to (1634, 670) um where the router
counted 722 tracks. The fix (commit ff2356e) keeps the platform's cuts in
placement and the tree, as release 2.0 did, and gives the routed stages
alone the LEF's cuts (``route(via_resistance)``): the global routes, the
routed repair, the views and the useful-skew report. The routed hold
margin is 0.042 ns (section 4). The second run reached the final layout,
and sign-off's timing and power groups (``make g145pdk-correlation-signoff``,
release 2.1's limits) pass on it. Its figures are given below against
release 2.0 (run 032, at 0.1.3) and release 2.1 (run 037, release 2.0's
layout at 0.1.4).

============================== ============== ============== ==============
Figure                         Release 2.0    Release 2.1    Grade at 0.1.4
============================== ============== ============== ==============
Synthesis (cells, um2)         41,832         as 2.0         41,895
                               1,412,130                     1,412,580
Placed area, gcell edges over  947,670, 126   as 2.0         950,907, 68
the tracks
Setup slow / typ / fast (ns)   +0.251 /       +0.031 /       +0.089 /
                               +2.500 /       +2.493 /       +2.414 /
                               +2.770         +2.908         +2.690
Hold slow / typ / fast (ns)    +0.395 /       +0.383 /       +0.295 /
                               +0.231 /       +0.203 /       +0.178 /
                               +0.115         +0.083         +0.094
Routed repair cells added      1,413          as 2.0         509
Hold buffers (``hold*``), all  2,031,         as 2.0         1,602,
stages                         19,376 um2                    17,404 um2
Delay cells                    742            as 2.0         817
Cells, cell area, utilization  52,228,        as 2.0         52,034,
                               996,283 um2,                  996,136 um2,
                               53.31%                        53.31%
Workload power                 53.16 mW       53.67 mW       53.83 mW
============================== ============== ============== ==============

The layout of the second run is drawn in ``runs/036_g145_pdk.png``
(``make g145pdk-picture-final``). The macro column, the accumulator, the
pass reader and the mapper lanes sit as in release 2.0
(``doc/kasolite_ras_145.png``), but the placer turned the west half round:
the edge walker lies to the north and the coverage units to the south-west,
where release 2.0 has the coverage units beside the top of the column. The grade at 0.1.4 is larger in synthesis and
placement by about 3,000 um2, because the capacitance ranges of 0.1.4 load each driver more in the
maximum analysis, and the tree stage repairs more hold (1,026 hold buffers
against 588), because the minimum analysis takes the low end of the
ranges. The routed repair adds 904 fewer cells.

3 Correlation at 0.1.4
======================

The correlation of the grade's flow at 0.1.4 with its sign-off (``make
g145pdk-correlation``) is given below, over sign-off's worst 100
endpoints (ns).

====== ===== ======== ======== ======== ============= =================
Corner Check Mean     Median   Largest  Within 25 ps  Worst, flow /
                                                      sign-off
====== ===== ======== ======== ======== ============= =================
slow   setup -0.073   -0.071   -0.016   2             +0.003 / +0.089
slow   hold  -0.004   -0.001   +0.013   100           +0.248 / +0.295
typ    setup -0.089   -0.095   +0.032   8             +1.564 / +2.414
typ    hold  -0.002   +0.001   +0.008   89            +0.160 / +0.178
fast   setup -0.045   -0.112   +0.037   2             +2.419 / +2.690
fast   hold  +0.001   +0.001   +0.005   100           +0.084 / +0.094
====== ===== ======== ======== ======== ============= =================

Hold now agrees within 25 ps on 100, 89 and 100 of sign-off's worst 100
endpoints, and the flow is at most 13 ps optimistic. Setup stays 0.07 to
0.11 ns pessimistic, from the extractor's capacitance (section 1), and is
listed as not within 25 ps. The flow's worst 100 at the slow corner
include the scan-enable paths to ``A_MEN`` (up to 2.66 ns pessimistic)
and, in hold, the beam outputs (0.14 ns pessimistic at the slow corner),
both of the causes of section 1.

4 Hold margin
=============

The routed repair's hold margin is the largest optimistic hold difference
at any corner with the LEF's cuts on release 2.0's layout, 0.022 ns (slow
corner, section 1), plus the 0.02 ns that release 1.0 keeps for the wires
of the repair's own cells: 0.042 ns. On the grade's layout at 0.1.4 the
largest optimistic difference is 0.013 ns, inside it.

The saving of the margin alone is measured on the same routed database of
the second run, repaired once with release 2.0's 0.12 ns and once with
0.042 ns. It is given in the table below.

============================== ================== ==================
Figure                         Margin 0.12 ns     Margin 0.042 ns
============================== ================== ==================
Routed repair cells added      1,861              509
Cells, cell area               53,386,            52,034,
                               1,009,013 um2      996,136 um2
Utilization                    53.72%             53.31%
Flow's hold slow / fast (ns)   +0.334 / +0.131    +0.248 / +0.084
Workload power (sign-off)      53.88 mW           53.83 mW
============================== ================== ==================

The margin of 0.12 ns would add 1,352 cells, 12,877 um2 and 0.05 mW of
workload power, and put the layout over the 53.5% ceiling. Against release 2.0 itself, the grade at
0.1.4 ends with 429 fewer hold buffers (1,972 um2 less) and 147 um2 less
cell area, after the about 3,000 um2 that the new revision adds.

5 Macro lead
============

The tree aims each macro clock at the mean arrival of its capture
registers less ``cts(macro_lead)`` (0.0), on the placement estimate.
``make clock-estimate`` and ``make estimate-trials`` compare the offset
(capture mean less macro clock, slow corner) of each estimate with the
routed extraction of the grade's layout at 0.1.4 (LEF's cuts, useful-skew
report). The table below gives the offsets (ns).

===================== ========= ======== ========= ======= ========
Macro                 Placement Global   Gcell     Routed  Routed,
                                routes   centres           fast
===================== ========= ======== ========= ======= ========
u_gain.u_sram         -0.032    -0.221   +0.392    +0.055  -0.043
u_seg0.u_even         -0.009    +0.205   +0.199    +0.106  +0.129
u_seg0.u_odd          -0.002    +0.186   +0.202    +0.116  +0.131
u_seg1.u_even         -0.036    -0.177   +0.048    +0.067  +0.001
u_seg1.u_odd          -0.035    -0.168   +0.048    +0.072  +0.003
u_seg2.u_even         +0.009    +0.308   +0.305    +0.431  +0.206
u_seg2.u_odd          -0.032    -0.124   +0.033    +0.184  +0.000
===================== ========= ======== ========= ======= ========

Against the routed offsets the placement estimate errs by -0.167 ns on
average (-0.42 to -0.09 ns), the estimate on global routes by -0.146 ns
(-0.31 to +0.10 ns) and the gcell-centre estimate by +0.028 ns (-0.15 to
+0.34 ns). The placement estimate with the LEF's cuts errs as the
placement estimate does (-0.170 ns). On release 2.0's layout the
placement estimate erred by -0.149 ns (-0.24 to -0.06 ns): most of it on
the capture registers' own clock leaves, which it puts 0.03 to 0.25 ns
early, and on two long macro wires that the router detoured (priced at
about 2.4 kohm against 0.74 to 0.84 kohm extracted). No estimate
predicts the lead of each macro better than the placement estimate, so
``cts(macro_lead)`` stays 0.0 and the routed leads come out +0.055 to
+0.431 ns at the slow corner (-0.043 to +0.206 ns at the fast corner).
The lead follows from the measured bias, not from a calibrated estimate,
and stays an open item.

6 Not run
=========

The correlation covers mode ``func``. The first run at 0.1.4 stopped at
its global route and was not routed. The variant with the 0.12 ns margin
was repaired in a scratch folder from the second run's routed database by
the same stage with that one setting changed, and only sign-off's power
group ran on it. The grade at 0.1.4 is not a release: its layout has no
GDS, no whole sign-off and no own checks beyond CI's placement checks.
