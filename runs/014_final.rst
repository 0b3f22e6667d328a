.. ------------------------------------------------------------------
.. 014_final.rst
.. Final layout of the closure and its whole sign-off run
.. ------------------------------------------------------------------

=====================================================
Run 014: final layout, SIGNOFF PASS
=====================================================

The layout of run 013 was made again with the routed repair stage that
locks the cells it does not change, routes again only the nets whose pins
changed, and routes the net of the Metal1 notch again (run 013). The
clone margin was then derived (0.60 ns, record 015); no register came
within it, and the flow made the same layout: the DEF and the GDS have
the same SHA-256 as before the margin changed. The layout below is that
of commit fffb657 (RTL frozen at e12f9c0).

A whole sign-off run, ``signoff run signoff/kasolite_ras.toml
--record``, gave:

::

    SIGNOFF PASS kasolite_ras: 30 passed; not applicable: frozen, rebuilt, levels, record

The record check was not applicable because the run wrote
``runs/signoff.csv``. Its main figures are given in the table below, with
those of run 006, the sign-off run before the closure.

============================= ============== ==============
Figure                        Run 006        Run 014
============================= ============== ==============
core                          2,131.20 x     2,152.80 x
                              1,421.28 um    1,436.40 um
die area                      3,106,478 um2  3,170,522 um2
cells (placed and routed)     53,931         51,607
cell area                     1,022,932 um2  992,617 um2
utilization                   55.30%         53.19%
hold buffers                  3,907          929
hold buffer area              39,774 um2     12,432 um2
setup slack (func, slow)      +0.359 ns      +0.521 ns
hold slack, slow              +0.189 ns      +0.272 ns
hold slack, fast              +0.004 ns      +0.080 ns
clock latency (sign-off)      2.303 ns       1.761 ns
clock skew (sign-off)         0.464 ns       0.402 ns
port skew                     -              0.108 ns
clock slew (typical)          98 ps          111 ps
workload power                51.0 mW        49.6 mW
static IR drop                0.13%          0.07%
router violations             0              0
DRC, LVS                      clean          clean
============================= ============== ==============

Setup and hold slack by mode and corner are given in the table below, in
ns.

====== ================ ======== ========
Mode   Corner           Setup    Hold
====== ================ ======== ========
func   slow_1p08V_125C  +0.521   +0.272
func   typ_1p20V_25C    +2.632   +0.162
func   fast_1p32V_m40C  +2.993   +0.080
shift  slow_1p08V_125C  +24.611  +0.272
shift  typ_1p20V_25C    +26.773  +0.162
shift  fast_1p32V_m40C  +27.908  +0.080
====== ================ ======== ========

The project's own checks passed on the same layout and its final
netlist:

- ``make floorplan-check-final``: utilization 53.19% within half a point,
  pins, macro orientations and keep-outs, eight chains, no signal wire
  above Metal5; ``floorplan-check-final-bad`` refused both planted
  layouts.
- ``make clock-check``: insertion and skew of both clocks at the slow,
  typical and fast corners in both modes, within 2.7 ns and 0.6 ns
  (``clk_core`` latest 2.028 ns, skew 0.483 ns at the slow corner);
  ``clock-check-bad`` refused the layout at a skew limit of 0.1 ns.
- ``make views-check``: every timed port of both models within 10 ps
  better or 50 ps worse than the flat layout, both SDC files read alone,
  LEF, pin order and DEF in agreement; ``views-check-bad`` refused a moved
  pin and a swapped model.
- ``make CHECK_STAGE=final scan-shift four-state``: all eight chains
  shift at their lengths in the final netlist, with both clocks together
  and with ``clk_axi`` at half rate, and no control output is unknown
  after reset. ``scan-shift-bad`` and ``four-state-netlist-bad`` refused
  their broken copies of that netlist. The chain-break script first
  stopped on this netlist, because the flop that it chose in chain 7 had
  no ``Q_N`` net; it now takes the first flop from the middle on that has
  one.

The ten worst setup and hold paths of each mode and corner, the
electrical summary and the clock-tree table are given in
``014_signoff_excerpts.rst``, generated from this run's reports. The
routed picture is ``014_routed.png``.

The kit's extra DRC rules were run once on this GDS (record 017). The
density rules were not run, and the SRAM macros are black boxes to DRC
and LVS.
