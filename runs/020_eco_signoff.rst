.. ------------------------------------------------------------------
.. 020_eco_signoff.rst
.. Whole sign-off of the release 1.1 ECO layout
.. ------------------------------------------------------------------

=====================================================
Run 020: release 1.1 sign-off, SIGNOFF PASS
=====================================================

The layout of run 019 was signed off with its own configuration,
``signoff/kasolite_ras_eco.toml``, which reads the netlist of the patched
RTL and holds the layout to the release 1.0 database in its ``[frozen]``
table. The whole run with ``--record`` at commit 8f5862a wrote the
release 1.1 rows of ``runs/signoff.csv`` and gave:

::

    signoff run signoff/kasolite_ras_eco.toml --record
    SIGNOFF PASS kasolite_ras_eco: 31 passed; not applicable: rebuilt, levels, record

In the session of 2026-12-24 the layout was rebuilt on a new machine with
the same DEF, and a whole run was made again at commit 24d218a from a
second checkout of the repository beside the build. There the lock check
found no lock to compare and was not applicable; it passed in the partial
runs from the project's own checkout. Every other check passed with the
same figures, and the record check matched all 18 recorded figures:

::

    PASS  frozen       7 of 7 items passed, 515 s
        note: placement: frozen.except allows 138 changes
        note: clock_tree: frozen.except allows 34 changes
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 218 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_eco: 31 passed; not applicable: lock, rebuilt, levels

1 Figures
=========

The main figures of release 1.1 are given in the table below beside those
of release 1.0 (run 014, repeated on the same DEF in the same session).

============================= ============== ==============
Figure                        Release 1.0    Release 1.1
============================= ============== ==============
die area                      3,170,522 um2  3,170,522 um2
cells (placed and routed)     51,607         51,836
cell area                     992,617 um2    996,434 um2
utilization                   53.19%         53.32%
synthesized cells             41,688         41,740
registers                     8,359          8,387
timed endpoints               43,072         43,212
wire length                   3.806 m        3.850 m
workload power                49.62 mW       49.79 mW
static IR drop, VDD / VSS     0.07%          0.057% / 0.072%
render cycles, latency        1,648, 9       1,648, 9
router violations             0              0
DRC, LVS                      clean          clean
============================= ============== ==============

2 Timing
========

Setup and hold slack by mode and corner are given in the table below, in
ns, with the path of release 1.1 where it changed.

====== ================ ======== ======== ======== ======== ============================================
Mode   Corner           Setup    Setup    Hold     Hold     Worst path of release 1.1
                        1.0      1.1      1.0      1.1
====== ================ ======== ======== ======== ======== ============================================
func   slow_1p08V_125C  +0.521   +0.522   +0.272   +0.246   hold: ``u_pass_reader.phase_x_5_q[1]`` to
                                                            ``column_5_q[0]/SCD`` (new)
func   typ_1p20V_25C    +2.632   +2.634   +0.162   +0.151   hold: ``u_reset_axi`` pair, as in 1.0
func   fast_1p32V_m40C  +2.993   +2.994   +0.080   +0.073   hold: ``u_reset_axi`` pair, as in 1.0
shift  slow_1p08V_125C  +24.611  +24.055  +0.272   +0.246   setup: ``axi_araddr[5]`` to
                                                            ``rdata_q[3]`` (new)
shift  typ_1p20V_25C    +26.773  +26.433  +0.162   +0.151
shift  fast_1p32V_m40C  +27.908  +27.729  +0.080   +0.073
====== ================ ======== ======== ======== ======== ============================================

The setup figures of mode ``func`` at the typical and fast corners are the
output paths to ``beam_data``, which the ECO's output register feeds
unchanged. Two paths changed:

- The AXI read path now runs through the new read decode, and is the
  worst setup path of mode ``shift`` (24.055 ns against 24.611). In mode
  ``func`` it met after the repair of run 019 (-1.580 ns in the flow
  before it).
- The worst hold path of the slow corner moved to the scan input of
  ``u_pass_reader.column_5_q[0]``, a register on a leaf that took new
  flip-flops (run 019, section 3). Its hold fell from +0.299 to
  +0.184 ns in the flow's timing of that leaf, and sign-off reads
  +0.246 ns.

The worst hold of the block, at the fast corner, stays on the
``u_reset_axi`` synchronizer pair and fell by 7 ps (+0.080 to +0.073 ns).
The 224 registers below the loaded leaves lost up to 38 ps of hold at the
fast corner in the flow's timing and kept at least +0.090 ns.

3 Clocks
========

The insertion delay and skew of both trees from the project's clock-tree
check are given in the table below, in ns from the clock pin, both modes
alike. Release 1.0 is the check of the same session on its final layout.

======== ====== ====== ====== ======= ======= ======= ======= ======= =======
Clock    Corner Sinks  Sinks  Mean    Mean    Last    Last    Skew    Skew
                1.0    1.1    1.0     1.1     1.0     1.1     1.0     1.1
======== ====== ====== ====== ======= ======= ======= ======= ======= =======
clk_core slow   8,195  8,215  1.761   1.762   2.027   2.027   0.482   0.481
clk_core typ    8,195  8,215  1.113   1.114   1.304   1.304   0.325   0.325
clk_core fast   8,195  8,215  0.745   0.746   0.881   0.881   0.221   0.221
clk_axi  slow   171    179    1.719   1.741   1.754   1.775   0.097   0.112
clk_axi  typ    171    179    1.084   1.100   1.098   1.118   0.073   0.089
clk_axi  fast   171    179    0.724   0.735   0.731   0.750   0.063   0.079
======== ====== ====== ====== ======= ======= ======= ======= ======= =======

The ``clk_core`` tree kept its insertion and skew within 1 ps, with the
macros' clock pins at 1.546 to 1.909 ns (1.545 to 1.909 before). The 8 new
``clk_axi`` registers of ``BEAM_BLANK`` sit on one new leaf buffer and
on leaves of the configuration clock gate, which added 22 ps of mean
insertion and 15 ps of skew at the slow corner. Sign-off's port skew is
0.110 ns for ``clk_core`` and 0.033 ns for ``clk_axi`` at the slow corner
(0.108 and 0.035 ns before), within 0.5 ns. Sign-off counts 8,394 clock
pins (8,366 before).

4 Own checks
============

The project's own checks ran on the final layout, netlist and views of
release 1.1 (``make BUILD=build/eco DESIGN_JSON=designs/kasolite_ras_eco.json``,
as ``make signoff`` runs them), with the results given in the table below.

======================================= ============================================
Check                                   Result
======================================= ============================================
floorplan-check-final                   PASS, utilization 53.32% (target 53.0%,
                                        within 0.5 points)
floorplan-check-final-bad               both planted layouts refused
clock-check                             PASS at three corners in both modes
                                        (section 3)
clock-check-bad                         refused at a skew limit of 0.1 ns
views-check                             PASS, every timed port within 10 ps better
                                        or 50 ps worse than flat; abstract, pin
                                        order and DEF agree
views-check-bad                         a moved pin and the fast model at the slow
                                        corner refused
scan-shift                              PASS, eight chains at their stitched
                                        lengths (run 019), both shift clockings
scan-shift-bad                          a broken, a shortened and an inverting
                                        chain refused
four-state, four-state-netlist-bad      PASS on the patched RTL and the final
                                        netlist; the copy without a reset refused
======================================= ============================================

5 Unchecked
===========

- The kit's extra DRC rules and the density rules were not run, as for
  release 1.0.
- The equivalence of the final netlist to the RTL rests on 20,000 random
  cycles for 467 of 27,223 compare points (sign-off ``rtl``); the rest are
  proved. The netlist is proved equal to the patched synthesis
  (``equiv``, 8,387 registers).
- The whole runs of this record used the bench before case
  ``blanking_orders`` was added; the release run 021 runs the final bench.
