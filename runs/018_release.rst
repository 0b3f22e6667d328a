.. ------------------------------------------------------------------
.. 018_release.rst
.. Release run of release 1.0 and its clean-checkout rebuild
.. ------------------------------------------------------------------

=====================================================
Run 018: release 1.0
=====================================================

The release run of the sign-off command was made on the layout of run 014
from commit 120cda0, with nothing open in ``signoff/pending``, and again
from commit 5403db0, after the clone stage had learned to count the loads
on Q_N (652d9c0), which left the layout the same. Both gave the same
verdict and figures:

::

    signoff run signoff/kasolite_ras.toml --release
    PASS  drc          3 of 3 items passed, 680 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       5 of 5 items passed, 182 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras: 31 passed; not applicable: frozen, rebuilt, levels

No bar held the release. The kit's extra DRC rules, which a release run
leaves out at this size, had passed on the same GDS (record 017).

``make signoff`` was then run from a clean clone of each of the two
commits, 120cda0 and 5403db0, with an empty build folder and ``HOME`` set to a scratch folder. It rebuilt
every stage from synthesis to the GDS, the routed repair, the views, both
pictures and the clone record, and the whole sign-off run gave SIGNOFF
PASS with 31 checks, its record check matching all 18 recorded figures.
The rebuilt DEF has the same SHA-256 as that of run 014
(``0261a147...``). The GDS has the same size, and its 848 differing
bytes all lie in the date stamps of the BGNLIB and BGNSTR records, which
the merge writes at its run time; sign-off's DRC and LVS passed on it. The project's own checks then ran on the rebuilt layout and
netlist with the results given in the table below.

======================================= ============================================
Check                                   Result
======================================= ============================================
floorplan-check-final                   PASS, utilization 53.19%
floorplan-check-final-bad               both planted layouts refused
clock-check                             PASS, clk_core 1.761 / 2.027 / 0.482 ns
                                        (mean, latest, skew) at the slow corner
clock-check-bad                         refused at a skew limit of 0.1 ns
views-check, views-check-bad            PASS; a moved pin and a swapped model refused
scan-shift, scan-shift-bad              PASS, all eight chains in the final netlist;
                                        the broken copy refused
four-state, four-state-netlist-bad      PASS on RTL and final netlist; the copy
                                        without a reset refused
======================================= ============================================

``make signoff`` took 22 min 29 s from 120cda0 and 25 min 58 s from
5403db0, and ended with exit 0 both times, with the same DEF and the same
results. The README's figures are those of run 014 and were reproduced.
