.. ------------------------------------------------------------------
.. 022_spares.rst
.. Release 1.2 spare groups and their sign-off
.. ------------------------------------------------------------------

==========================================================
Run 022: release 1.2 spare groups, SIGNOFF PASS
==========================================================

The spare stage (``flow/spares.tcl``, ``make spares``) put 18 spare groups
onto the routed database of release 1.1, whose DEF keeps its SHA-256
(``37bd90b9...``). Each group holds 17 cells (2 ``sg13g2_inv_1``, 2
``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_buf_2``, 2 ``sg13g2_sdfrbp_1`` and 4 ``sg13g2_tielo``), with
every input tied low and every output open. The figures below come from
the stage at commit 76b9dfc and the whole sign-off run with ``--record`` at
commit 9d9221b, whose layout every later commit rebuilds (final DEF
SHA-256 ``dbda8f6a...``). The GDS of that build has the SHA-256
``59a7af00...``. A rebuild differs from it only in the dates of the
library and structure headers, record for record.

1 Trials of the stage
=====================

The first trial started each group's cells on its grid point and left
them to the legalizer with every other cell locked. It moved three spare
flip-flops 75 to 156 um, past the 40 um radius, because near their grid
points the rows held only gaps shorter than a flip-flop (18.24 um):

::

    [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows, spare_13_flop0 by 156.2 um
    FLOW FAIL: spares: 3 cells beyond 40.0 um of their grid point: {spare_13_flop0 153.3 um} ...

A grid point now needs row gaps for both flip-flops within 30 um besides
three times the group's area in free sites, and the stage puts the
flip-flops into those gaps itself before the legalizer places the rest.
The second trial then found the 36 spare flip-flops listed by the timer
as unclocked, which the stage's constraint check had not expected. Their
clock pins are tied low on purpose, so the stage accepts exactly those
pins and stops on anything else.

The grid first weighted only the bins that may take a group, so the AXI
registers and the pass sequencer, which lie in and above the top macro
channel, drew no group. Every placed cell now weighs in, the registers of
the AXI block, the pass sequencer and the mapper lanes four times more,
and each part's weighted centre moves to the nearest place that is clear
of keep-outs and channels. Groups 13 and 14 so lie above the channel of
the gain macro, beside the AXI registers.

2 Groups
========

The picture ``runs/022_spare_groups.png`` shows the spare cells in red and
the 40 um circle round each grid point in blue. The spare check gives the
figures in the table below.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
groups                          18 (at least 16)
cells                           306, of which 36 flip-flops and 72 tie cells
spare area                      4,800.9 um2
tied inputs                     576, at most 8 on each tie cell
open outputs                    270
farthest cell from its point    30.0 um (limit 40 um)
fill cells taken out            4,575, put back round the groups
=============================== ==========================================

3 Timing, clocks and changes
============================

The router left no violation, and the tie nets and 121 neighbouring nets
that it routed again moved no slack by 1 ps in the flow's timing on the
scaled extraction, so no repair was needed. Sign-off's figures are given
in the table below beside those of release 1.1 (run 020).

================================ ================== ==================
Figure                           Release 1.1        Release 1.2
================================ ================== ==================
setup, func slow / typ / fast    +0.522 / +2.634 /  +0.522 / +2.634 /
                                 +2.994 ns          +2.994 ns
hold, func slow / typ / fast     +0.246 / +0.151 /  +0.246 / +0.151 /
                                 +0.073 ns          +0.073 ns
setup, shift slow / typ / fast   +24.055 / +26.433  +24.055 / +26.433
                                 / +27.729 ns       / +27.729 ns
clk_core slow mean, last, skew   1.762, 2.027,      1.762, 2.027,
                                 0.481 ns           0.481 ns
clk_axi slow mean, last, skew    1.741, 1.775,      1.741, 1.775,
                                 0.112 ns           0.112 ns
cells                            51,836             52,142
cell area                        996,434 um2        1,001,235 um2
utilization                      53.32%             53.47%
wire length                      3.850 m            3.853 m
workload power                   49.79 mW           49.79 mW
IR drop, VDD / VSS               0.057% / 0.072%    0.057% / 0.072%
================================ ================== ==================

The frozen check kept ports, netlist, pins, pin order, outline, placement
and clock tree of release 1.1, with the spare cells and tie nets excepted
by the pattern ``spare_*``:

::

    PASS  frozen       8 of 8 items passed
        note: netlist: frozen.except allows 306 changes
        note: clock_tree: frozen.except allows 36 changes

The 36 clock-tree changes are the spare flip-flops, which the check counts
as registers although their clock pins are tied low. The goals are given
in the table below.

================= ====== ======================================
Figure            Result Goal
================= ====== ======================================
cells_added       306    at most 336 (trial plus 30 repair cells)
cells_removed     0      0
cells_moved       0      0
cells_resized     0      none set
nets_rerouted     193    at most 241 (trial plus 25%)
================= ====== ======================================

4 Sign-off
==========

The whole run gave:

::

    signoff run signoff/kasolite_ras_spares.toml --record
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  frozen       8 of 8 items passed, 543 s
    PASS  drc          3 of 3 items passed, 1424 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 262 s
    SIGNOFF PASS kasolite_ras_spares: 31 passed; not applicable: rebuilt, levels, record

The planted fault moves one cell of release 1.1 by one site in the copy's
layout, and the frozen check caught it (``fanout11799 (was 784.32 22.68
MX, is 784.8 22.68 MX)``). The equivalence check of the final netlist
against the synthesis of release 1.1 needed no entry for the spare cells.
Worst paths, electrical figures and the clock-tree table are in
``runs/022_signoff_excerpts.rst``.

The kit's extra DRC rules, which the sign-off runs leave out, were run
once on a copy of this GDS (same SHA-256) from a copy of the
configuration with ``extra_rules = true``. They found nothing:

::

    PASS  drc          3 of 3 items passed, 3485 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

5 Own checks
============

Every own check passed on the release 1.2 layout and netlist, each beside
the planted fault that it must refuse: the spare check (and its twelve bad
layouts), the floorplan check (8,387 of 8,387 scan flops in the chains, 36
spare flops left out, 53.47%), the clock-tree check in both modes at three
corners, the views check, scan shift through all eight chains at 1,170 to
1,185 and 179 flops, and the four-state simulation. The abstract and pin
order of release 1.2 are the same bytes as those of release 1.1.

Not checked: the density rules, as for the other releases, and the
spare cells' function, which no bench can reach while their outputs are
open.
