.. ------------------------------------------------------------------
.. 026_metal_release.rst
.. Release run of release 1.3 and its clean-checkout rebuild
.. ------------------------------------------------------------------

=====================================================
Run 026: release 1.3
=====================================================

1 Release run
=============

The release run of the sign-off command on the layout of run 025, from
commit 1f5364e, passed at the first attempt:

::

    signoff run signoff/kasolite_ras_metal_eco.toml --release
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 207 s
    PASS  gatesim      24 of 24 items passed, 669 s
    PASS  frozen       9 of 9 items passed, 492 s
    PASS  drc          3 of 3 items passed, 1379 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 227 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kasolite_ras_metal_eco: 32 passed; not applicable: rebuilt, levels

Its figures equal those recorded by run 025: setup +0.522 ns, hold
+0.073 ns, 49.78 mW, cell area 1,001,235 um2, 32 nets routed again. The
three planted faults were caught: the feedback moved in the DEF by equiv,
the fill cell moved by frozen ``base_layers``, and the feedback fault of
the patched RTL by the bench's ``reset_axi`` run. The kit's extra DRC
rules had passed on the release 1.3 GDS in run 025. No bar held the
release, and no list of open items exists.

2 Clean checkout
================

``make signoff`` from a clean clone of commit 1f5364e with an empty
build folder took 170 minutes. It rebuilt the four releases with the DEFs
given in the table below, and the whole sign-off of releases 1.0 to 1.2
and every own check of the four releases passed, each beside its planted
fault. The sign-off of release 1.3 failed there, because the target had
not built the patched copy of release 1.3 and its synthesis, which no
layout stage of release 1.3 needs. ``make signoff`` gained them at commit
07ea96c. In the same clean build, ``make metal-sources metal-synth`` and
the whole sign-off of release 1.3 from that commit then gave SIGNOFF PASS,
31 passed, with the three planted faults caught and 18 of 18 recorded
figures matched, in 22 minutes.

======== ============================= ==========================================
Release  Final DEF, SHA-256            Sign-off in the clean build
======== ============================= ==========================================
1.0      ``0261a147...``, run 014      SIGNOFF PASS, 30 passed; not applicable:
                                       lock, frozen, rebuilt, levels
1.1      ``37bd90b9...``, run 020      SIGNOFF PASS, 31 passed; not applicable:
                                       lock, rebuilt, levels
1.2      ``dbda8f6a...``, run 022      SIGNOFF PASS, 31 passed; not applicable:
                                       lock, rebuilt, levels
1.3      ``41754ddd...``, run 025      at 1f5364e SIGNOFF FAIL, the copy not
                                       built; at 07ea96c SIGNOFF PASS
======== ============================= ==========================================

The lock check was not applicable there, because no lock lies beside a
clone. It passed in the release run from the project's own checkout. The
own checks of release 1.3 all passed: the floorplan, clock-tree and views
checks, scan shift, four-state, the spare check with the used-spare
record and its four bad cases, and the mask check, empty below Metal1,
with its moved flip-flop refused on GatPoly. A whole run of ``make
signoff`` from a clean checkout of 07ea96c or later has not been made.

3 Continuous integration
========================

``.ci/run`` passed on clean clones with an empty ``HOME`` at c1ee738 in
9 min 37 s and at 5926aeb in 9 min 39 s, each beside a sign-off run on the
same machine (verification document, section 5.3).
