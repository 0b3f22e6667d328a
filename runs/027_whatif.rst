.. ------------------------------------------------------------------
.. 027_whatif.rst
.. Release 1.3 timed at the 145 MHz grade's clocks
.. ------------------------------------------------------------------

==========================================================
Run 027: what-if timing of release 1.3 at 6.90 ns
==========================================================

The routed layout of release 1.3 (DEF SHA-256 ``41754ddd...``, run 025)
was timed under the grade's functional constraints
(``constraints/func_145.sdc``: ``clk_core`` 6.90 ns, ``clk_axi``
13.80 ns, the port budgets of the Kasolite-RAS specification, section
11.1) before any change to the RTL or the flow. ``make whatif`` at commit
bf7bf06 runs sign-off's slack group on the layout
(``signoff/kasolite_ras_145_whatif.toml``), which extracts it as sign-off
does, and then times sign-off's own database and extraction again, one
corner a session, with the 5% derates and the 0.23 ns of setup
uncertainty that the constraints set (``flow/whatif.tcl``). The tables
below are written by ``flow/whatif_report.py`` into
``build/g145_whatif/whatif.rst``. The shift mode keeps its 40 ns and is
not repeated here (release 1.3: +24.047 ns at the slow corner).

The first session read the kit's cell library and found 1,478 endpoints
below 0.62 ns and a worst slack of -0.293 ns, where sign-off's slack group
found -0.098 ns. Sign-off reads the platform's copy of the cell library,
an earlier revision (0.1.3) than the kit's (0.1.4), whose delays lie about
2% lower at the slow corner. Read with the platform's copy, the session
gives sign-off's figures to the picosecond. The flow of releases 1.0 to
1.3 times against the kit's revision, which accounts for about 0.2 ns of
the 0.39 ns by which its own slack stood below sign-off's (+0.131
against +0.522 ns, runs 019 and 025).
The grade is synthesized and laid out against the platform's copy
(``flow/settings_145.tcl``).

1 Summary
=========

Release 1.3 comes within 0.1 ns of the grade. The table below gives the
worst and total negative slack by corner.

======  =====  ========  ==============  ===================
Corner  Check  Worst     Total negative  Endpoints < 0.62 ns
======  =====  ========  ==============  ===================
slow    setup  -0.098    -0.356          1,036
slow    hold   +0.243    0               10,805
typ     setup  +2.324    0               0
typ     hold   +0.152    0               15,254
fast    setup  +2.684    0               0
fast    hold   +0.073    0               17,261
======  =====  ========  ==============  ===================

Six of 17,802 endpoints fail, all at the slow corner, in four classes.
Hold does not move with the period.

2 Classes
=========

Endpoints were put into classes by the register families at both ends of
their worst path, as the report finds them, with bus and copy indices
folded. The table below gives the classes that hold an endpoint within
0.40 ns, with the endpoints within 0.62 ns, those that fail, the worst
slack and where the endpoints lie (um, from the die's south-west corner).
The report lists 37 classes in all.

====================================================== ========= ======= ====== ==========================
Class                                                  Endpoints Failing Worst  Endpoints at
====================================================== ========= ======= ====== ==========================
accumulator ``forward_select_q`` to ``store_word_q``   10        1       -0.098 x 1165-1472, y 249-605
accumulator ``capture_column_q`` to ``port_din_q``     45        1       -0.097 x 1052-1709, y 227-567
segment macro ``A_DOUT`` to its capture register       252       3       -0.096 x 911-1748, y 257-692
accumulator ``forward_select_q`` to ``port_din_q``     16        1       -0.043 x 1005-1181, y 257-620
pass reader ``buffer_3_q`` to ``last_column_q``,       11        0       +0.061 x 1546-1756, y 646-964
``cur_4_q``, ``prev_4_q``
coverage ``tag_q`` to accumulator ``g_queue``,         308       0       +0.066 x 610-1149, y 11-529
``gather_q``
coverage unit edge lanes (``rise_length_q`` to         138       0       +0.099 x 375-1213, y 616-1436
``covered_q``, ``inv_s1_q`` and ``depth_q`` to
``crossing_q``)
trapezoid input decode to products                     25        0       +0.157 x 89-324, y 412-741
accumulator ``forward_select_q`` to ``buffer_word_q``  14        0       +0.190 x 1040-1305, y 590-605
pass sequencer ``position_q`` to play registers        11        0       +0.322 x 1373-1716, y 934-1081
accumulator ``queue_read_q`` to ``port_addr_q``        3         0       +0.332 x 1247-1266, y 627-646
edge walker ``walk_next_last_q`` to ``walk_yb_q``      94        0       +0.386 x 199-552, y 480-998
pass sequencer ``render_buf_q`` to ``store_word_q``    8         0       +0.391 x 1508-1700, y 246-367
====================================================== ========= ======= ====== ==========================

Further out lie the synchronized core reset's release into the pass
reader (+0.434 ns, 6 endpoints), the gain macro's read (+0.439 ns, 24),
the pass reader's offset into the mapper lanes (+0.488 ns, 1) and the
capture registers' output into the accumulator's port data (+0.557 ns, 1).
The classes of the clocks and ports are given apart in the table below,
each with its worst slack whether it fails or not (ns).

===================== ========== ========= ========= ========= ========== =========
Group                 Slow setup Slow hold Typ setup Typ hold  Fast setup Fast hold
===================== ========== ========= ========= ========= ========== =========
clk_core to clk_core  -0.098     +0.243    +2.511    +0.173    +3.987     +0.081
clk_axi to clk_axi    +7.974     +0.285    +10.365   +0.152    +11.616    +0.073
clk_core to clk_axi   +0.706     +0.619    +3.098    +0.384    +4.429     +0.245
clk_axi to clk_core   +2.163     +0.428    +3.947    +0.226    +4.936     +0.097
trapezoid link in     +2.565     +0.439    +3.074    +0.250    +3.362     +0.151
trapezoid link out    +2.940     +0.729    +3.336    +0.395    +3.566     +0.226
``scan_start``        +1.943     +0.857    +2.636    +0.432    +3.010     +0.218
beam outputs          +1.702     +0.468    +2.324    +0.281    +2.684     +0.162
AXI4-Lite inputs      +1.607     +0.459    +3.989    +0.266    +5.287     +0.157
AXI4-Lite outputs     +5.366     +0.622    +6.170    +0.337    +6.629     +0.192
``irq``               +10.072    +0.566    +10.372   +0.307    +10.542    +0.173
resets (recovery)     +1.653     -         +2.597    -         +3.121     -
scan inputs           +2.108     +0.437    +2.845    +0.262    +3.256     +0.152
scan outputs          +2.556     +0.700    +3.093    +0.400    +3.390     +0.237
===================== ========== ========= ========= ========= ========== =========

Every port group and ``clk_axi`` keeps more than the loss that the Kasolite-RAS
specification, section 11.1, gives it for the shorter period, so none of
them needs a change.

3 The read path of run 025
==========================

The worst read of run 025 runs from ``u_seg0.u_odd.u_macro/A_DOUT[30]``
to ``u_seg0.odd_capture_q[30]``. It used 6.996 ns (+0.524 ns at 7.52 ns,
-0.096 ns at 6.90 ns, since none of its parts depends on the period). The
report's lines at the slow corner are these:

.. code-block:: text

   0.350    0.111    1.911 ^ u_seg0.u_odd.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.066    5.531    7.442 ^ u_seg0.u_odd.u_macro/A_DOUT[30] (RM_IHPSG13_1P_256x64_c2_bm_bist)
   0.719    0.548    7.989 ^ rebuffer543/X (sg13g2_buf_2)
   0.763    0.144    8.134 ^ u_seg0.odd_capture_q[30]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
   0.128    0.003    8.735 ^ u_seg0.odd_capture_q[30]$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
           -0.230    8.505   clock uncertainty
            0.044    8.548   clock reconvergence pessimism
           -0.510    8.038   library setup time

The table below breaks the 6.996 ns into its parts, beside what the
Liberty alone would give with the capture register at the pin, sharp
edges and no clock offset.

============================================ ========= ============ =====================================
Part                                         In run 025 Liberty alone Cause of the difference
============================================ ========= ============ =====================================
Macro clock after its capture register's     +0.032    0            the two branches part at the tree's
clock (1.911 late against 1.835 early, less                           second level, so 1.4 ns of each is
0.044 of reconvergence credit)                                        derated apart; nominally the macro
                                                                      clock leads by only 0.11 ns
Read delay at 350 ps clock slew, 4 fF        5.531     5.409        the macro clock buffer drives 202 fF
(5.267 ns in the Liberty, derated 1.05)                (5.151 ns at  of wire to ``A_CLK``, so its edge
                                                       8 ps, light   takes 350 ps (+0.116 ns in the table)
                                                       load)
Buffer and wire from ``A_DOUT`` to ``D``     0.692     0            the capture register stands 690 um
                                                                      from the pin, behind a 2x buffer
                                                                      that drives 225 fF
Setup at a 763 ps data edge                  0.510     0.300        the slow edge at ``D``
Setup uncertainty                            0.230     0.230
Total                                        6.996     5.939
============================================ ========= ============ =====================================

The plan's 6.16 ns took the read at 57 fF of pin load with its derate,
the setup and the uncertainty. This path carries 4 fF at the pin, because
a buffer stands there, so its read is 0.02 ns shorter than the plan's,
and the roughly 0.84 ns that the Liberty does not account for is the
buffer and wire after that buffer (0.69 ns), the setup that their slow
edge costs (0.13 ns over the plan's) and the macro clock arriving after
its capture register (0.03 ns). The macro clock does not lead its capture
registers on the derated views, against the floorplan document, section
12. The flow hung it 0.15 ns ahead of the mean of all registers, and it
does lead this capture register by 0.11 ns nominally. The capture
registers sit behind their own clock gate
(``u_seg0.u_odd_capture_gate``), on a branch that parts from the macro's
at the tree's second level, so the 5% derates on about 1.4 ns of each
branch (0.19 ns together) turn the lead into a lag.

The other segment macros read in the same way (report, last table). Each
carries 0.32 to 0.71 ns of buffer and wire after ``A_DOUT``, and the
macros whose clock buffer stands far from the pin have a 250 to 350 ps
clock edge. The gain macro's path uses 6.461 ns.

The enable paths into the macros keep +1.066 ns or more at 6.90 ns
(``u_seg1.u_even.u_macro/A_MEN``, setup 0.31 ns), which is what an earlier
macro clock spends.

4 Decisions
===========

The table below gives where each class is taken.

===================================== ===================================================================
Class                                 Fix
===================================== ===================================================================
segment macro read                    layout: each capture register placed at its ``A_DOUT`` pin, with the
                                      drive of the read pair budget, and the macro clock made early
                                      against its capture registers from a buffer beside ``A_CLK``
                                      (specification, section 11.2)
capture registers' output stages      RTL: the accumulator's first use of the read data behind a
                                      register, and the pass reader's buffer select in transport
                                      stage 5, so that the wire that moves onto ``Q`` reaches one
                                      register
accumulator forwarding select to      RTL: the forwarding select and word taken out of the cycle of the
store word and port data              saturating add
accumulator capture column to port    RTL
data
pass reader select                    RTL, with the select move above
coverage to accumulator queue, edge   placement and the clone stage, at the grade's margin; RTL where
lanes, trapezoid decode               trial placement shows them within 5% of the period
clocks, crossings and ports           none
===================================== ===================================================================

Not run here: the shift mode (unchanged at 40 ns), and the typical and
fast corners' read-path parts, which keep more than 2.3 ns.
