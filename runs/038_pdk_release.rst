.. ------------------------------------------------------------------
.. 038_pdk_release.rst
.. Release run of release 2.1
.. ------------------------------------------------------------------

==========================================================
Run 038: release run of release 2.1
==========================================================

``signoff run signoff/kasolite_ras_145_pdk.toml --release`` ran from the
release commit 29b00a2 on the layout of run 037 (release 2.0's layout in
``build/pdk/flow``), beside a clean-checkout ``make signoff``, a CI run
and the kit's extra DRC rules on the same machine, in about 41 minutes. It compared
the project with the lock and held the run's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       19 of 19 items passed, 984 s
   PASS  slack        36 of 36 items passed, 499 s
   PASS  drc          3 of 3 items passed, 1741 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       3 of 3 items passed, 573 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=53.67 period_ns=6.9 setup_slack_ns=0.031124 hold_slack_ns=0.083058
   SIGNOFF PASS kasolite_ras_145_pdk: 32 passed; not applicable: rebuilt, levels

Every figure equals run 037's. The sign-off's rtl check notes, as for
release 2.0, that 1,106 of 27,082 compare points rest on 20,000 random
cycles, and the bench's runs took 46 s against an aim of 40 s. The kit's
extra DRC rules ran on a copy of release 2.1's GDS in a run of their own
(release document, section 8.4).
