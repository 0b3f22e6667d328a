.. ------------------------------------------------------------------
.. 025_metal_eco.rst
.. Release 1.3 metal-only ECO and its sign-off
.. ------------------------------------------------------------------

==========================================================
Run 025: release 1.3 metal-only ECO, SIGNOFF PASS
==========================================================

The metal stage (``flow/metal_eco.tcl``, ``flow/metal_splice.py`` and
``flow/metal_final.tcl``, ``make metal-eco``) changed the connections of
the eight ``BEAM_BLANK`` flip-flops on the routed DEF of release 1.2,
whose SHA-256 stays ``dbda8f6a...``, so that the register resets to 0xFF.
No cell was added, moved, sized or removed, and the fill stayed. The
figures below come from the stage at commit b06d4bc, rebuilt unchanged
at 6329e57 (final DEF SHA-256 ``41754ddd...``, GDS ``db800af1...``),
and from the whole sign-off run with ``--record`` at 6329e57.

1 Form of each bit
==================

The stage found each bit's flip-flop and its write data flip-flop by
query, and the next-state cone behind ``D`` as the gates whose output
feeds the cone or ``D`` alone. Each cone is two gates, an
``sg13g2_a22oi_1`` with an inverter for bits 0 to 6 and an
``sg13g2_nand2_1`` with an ``sg13g2_o21ai_1`` for bit 7, and
each holds one write data pin and one feedback pin. Every bit therefore
took the form without a spare: the write data pin moved to the other
output of ``w_data_q[k]``, and the two other functional loads of the
register's flip-flop, the read multiplexer and the core's copy register,
moved to its other output. The feedback and the scan link stayed where
they were. The moves are given in the table below from the stage's record
(``build/metal/flow/reports/metal_eco.rpt``).

=== ============== ====================== ========================================== ==========
Bit Data pin       Net before, after      Loads moved, to net                        Feedback
=== ============== ====================== ========================================== ==========
0   eco__39491_/B1 _03104_, _03103_       eco__70491_/A, eco__39192_/A2 to           on Q
                                          blank_reset_0_q_n
1   eco__39493_/B1 net782, _03523_        eco__70493_/A2, eco__39208_/A2 to          on Q
                                          blank_reset_1_q_n
2   eco__39495_/B1 net783, _03513_        eco__39222_/B1 to Q_N (eco__37121_),       on Q
                                          eco__70496_/A1 to Q
3   eco__39497_/B1 net784, _03529_        eco__70497_/A2, eco__39239_/A2 to          on Q
                                          blank_reset_3_q_n
4   eco__39499_/B1 net785,                eco__70499_/A, eco__39251_/A2 to           on Q
                   blank_reset_4_data     blank_reset_4_q_n
5   eco__39501_/B1 net786,                eco__70501_/A2, eco__39163_/B1 to          on Q
                   blank_reset_5_data     blank_reset_5_q_n
6   eco__39503_/A2 net787,                eco__39266_/A2 to Q_N (eco__37130_),       on Q
                   blank_reset_6_data     eco__70504_/A1 to Q
7   eco__39505_/A  net788, _03828_        eco__70505_/A2, eco__39277_/B1 to Q_N      on Q_N
                                          (eco__02822_)
=== ============== ====================== ========================================== ==========

No spare cell was used, so the used-spare record holds its header alone
and the 18 groups of release 1.2 stay whole.

2 Routing
=========

The 32 nets whose pins changed (8 of them new, on outputs that had no
load) were routed in a scratch session from the release 1.2 DEF, in which
the other 56,416 nets had their wires turned into special wires, which
the router keeps and routes around. The stage tries Metal3, Metal4 and
Metal5 as top layer in turn, and the first try routed clean:

::

    metal eco: 32 nets changed
    metal eco: 56416 nets held
    metal eco: up to Metal3, 0 router violations and 0 antenna nets
    metal splice: 32 nets spliced, 8 of them new, 56448 nets in all

The new wires take 178 um of Metal1, 1,581 um of Metal2 and 3,380 um of
Metal3. The stage ran in 21 s and the timing sessions in 9 s each. The
changed nets were routed again whole, and their old wires ran on Metal1
to Metal5, so removing them changes Metal4, Metal5, Via3 and Via4 as
well. The layer-by-layer XOR of the GDS against release 1.2 (``make
mask-check``, 239 s) gave:

::

    layer    name                  class    shapes      area um2  texts  result
      8/0    Metal1.drawing        metal        39        27.057      0  changed
     10/0    Metal2.drawing        metal       232       337.485      0  changed
     19/0    Via1.drawing          metal        94         3.065      0  changed
     29/0    Via2.drawing          metal       305        10.803      0  changed
     30/0    Metal3.drawing        metal       183       737.572      0  changed
     49/0    Via3.drawing          metal        81         2.924      0  changed
     50/0    Metal4.drawing        metal        56       159.536      0  changed
     66/0    Via4.drawing          metal        38         1.372      0  changed
     67/0    Metal5.drawing        metal        18       265.672      0  changed
    mask xor: PASS, 34 layers, no base layer differs, metal masks changed (...)

Every base layer, TopVia1 and TopMetal1 are unchanged. A rip-up that
kept the unchanged branches of the old wires and cut only the branch to
each moved pin would have left Metal4, Metal5, Via3 and Via4 as they
were. The stage does not do that, and the item stays open.

The picture ``runs/025_metal_eco.png`` shows the changed nets by layer
(Metal1 blue, Metal2 orange, Metal3 purple) over the cells, their old
wires in grey, the cells whose pin moved in red and the flip-flops that
drive the changed nets in cyan, within x 1,016 to 1,483 um and y 1,264 to
1,424 um.

3 Timing and clocks
===================

The stage timed the start DEF and the spliced one in the same way, on the
extraction scaled as sign-off scales it. The figures moved by at most
2 ps:

=========================== ===================== =====================
Figure (flow's extraction)  Release 1.2           Release 1.3
=========================== ===================== =====================
setup, slow                 +0.131 ns             +0.131 ns
hold, slow / fast           +0.184 / +0.078 ns    +0.182 / +0.078 ns
clk_core slow skew          0.521 ns              0.523 ns
clk_axi slow skew           0.099 ns              0.099 ns
=========================== ===================== =====================

The register's own paths have over 12 ns of setup slack at ``clk_axi``
into ``D`` (``build/metal/flow/reports/metal_eco_final.register.rpt``),
and the ``Q_N`` paths into the copy registers are timed at ``clk_core``
with at least 4.6 ns. Sign-off's figures are given in the table below beside
those of release 1.2 (run 022).

================================ ================== ==================
Figure                           Release 1.2        Release 1.3
================================ ================== ==================
setup, func slow / typ / fast    +0.522 / +2.634 /  +0.522 / +2.634 /
                                 +2.994 ns          +2.994 ns
hold, func slow / typ / fast     +0.246 / +0.151 /  +0.243 / +0.152 /
                                 +0.073 ns          +0.073 ns
setup, shift slow / typ / fast   +24.055 / +26.433  +24.047 / +26.429
                                 / +27.729 ns       / +27.727 ns
clk_core slow mean, last, skew   1.762, 2.027,      1.762, 2.027,
                                 0.481 ns           0.481 ns
clk_axi slow mean, last, skew    1.741, 1.775,      1.741, 1.774,
                                 0.112 ns           0.112 ns
cells                            52,142             52,142
utilization                      53.47%             53.47%
wire length                      3.853 m            3.854 m
workload power                   49.79 mW           49.78 mW
IR drop, VDD / VSS               0.057% / 0.072%    0.057% / 0.072%
================================ ================== ==================

The clock figures are the own clock-tree check's (``make BUILD=build/metal
clock-check``), at the three corners in both modes, with sign-off's port
skew of 0.110 ns and clock skew of 0.402 ns. The 1 ps on ``clk_axi`` comes
from the coupling of new wires to the held clock wires, which the router
did not move. Slow-corner hold moved by 3 ps on a path of the pass reader
(``phase_x_5_q[1]`` to ``column_5_q[0]``) for the same reason. The worst
paths are in ``runs/025_signoff_excerpts.rst``.

4 Sign-off
==========

The whole run gave:

::

    signoff run signoff/kasolite_ras_metal_eco.toml --record
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  frozen       9 of 9 items passed, 447 s
    PASS  gatesim      24 of 24 items passed, 708 s
    PASS  drc          3 of 3 items passed, 1469 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 225 s
    SIGNOFF PASS kasolite_ras_metal_eco: 31 passed; not applicable: rebuilt, levels, record

The frozen check kept ports, pins, pin order, outline, base layers,
placement and clock tree of release 1.2 with no exception, and its
``layers`` held TopMetal1 and TopVia1, which are all the layers that the
change left alone. The goals are given in the table below.

================= ====== ======================================
Figure            Result Goal
================= ====== ======================================
cells_added       0      0
cells_removed     0      0
cells_moved       0      0
cells_resized     0      0
nets_rerouted     32     32, the changed nets of the record
================= ====== ======================================

The two planted faults were caught:

::

    feedback_on_other_output: caught by equiv:registers: 1 of 8387 registers' next states
        differ from the synthesised netlist: u_axi_regs.beam_blank_q[0]
    fill_cell_moved: caught by frozen:base_layers: 4 changes: FILLER_0_1593 (sg13g2_fill_8
        gone from 774.72 11.34 R0), ...

The first moves bit 0's feedback pin, in the DEF, to the net that took
its read and copy loads (``tests/faults/feedback_on_other_output.py``),
and the second swaps a one-site fill cell with the wider one beside it
(``tests/faults/move_fill_cell.py``). A third fault, the same feedback
fault in the patched RTL (``tests/faults/blank_feedback_inverted.patch``),
was added to the configuration after this run. A run of the fault check
alone (``--only faults``) then caught all three in 238 s, the third by
``bench:run/test=reset_axi``.

The bench of release 1.3 (``doc/testbench.rst`` section 11) passed on
the RTL, on the resynthesised netlist and on the final netlist from three
random starts and from all ones (gatesim, 24 items), with a render time
of 1,648 cycles and a beam-word latency of 9 in all 600 passes. Coverage
was 99.758% of lines and 99.557% of branches, and the mutants 30 of 30
and 20 of 20.

The kit's extra DRC rules, which the sign-off runs leave out, were run
once on a copy of the GDS (same SHA-256, ``db800af1...``) from a copy of
the configuration with ``extra_rules = true``:

::

    PASS  drc          3 of 3 items passed, 3204 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

5 Own checks
============

Every own check passed on the release 1.3 layout and netlist, each
beside the planted fault that it must refuse:

- floorplan check, utilization 53.47%, 8,387 of 8,387 flip-flops chained
  with the 36 spare flip-flops left out, and its two bad layouts refused;
- clock-tree check at three corners in both modes, and its bad bound
  refused;
- views check, and its moved pin and swapped model refused;
- scan shift through the eight chains (1,170 to 1,185 and 179), with the
  clocks together and with ``clk_axi`` at half rate, and the broken copy
  refused;
- four-state simulation of the RTL and the final netlist, and the netlist
  without the write response's reset refused;
- spare check with the used-spare record (``make BUILD=build/metal
  spare-check-used``): 18 groups, 306 cells, no used spare, farthest cell
  30.0 um, and its bad cases refused (a used spare missing from the
  record, a recorded spare still tied, an unreadable record, an odd
  record line);
- mask check (``make mask-check``), empty on every base layer, and its
  copy with one flip-flop moved by a site refused on GatPoly.

6 What was not checked
======================

- Density rules were not run, as for the other releases. The SRAMs are
  black boxes to DRC and LVS.
- The stage builds only the form without a spare. A bit whose cone holds
  more than one write data pin or feedback pin stops it, so the form with
  a spare, and with it the cutting of used spare inputs from their tie
  nets, has not run.
- The changed nets were routed again whole, so their removed old wires
  changed Metal4, Metal5, Via3 and Via4 as well.
- The spare cells are not simulated, because their outputs are open.

