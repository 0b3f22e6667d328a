.. ------------------------------------------------------------------
.. 037_pdk_signoff.rst
.. Release 2.1 signed off at cell-library revision 0.1.4
.. ------------------------------------------------------------------

==========================================================
Run 037: release 2.1, SIGNOFF PASS at revision 0.1.4
==========================================================

Release 2.1 is release 2.0's layout (final DEF SHA-256 ``c9968565...``,
run 032), copied into ``build/pdk/flow`` by ``make pdk-layout``, with its
views written again at revision 0.1.4 by ``make pdk-views``. It was signed
off whole against the locked corners of the PDK's Liberty
(``signoff run signoff/kasolite_ras_145_pdk.toml --record``, layout and
configuration of commit b0165ec, 2,009 s beside other runs): SIGNOFF PASS,
31 passed, with rebuilt, levels and record not applicable. Excerpts of the
reports are in ``runs/037_signoff_excerpts.rst``. The routed layout is
release 2.0's, drawn in ``runs/032_routed.png``.

1 First run
===========

The first whole run (commit 304dad8) failed three items:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 13 s
           error run: frozen.start is the final layout itself
   ERROR faults       2 of 3 items passed, 505 s
           error pin_moved: frozen does not run without the fault either
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kasolite_ras_145_pdk

Sign-off refuses a frozen start whose bytes equal the final DEF's, and
release 2.1's DEF is release 2.0's, byte for byte. The start of the frozen
check is now release 2.0's DEF written into an OpenROAD database by
``make pdk-layout`` (``flow/start_database.tcl``, commit b0165ec), so that
the check compares two files and judges every item. The ``pin_moved``
fault failed only because frozen did not run. The record row is written
by this run's ``--record``.

2 Figures against the targets
=============================

The table below gives release 2.1's figures, sign-off's unless the source
says otherwise, beside release 2.0's at 0.1.3 (run 032).

=============================== ============================ ============================ ======================
Target                          Release 2.1 (0.1.4)          Release 2.0 (0.1.3)          Source
=============================== ============================ ============================ ======================
clk_core 6.90 ns, slow, func    setup +0.031 ns              +0.251 ns                    slack
typ / fast, func                +2.484 / +2.769 ns           +2.500 / +2.770 ns           slack
shift, slow / typ / fast        +23.571 / +26.075 /          +23.730 / +26.193 /          slack
                                +27.474 ns                   +27.566 ns
hold, slow / typ / fast         +0.383 / +0.203 / +0.083 ns  +0.395 / +0.231 / +0.115 ns  slack (both modes)
insertion delay, at most 2.7 ns clk_core mean 1.847, last    mean 1.848, last 2.154;      clock-tree check
                                2.153; clk_axi 1.905, 1.923  clk_axi 1.906, 1.924         (slow)
skew, at most 0.6 ns            0.450 ns; sign-off 0.450 ns  0.449 ns                     clock-tree check,
                                                                                          sign-off clocks
clock slew, register clock      117.6 ps at typical (at most 114 ps                       sign-off clocks
pins                            150)
port budgets                    met; port registers within   within 0.117 ns              sign-off sdc, clocks
                                0.117 ns of the mean arrival
routed utilization 53% +-0.5    53.31%, 996,283 um2          53.31%                       floorplan check,
                                                                                          placement
render, latency                 1,648 cycles; 9, spread 0    as 2.1                       bench, goals
die area, at most 3,250,000     3,170,522 um2                as 2.1                       goals
power, IR drop                  53.67 mW; 0.084%             53.16 mW; 0.083%             power, ir
size                            41,825 cells synthesized     as 2.1                       size
DRC, LVS, routing, antenna      pass, 0 router violations    pass                         drc, lvs, routing,
                                                                                          antenna
frozen against release 2.0      0 changes in 19 items        against release 1.3: ports,  frozen
                                                             pins, pin order, outline
=============================== ============================ ============================ ======================

The worst setup path stays the coverage unit's edge lane
(``g_coverage[2].u_coverage.g_edge[1].rise_length_q[1]`` to
``covered_q[1]``), and the worst hold path the crossing from
``u_axi_regs.event_clear_q[3]`` to ``u_pass_sequencer.events_q[3]`` at the
fast corner. The frozen check holds ports, netlist, clock tree, placement,
base layers, pins, pin order, outline and every layer from Metal1 to
TopMetal1 unchanged, with no exception.

3 Planted faults
================

Each fault turned a passing item into a failing one, as given below.

.. code-block:: text

   uncertainty_between_revisions: caught by slack:setup/func/slow_1p08V_125C: -0.10988 ns,
     g_coverage[2].u_coverage.g_edge[1].rise_length_q[1]$_DFF_PP0_/Q to
     g_coverage[2].u_coverage.covered_q[1]$_DFF_PP0_/D; 20 of 17707 endpoints miss
   g145_forward_distance_two: caught by bench:run/test=accumulator,cases=cases
   pin_moved: caught by frozen:pins: trap_valid (was Metal3 0.0 1027.64 0.72 1027.84,
     is Metal3 0.0 1028.06 0.72 1028.26)

``make fault-revisions`` applies the first fault in a copy of the project
and runs the slack group of release 2.0's configuration (0.1.3) and of
release 2.1's (0.1.4) on the same layout. At commit 29b00a2 the first
passed and the second failed, on the same path:

.. code-block:: text

   0.1.3: PASS  slack  36 of 36; setup/func/slow_1p08V_125C +0.10973 ns
   0.1.4: FAIL  slack  35 of 36; setup/func/slow_1p08V_125C -0.10988 ns, 20 of 17707 endpoints miss
   fault-revisions: the fault passes at revision 0.1.3 and fails at revision 0.1.4

4 Own checks at 0.1.4
=====================

The own checks of release 2.0 ran on release 2.1's layout and final
netlist with ``BUILD=build/pdk GRADE=145pdk``, so that they read its views
and the PDK's Liberty, each with its bad cases, and all passed:

- floorplan check of the routed layout (53.31%, 448 capture registers
  within 40 um of their pins, 309 signal pins on their edges, chains),
  with its bad cases refused;
- clock-tree check of insertion and skew at the three corners in both
  modes (the table of section 2), and the layout refused at a 0.1 ns skew
  limit;
- views check, with the models written again at 0.1.4 against the flat
  layout, the abstract equal to release 1.3's in size and pins, and the
  moved pin and the fast model at the slow corner refused;
- spare check of the 18 groups (farthest 30.0 um), with 12 bad cases
  refused;
- scan shift of the eight chains in the final netlist and four-state
  simulation, each with its broken copy refused.

5 Correction
============

This record first gave the clock-tree check "with the slew at every tree
pin". The check read insertion and skew alone at the time. The clock slew
of 117.6 ps in section 2 is sign-off's clock item, which reads the 8,338
register clock pins at the typical corner against 150 ps. The clock-tree
check has read the slew at every pin of both trees since run 040, and on
release 2.1's layout it gives 0.356 ns at the slow corner
(``clkbuf_2_0__f__00480_/A``, 466 tree pins over 150 ps), 0.284 ns at the
typical corner (43 over) and 0.237 ns at the fast corner (17 over) for
``clk_core``, and 0.260, 0.174 and 0.120 ns (21, 15 and 0 over) for
``clk_axi``, the same in both modes. The check therefore fails on release
2.1's layout (run 040).

6 Not run
=========

The kit's extra DRC rules are left out of this run (``extra_rules =
false``). They ran once on a copy of release 2.1's GDS (SHA-256
``073ca3b4...``) from a copy of the configuration with ``extra_rules =
true`` and ``--only drc``: PASS, 3 of 3, 3,972 s, with the SRAMs as black
boxes. The density rules were not run.
