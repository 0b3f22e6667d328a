.. ------------------------------------------------------------------
.. 023_spares_release.rst
.. Release run of release 1.2 and its clean-checkout rebuild
.. ------------------------------------------------------------------

=====================================================
Run 023: release 1.2
=====================================================

1 Release run
=============

The release run of the sign-off command on the layout of run 022, from
commit ca36f79, passed at the first attempt:

::

    signoff run signoff/kasolite_ras_spares.toml --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 158 s
    PASS  frozen       8 of 8 items passed, 533 s
    PASS  drc          3 of 3 items passed, 1673 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 300 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_spares: 32 passed; not applicable: rebuilt, levels

The bench of this run is that of release 1.1 with the five blanking cases
of commit ab78b17, whose twelve runs took 55 s of simulation, over the
aim of 40 s that sign-off notes. Its figures equal those recorded by run
022: setup +0.522 ns, hold +0.073 ns, 49.79 mW, cell area 1,001,235 um2.
The kit's extra DRC rules had passed on the release 1.2 GDS in run 022.
No bar held the release, and no list of open items exists.

2 Clean checkout
================

``make signoff`` ran from a clean clone of commit ca36f79 with an empty
build folder, in 135 minutes. It rebuilt release 1.0, release 1.1 and
release 1.2 with the DEFs given in the table below, ran the whole
sign-off of each and every own check with its planted faults, and ended
with exit 0.

======== ============================= ==========================================
Release  Final DEF, SHA-256            Sign-off
======== ============================= ==========================================
1.0      ``0261a147...cff4``, run 014  SIGNOFF PASS, 30 passed; not applicable:
                                       lock, frozen, rebuilt, levels
1.1      ``37bd90b9...7848``, run 020  SIGNOFF PASS, 31 passed; not applicable:
                                       lock, rebuilt, levels
1.2      ``dbda8f6a...``, run 022      SIGNOFF PASS, 31 passed; not applicable:
                                       lock, rebuilt, levels
======== ============================= ==========================================

The lock check was not applicable there, because no lock lies beside a
clone. It passed in the release run from the project's own checkout. The
release 1.1 run of the clean checkout is the first whole run of its bench
with the five new blanking cases, and it passed. The GDS of each release
differs from an earlier build only in the dates of its library and
structure headers.

The own checks of release 1.2 all passed: the spare check and its twelve
bad layouts, the floorplan check and its two bad layouts, the clock-tree
check and its tightened run, the views check and its two bad views, scan
shift and its broken chains, and the four-state simulation and its bad
netlist.
