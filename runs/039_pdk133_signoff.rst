.. ------------------------------------------------------------------
.. 039_pdk133_signoff.rst
.. Release 1.4 signed off at cell-library revision 0.1.4
.. ------------------------------------------------------------------

==========================================================
Run 039: release 1.4, SIGNOFF PASS at revision 0.1.4
==========================================================

Release 1.4 is release 1.3's layout (final DEF SHA-256
``41754ddda3f7af3d...``, run 025), copied into ``build/pdk133/flow`` by
``make pdk133-layout``, with its views written again at revision 0.1.4
from the extraction with the LEF's cuts by ``make pdk133-views``. It was
signed off whole against the locked corners of the PDK's Liberty
(``signoff run signoff/kasolite_ras_pdk.toml --record``, layout and
configuration of commit 66a0639, 1,806 s, at most 7.4 GB in one process):
SIGNOFF PASS, 31 passed, with rebuilt, levels and record not applicable.
Excerpts of the reports are in ``runs/039_signoff_excerpts.rst``, and the
routed layout, release 1.3's, is drawn in ``runs/039_routed.png``.

1 Copy and frozen start
=======================

The frozen start is release 1.3's DEF read into an OpenROAD database and
written out with nothing else done (``flow/start_database.tcl``). The
router writes its own database from the same DEF for the views, because
the sign-off and the views are read by different tools. The SHA-256 of
the files are given in the table below.

================================================ ==================================================================
File                                             SHA-256
================================================ ==================================================================
final DEF, release 1.3's copy                    ``41754ddda3f7af3d27e45993bc236f34ebfd2ce452183fc82a17946da06aa1c9``
frozen start, ``start/kasolite_ras.odb``         ``42fd0395c1400316b5a5aaa683ff1f095540564d490f367d0644195cf008dac6``
================================================ ==================================================================

Written twice from the same DEF, the start came out byte-equal.

2 First sign-off, made void
===========================

The first whole run (commit a116f2d with the release 1.4 files) was
stopped in its fault group. While it ran, a picture of the copy was
made in the copy's folder, and that make ran the layout flow from
synthesis over the copy: its final DEF, GDS, netlist and database were
replaced by a new build of the release 1.0 stages (173,426 components
against the copy's 172,616). Sign-off had read the DEF at its start and
the new GDS for DRC and LVS, so the run was void. The sub-makes of
releases 1.4 and 2.1 now take every copied file as old (``-o``), so that
no target in the copy's folder can start a stage. The folder was made
again from release 1.3's files, with the same SHA-256 as above, and
signed off again.

3 Figures against the targets
=============================

The table below gives release 1.4's figures, sign-off's unless the
source says otherwise, beside release 1.3's at 0.1.3 (run 025).

=============================== ============================ ============================ ======================
Target                          Release 1.4 (0.1.4)          Release 1.3 (0.1.3)          Source
=============================== ============================ ============================ ======================
clk_core 7.52 ns, slow, func    setup +0.327 ns              +0.522 ns                    slack
typ / fast, func                +2.632 / +2.997 ns           +2.634 / +2.994 ns           slack
shift, slow / typ / fast        +23.915 / +26.328 /          +24.047 / +26.429 /          slack
                                +27.643 ns                   +27.727 ns
hold, slow / typ / fast         +0.217 / +0.142 / +0.063 ns  +0.243 / +0.152 / +0.073 ns  slack (both modes)
port budgets                    met                          met                          sign-off sdc, clocks
routed utilization 53% +-0.5    53.47%                       53.47%                       floorplan check
render, latency                 1,648 cycles; 9, spread 0    as 1.4                       bench, goals
die area, at most 3,250,000     3,170,522 um2                as 1.4                       goals
power, IR drop                  50.28 mW; 0.074%             49.78 mW; 0.072%             power, ir
size                            41,783 cells synthesized     as 1.4                       size
DRC, LVS, routing, antenna      pass                         pass                         drc, lvs, routing,
                                                                                          antenna
frozen against release 1.3      0 changes in 19 items        -                            frozen
=============================== ============================ ============================ ======================

The worst setup path at the slow corner runs from
``u_accumulator.capture_column_q[0]`` to
``u_accumulator.g_macro[1].port_din_q[32]``, and the worst hold path
ends at ``u_seg0.u_even.u_macro/A_DIN[8]`` at the fast corner. Frozen
held ports, netlist, clock tree, placement, base layers, pins, pin order,
outline and every layer from Metal1 to TopMetal1 with its vias unchanged,
with no exception.

4 Planted faults
================

Each fault turned a passing item into a failing one, as given below.

.. code-block:: text

   feedback_on_other_output: caught by equiv:registers: 1 of 8387 registers' next states
     differ from the synthesised netlist: u_axi_regs.beam_blank_q[0]
   blank_feedback_inverted: caught by bench:run/test=reset_axi
   pin_moved: caught by frozen:pins: trap_valid (was Metal3 0.0 1027.64 0.72 1027.84,
     is Metal3 0.0 1028.06 0.72 1028.26)
   fill_cell_moved: caught by frozen:base_layers: 4 changes
   uncertainty_between_revisions_133: caught by slack:setup/func/slow_1p08V_125C: -0.097061 ns,
     u_accumulator.capture_column_q[0]$_DFF_PP0_/Q_N to
     u_accumulator.g_macro[1].port_din_q[32]$_DFF_PP0_/D; 8 of 17802 endpoints miss

``make fault-revisions-133`` applies the last fault in a copy of the
project and runs the slack group of release 1.3's configuration (0.1.3)
and of release 1.4's (0.1.4) on the same layout. The first passed and the
second failed:

.. code-block:: text

   0.1.3: PASS  slack  36 of 36; setup/func/slow_1p08V_125C +0.09715 ns
   0.1.4: FAIL  slack  35 of 36; setup/func/slow_1p08V_125C -0.09706 ns
   fault-revisions-133: the fault passes at revision 0.1.3 and fails at revision 0.1.4

A copy of the configuration with ``extra_lib`` added to the locked slow
corner was refused by ``signoff validate`` with exit 2:

.. code-block:: text

   SIGNOFF ERROR: signoff/kasolite_ras_pdk.toml: corner slow_1p08V_125C: extra_lib is
   already set, to another value, by an included file

5 Views against release 1.3's
=============================

The GDS, abstract, final netlist and pin order equal release 1.3's byte
for byte (``make views-check-same``, with a pin order of two swapped ports
refused). The models moved as the table below gives, as the mean change
of each group's table entries in ns, release 1.4 less release 1.3
(``make pdk133-views-compare``).

====================  ==========  ======  ======
Arc                   Ports       Slow    Fast
====================  ==========  ======  ======
clock to output       axi_*       +0.044  +0.048
clock to output       beam_*      +0.055  +0.067
clock to output       dft_so[]    +0.059  +0.067
clock to output       irq         +0.036  +0.041
clock to output       trap_*      +0.046  +0.051
clock tree, earliest  clk_axi     +0.022  +0.025
clock tree, earliest  clk_core    +0.080  +0.054
clock tree, latest    clk_axi     +0.038  +0.044
clock tree, latest    clk_core    +0.061  +0.099
hold                  axi_*       +0.029  +0.036
hold                  dft_si[]    +0.040  +0.049
hold                  scan_start  +0.080  +0.085
hold                  trap_*      +0.043  +0.050
setup                 axi_*       -0.021  -0.027
setup                 dft_si[]    -0.033  -0.040
setup                 rst_axi_n   -0.019  -0.023
setup                 rst_core_n  -0.037  -0.042
setup                 scan_start  -0.070  -0.073
setup                 trap_*      -0.037  -0.042
====================  ==========  ======  ======

The SDC views changed only in the reference pin of ``clk_core``, from
``u_trap_input.decode_end_q$_DFF_PP0_/CLK`` to
``u_accumulator.store_word_q[0][32]$_DFF_PP0_/CLK``, on 394 lines of each
of the func, shift and model files, with no other line changed.

The views check held the models to the flat layout on the same
extraction. Every port passed, and the clock insertion arcs agree within
1.4 ps, as the table below gives for the rising edge (ns).

====== ======== ============ ====== ======= ==========
Corner Clock    Arc          Flat   Model   Difference
====== ======== ============ ====== ======= ==========
slow   clk_core earliest     1.501  1.501   +0.7 ps
slow   clk_core latest       2.019  2.020   +1.4 ps
slow   clk_axi  earliest     1.642  1.642   +0.2 ps
slow   clk_axi  latest       1.781  1.781   -0.1 ps
fast   clk_core earliest     0.642  0.642   +0.1 ps
fast   clk_core latest       0.886  0.886   +0.1 ps
fast   clk_axi  earliest     0.661  0.661   +0.0 ps
fast   clk_axi  latest       0.759  0.759   +0.2 ps
====== ======== ============ ====== ======= ==========

6 Own checks at 0.1.4
=====================

The own checks ran on release 1.4's layout and final netlist with
``BUILD=build/pdk133 GRADE=pdk``, each with its bad cases:

- floorplan check of the routed layout (53.47%), with its bad cases
  refused: pass;
- spare check with the spares that release 1.3 took into use, with its
  bad cases refused and the recorded inverter passing: pass;
- views check and the check against release 1.3's files: pass, with the
  moved pin, the fast model at the slow corner, the raised clock
  insertion arc and the swapped pin order refused;
- scan shift of the eight chains (1,170 to 1,185 and 179 flops) and the
  four-state simulation of the final netlist, each with its broken copy
  refused: pass;
- clock-tree check: insertion and skew within their limits, but the slew
  misses the tree's 150 ps at the slow corner (section 7), so the check
  fails.

7 Clock trees
=============

The clock-tree check on release 1.4's layout at 0.1.4 gives the trees of
release 1.3, as the table below gives in ns from the clock pin, the same
in both modes. Insertion and skew are within their limits.

======== ====== ====== ======= ======= ======= ======= =============
Clock    Corner Sinks  Mean    First   Last    Skew    Macro pins
======== ====== ====== ======= ======= ======= ======= =============
clk_core slow   8,215  1.762   1.546   2.027   0.481   1.546-1.909
clk_core typ    8,215  1.114   0.980   1.304   0.325   0.980-1.241
clk_core fast   8,215  0.746   0.661   0.881   0.221   0.661-0.851
clk_axi  slow   179    1.741   1.662   1.774   0.112
clk_axi  typ    179    1.099   1.028   1.117   0.089
clk_axi  fast   179    0.734   0.670   0.749   0.079
======== ====== ====== ======= ======= ======= ======= =============

The slew at every tree pin misses the tree's 150 ps at the slow corner,
as on every released layout (run 040): ``clk_core`` 0.357 ns at
``clkbuf_2_0__f__00485_/A`` with 233 of 11,615 tree pins over, typical
0.276 ns (19 over), fast 0.223 ns (6 over); ``clk_axi`` 0.288, 0.183 and
0.119 ns (30, 13 and 0 over). Sign-off's clock item, which reads the
register clock pins at the typical corner, passes.

8 Not run
=========

The kit's extra DRC rules were not run on release 1.4 (``extra_rules =
false``). Its GDS equals release 1.3's byte for byte, on which they
passed (run 026). The density rules were not run.
