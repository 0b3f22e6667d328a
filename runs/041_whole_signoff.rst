.. ------------------------------------------------------------------
.. 041_whole_signoff.rst
.. Clean-checkout make signoff of the seven releases
.. ------------------------------------------------------------------

==========================================================
Run 041: make signoff of the seven releases
==========================================================

``make signoff`` ran from a clean clone of commit ae7e1b6 in a folder of
its own, with the machine otherwise quiet, and built and signed off the
seven releases three at a time (``SIGNOFF_JOBS=3``). The disk's used space
was sampled every 20 s. It took 10,743 s (179 minutes). Every one of the
seven levels gave SIGNOFF PASS, and every own check and bad case passed
except the clock-tree check, whose slew item fails on every release as in
run 040, so the run ended ``signoff: FAIL``. It is therefore no
whole-project pass. The seven DEFs were built again with their released
SHA-256.

1 Earlier attempts
==================

Two earlier clean runs of this session stopped on the new parallel
ordering, and neither is counted as a pass of its parts:

- Commit 4692425 reported at its start that it could not build releases
  1.2 to 1.4, and it was stopped after 12 minutes: the reports that the stages of
  releases 1.1, 1.2 and 1.3 write beside their layouts
  (``reports/scan_stitch.rpt``, ``reports/spare_groups.rpt``) were not
  declared as outputs, so make with three jobs found no rule for them. Commit 00cf9c8 declares them with
  their stages.
- Commit 00cf9c8 signed off release 2.0 before release 1.3 was built.
  Release 2.0's frozen start is release 1.3's DEF and its footprint
  reference is release 1.3's abstract, so frozen, the pin fault and the
  footprint failed (``SIGNOFF FAIL kasolite_ras_145: 29 passed; failed:
  frozen, faults``). Commit ae7e1b6 makes the sign-off of releases 2.0 and
  2.1 wait for release 1.3. The run was stopped after 65 minutes, with
  releases 1.0 (SIGNOFF PASS, 30 passed) and 1.1 (SIGNOFF PASS, 31
  passed) signed off.

2 Result
========

The verdict of each level and its own checks are given in the table
below. The own checks are floorplan, clock tree, views, scan shift and
four-state on every release, each with its bad cases, and those named in
the last column.

======= ======================= ================= ============================== ===============================
Release Sign-off                DEF SHA-256       Own checks                     Further checks
======= ======================= ================= ============================== ===============================
1.0     PASS, 30 passed         ``0261a147...``   all pass but the clock-tree    -
                                                  check (slew)
1.1     PASS, 31 passed         ``37bd90b9...``   as 1.0                         ECO frozen table: pass
1.2     PASS, 31 passed         ``dbda8f6a...``   as 1.0                         spare check: pass
1.3     PASS, 31 passed         ``41754ddd...``   as 1.0                         used spares, mask XOR: pass
1.4     PASS, 31 passed         ``41754ddd...``   as 1.0                         used spares, views against
                                                                                 1.3's, fault at both
                                                                                 revisions: pass
2.0     PASS, 31 passed         ``c9968565...``   as 1.0                         spare check: pass
2.1     PASS, 31 passed         ``c9968565...``   as 1.0                         spare check, fault at both
                                                                                 revisions: pass
======= ======================= ================= ============================== ===============================

The only failing target of the make was ``clock-check``, once for each
release, in both modes:

.. code-block:: text

   clock-check: FAIL in mode func (exit 1), see build/pdk133/flow/clock_check/func.log
   clock-check: FAIL in mode shift (exit 1), see build/pdk133/flow/clock_check/shift.log
   signoff: FAIL, releases 1.0 1.1 1.2 1.3 1.4 2.0 2.1  failed a check, or a build failed

Every one of the 81 bad cases of the run failed as it should, and
``clock-check-bad``, ``views-check-same-bad`` and the two fault runs
between revisions passed (+0.097 / -0.097 ns for release 1.4, +0.110 /
-0.110 ns for release 2.1). Lock is not applicable in a clone outside the
lock's folder; the release run 042 compared it.

3 Time and disk
===============

The used space of the disk rose by at most 31.4 GB over its start, and
the clone held 31.8 GB at the end (``du``). ``make signoff`` now stops at
its start when less than 35 GB is free under the build folder
(``SIGNOFF_DISK_GB``), the measured 31.8 GB and about a tenth more. The
run began with 81 GB free.

The releases ran three at a time. Releases 1.0 to 1.4 follow one another,
and the sign-off of releases 2.0 and 2.1 waits for release 1.3, so the
chain of releases 1.0 to 1.4 set the time. Four readings of the load
average during the run gave 8 to 44 on the 15 cores, and the largest process of a
single sign-off held 7.4 GB (run 039). The clean-checkout run of the six
releases in the last session, one after another beside other runs, took
268 minutes.
