.. ------------------------------------------------------------------
.. 046_exact_first_layouts.rst
.. First layouts of the levels with exact pixel codes
.. ------------------------------------------------------------------

=========================================================
Runs 046 and 047: first layouts of the exact levels
=========================================================

Both levels were laid out from RTL with the flow of release 1.0 and the
grade (``make build-exact build-145exact``) to measure their routed area
on one outline and their timing before the sign-off layouts. Neither
layout was signed off.

1 Run 046
=========

The RTL of commit 6677179 (cross products split on 26 bits of N). The
first pass took its core from the synthesized area (1,710,006 um2 with a
growth of 1.257) and its tree without the clock-slew settings. The second
pass took the tree of ``flow/clock_slew.tcl`` and a core from the first
pass's routed area (commit 926fd8f); the grade's second pass was stopped
after its tree, when stage 4 of the 133 MHz level was seen to miss.

======================================= =================== ===================
Figure                                  133 MHz             145 MHz
======================================= =================== ===================
First pass, placed utilization, slack   50.55%, -0.451 ns   52.18%, +0.179 ns
First pass, routed utilization          51.96%              53.38%
First pass, routed slow setup           -0.263 ns           -0.306 ns
Second pass, after the last repair      52.96%, -0.147 ns   stopped after the
                                                            tree, +0.179 ns
======================================= =================== ===================

The 133 MHz level's worst path after its last repair ran from
``scale_s3_q`` to ``difference_q`` in stage 4, two 26 x 20 products and
the 72-bit sum of D in one stage:

.. code-block:: text

   Startpoint: g_coverage[0].u_coverage.scale_s3_q[0][15]$_DFF_PP0_
   Endpoint: g_coverage[0].u_coverage.difference_q[65]$_DFF_PP0_
   -0.147   slack (VIOLATED)

Commit 6f073d8 moved the long sum into stage 5 (run 045).

2 Run 047
=========

The RTL of commit 6f073d8, on the core of the second pass of run 046
(sized from 2,116,724 um2 at an aim of 52.6%).

======================================= =================== ===================
Figure                                  133 MHz             145 MHz
======================================= =================== ===================
Synthesized cells                       116,335             120,033
Placed utilization, worst slack         51.21%, +0.332 ns   52.17%, +0.333 ns
Routed slow setup, hold                 -0.145 ns, +0.013   +0.073 ns, -0.146
After the last repair: cells            135,186             140,031
Cell area                               2,100,496 um2       2,152,532 um2
Utilization                             52.25%              53.24%
Slow setup, slow hold, fast hold        -0.000, +0.241,     +0.037, +0.264,
                                        +0.085 ns           +0.094 ns
Router violations                       0                   0
======================================= =================== ===================

The 133 MHz level lay 0.25 points under the half point around 53%, and
its setup reached 0.000 ns in stage 4 (``scale_s3_q`` to
``high_difference_q``), which lost 0.145 ns from the global route to the
detailed route. The grade's routed area is 2.5% larger, so the two levels
route 1.0 point apart on one core.

A second pass (commit 93217d5) sized the core from the grade's area to
put the grade at 53.42%, and gave the 133 MHz level's global-route repair
0.10 ns of setup margin. The 133 MHz level then routed at +0.108 ns and
ended at 52.36%, +0.020 ns slow setup, +0.250 ns slow hold and +0.089 ns
fast hold, with 133,929 cells of 2,097,521 um2. Placement alone varied its
cell area by 0.9% between the passes, so both levels cannot be held
within half a point of 53% on one core. The grade's second pass was
stopped after placement (52.44%). Commit 0a95217 sizes the core from the
133 MHz level's area again, aimed at 52.65%, and leaves the grade above
the band. The sign-off layouts are run 048.
