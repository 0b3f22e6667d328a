.. ------------------------------------------------------------------
.. 021_eco_release.rst
.. Release run of release 1.1 and its clean-checkout rebuild
.. ------------------------------------------------------------------

=====================================================
Run 021: release 1.1
=====================================================

1 Release run
=============

The first release run of the sign-off command on the layout of run 020,
from commit 965eb0e, failed its fault check:

::

    FAIL  faults       2 of 4 items passed, 261 s
        fail blank_lanes_swapped: no item of bench:run/test=passes went from pass to fail
    SIGNOFF FAIL kasolite_ras_eco (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

Sign-off runs each fault in a copy of the project that leaves out built
files of over 1 MB. The expected words of case ``blanking_orders``
(``build/eco/src/tests/cases/blanking_orders/expect.hex``, 1.28 MB), which
the bench gained after run 020, were therefore missing there, and the
passes run failed in the copy before any fault was applied, and the
check could not tell a caught fault from that failure.
Commit 93bc8d1 names the file under ``needs`` for each fault. A run of
the fault check alone then caught all four faults, and the release run
was repeated from commit 5c3dbf5:

::

    signoff run signoff/kasolite_ras_eco.toml --release
    PASS  bench        16 of 16 items passed, 152 s
    PASS  frozen       7 of 7 items passed, 445 s
    PASS  drc          3 of 3 items passed, 1459 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 231 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_eco: 32 passed; not applicable: rebuilt, levels

The bench of this run is the final one, with case ``blanking_orders``
(568 passes, every latency 9). Its figures equal those recorded by run
020: setup +0.522 ns, hold +0.073 ns, 49.79 mW, cell area 996,434 um2.
No bar held the release, and no list of open items exists. The release
1.0 sign-off passed in the same session on its unchanged DEF (SHA-256 of
run 014), with all 31 checks.

2 Clean-checkout rebuild
========================

``make signoff`` was then run from a clean clone of commit 5c3dbf5, with
an empty build folder and ``HOME`` set to a scratch folder. It rebuilt
release 1.0 from synthesis to the GDS, the routed repair, the views, the
pictures and the clone record, then the patched copy of release 1.1, its
synthesis, the cone comparison, the ECO stages, the GDS, the views and
the ECO picture, and checked the committed frozen table against the ECO's
record. Both whole sign-off runs and every own check passed:

::

    eco-frozen-check: PASS, signoff/kasolite_ras_eco_frozen.toml matches this build's ECO record
    SIGNOFF PASS kasolite_ras: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  utilization 53.19% of the core (target 53.0%, within 0.5 points)
    SIGNOFF PASS kasolite_ras_eco: 32 passed; not applicable: rebuilt, levels
    PASS  utilization 53.32% of the core (target 53.0%, within 0.5 points)

The rebuilt DEFs have the SHA-256 of run 014 (``0261a147...cff4``) and of
run 019 (``37bd90b9...7848``). The release 1.1 abstract, slow model and
ECO picture are the same bytes as those of the working build. The own
checks gave the results below on each layout.

======================================= ========================== ==========================
Check                                   Release 1.0                Release 1.1
======================================= ========================== ==========================
floorplan-check-final, -bad             PASS, 53.19%; both planted PASS, 53.32%; both planted
                                        layouts refused            layouts refused
clock-check, -bad                       PASS; skew 0.482 ns        PASS; skew 0.481 ns
                                        refused at 0.1 ns          refused at 0.1 ns
views-check, -bad                       PASS; a moved pin and the  PASS; a moved pin and the
                                        fast model refused         fast model refused
scan-shift, -bad                        PASS, chains of 1,168 to   PASS, chains of 1,170 to
                                        1,170 and 171              1,185 and 179
four-state, four-state-netlist-bad      PASS; the copy without a   PASS; the copy without a
                                        reset refused              reset refused
======================================= ========================== ==========================

``make signoff`` took 79 min on eight flow threads and ended with exit 0.
