.. ------------------------------------------------------------------
.. 044_new_machine.rst
.. Whole make signoff on a new machine
.. ------------------------------------------------------------------

==========================================================
Run 044: make signoff of the seven releases, new machine
==========================================================

The machine was replaced after run 042, and its build folder was empty.
``make signoff`` ran from a clean checkout of commit 0979727, beside the
project's sibling lock folder, with nothing else running on the machine.
It took 102 minutes and left 30 GB in the build folder.

All seven DEFs were built again with their released SHA-256, and every
level gave SIGNOFF PASS. The lock group was judged at every level, so
each level counts one item more than in run 041. The table below gives
the results.

======= ========================= ====================== ===============================
Release Final DEF SHA-256         Sign-off               Own checks
======= ========================= ====================== ===============================
1.0     ``0261a147...``           PASS, 31 passed        all but the clock-tree slew
1.1     ``37bd90b9...``           PASS, 32 passed        all but the clock-tree slew
1.2     ``dbda8f6a...``           PASS, 32 passed        all but the clock-tree slew
1.3     ``41754ddd...``           PASS, 32 passed        all but the clock-tree slew
1.4     ``41754ddd...`` (copy)    PASS, 32 passed        all but the clock-tree slew
2.0     ``c9968565...``           PASS, 32 passed        all but the clock-tree slew
2.1     ``c9968565...`` (copy)    PASS, 32 passed        all but the clock-tree slew
======= ========================= ====================== ===============================

Every bad case was refused, both planted faults between revisions passed
at 0.1.3 and failed at 0.1.4, and the worst slew of releases 1.0 to 1.4
was again 0.357 ns at ``clkbuf_2_0__f__00485_/A``. The pixel codes of the
RTL failed the coverage check as in run 043, and the formula run passed.
The target therefore ended as below, on the two open items of
``signoff/pending`` alone.

.. code-block:: text

   SIGNOFF PASS kasolite_ras: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kasolite_ras_pdk: 32 passed; not applicable: rebuilt, levels
   fault-revisions-133: the fault passes at revision 0.1.3 and fails at revision 0.1.4
   signoff: FAIL, releases 1.0 1.1 1.2 1.3 1.4 2.0 2.1 rtl failed a check, or a build failed

The kit's extra DRC rules and the density rules were not run.
