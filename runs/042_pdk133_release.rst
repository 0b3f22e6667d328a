.. ------------------------------------------------------------------
.. 042_pdk133_release.rst
.. Release run of release 1.4
.. ------------------------------------------------------------------

==========================================================
Run 042: release run of release 1.4
==========================================================

``signoff run signoff/kasolite_ras_pdk.toml --release`` ran from the
release commit ae7e1b6 on the layout of run 039 (release 1.3's layout in
``build/pdk133/flow``), in 26 min 48 s. Its first 10 minutes shared the
machine with the last own checks of the clean-checkout run 041. It
compared the project with the lock and held the run's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  frozen       19 of 19 items passed, 531 s
   PASS  drc          3 of 3 items passed, 1197 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       5 of 5 items passed, 398 s
   PASS  record       18 of 18 items passed, 0 s
   figures: power_mw=50.279 period_ns=7.52 setup_slack_ns=0.32744 hold_slack_ns=0.063406
   SIGNOFF PASS kasolite_ras_pdk: 32 passed; not applicable: rebuilt, levels

Every figure equals run 039's. The row ``clock_tree_slew`` of
``signoff/pending`` is the project's own and does not enter the verdict,
so the release is signed off by the command while the project's
clock-tree check still fails on it (run 040). The sign-off's rtl check
notes, as for release 1.3, that 466 of 27,223 compare points rest on
20,000 random cycles.
