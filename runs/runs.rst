.. ------------------------------------------------------------------
.. runs.rst
.. Table of the Kasolite-RAS runs
.. ------------------------------------------------------------------

====================
Kasolite-RAS runs
====================

Each run of the flow that decided something is listed in the table below,
with its record beside this file. Timing is at ``slow_1p08V_125C`` with
ideal clocks, scan flops, clock gates, 5% derates and 0.23 ns of setup
uncertainty. Overflow counts the gcell edges over the tracks in a trial
global route, with the edges over the flow's adjusted capacity in
brackets. From run 005 on, timing is sign-off's on the routed layout, with
propagated clocks and extracted parasitics, Hold is the worst of the slow
and fast corners, and Overflow is that of the flow's own global route.

===== ========================= ============= ======== ====== ======== ============ ===== ============ ======
Run   Commit or state           Stage reached WNS (ns) TNS    Hold     Overflow     DRC   Cell area    Util.
===== ========================= ============= ======== ====== ======== ============ ===== ============ ======
000   131a157                   synthesis     +0.09    -      -        -            -     759,045 um2  -
001   131a157, planned outline  detailed      +0.652   0      -0.649   0 (2,489)    -     963,846 um2  63.05%
                                placement
002   131a157, derived outline  detailed      +0.652   0      -0.576   - (1,420)    -     948,964 um2  52.86%
                                placement
003   131a157, 110-um channels  detailed      +0.835   0      -0.687   - (388)      -     953,144 um2  53.00%
                                placement
004   131a157, dft_tm held low  detailed      +0.781   0      -0.688   0 (2,419)    -     955,080 um2  53.06%
                                placement
005   76ac65a, first route      detailed      +0.359   0      +0.004   0 (2,443)    0     1,022,932    55.30%
                                route, GDS                                                um2
006   f6395c4, sign-off         sign-off      +0.359   0      +0.004   0 (2,443)    0     1,022,932    55.30%
                                PASS                                                      um2
007   scan stitched by clock    detailed      +0.565   0      +0.004   0 (2,364)    0     1,004,691    52.42%
      gate, first derived       route                                                     um2
      outline
008   second derived outline    detailed      -0.325   -4.208 +0.005   0 (1,937)    0     1,038,947    54.08%
                                route                                                     um2
009   clock gates at their      detailed      -0.225   -0.464 +0.060   0 (2,173)    0     1,021,986    53.54%
      registers                 route                                                     um2
010   clk_axi balanced fine     detailed      -0.376   -2.075 -0.062   0 (2,144)    0     1,008,944    53.12%
                                route                                                     um2
011   no hold repair on global  detailed      +0.466   0      -0.236   0 (2,124)    0     993,466 um2  52.63%
      routes                    route
012   macro clocks on the       detailed      +0.365   0      -0.024   0 (2,046)    0     985,092 um2  52.36%
      register tree             route
012e  routed repair on run 012  routed        +0.269   0      +0.051   -            0     985,430 um2  52.37%
                                repair
013   third derived outline     sign-off      +0.511   0      +0.080   0 (2,584)    0     992,617 um2  53.19%
                                FAIL
014   fffb657, final            sign-off      +0.521   0      +0.080   0 (2,584)    0     992,617 um2  53.19%
                                PASS
018   5403db0, release 1.0      release       +0.521   0      +0.080   0 (2,584)    0     992,617 um2  53.19%
                                PASS
019   8f5862a, blanking ECO     ECO repair    +0.131   0      +0.078   -            0     996,434 um2  53.32%
      on run 014 (release 1.1)  (flow)
020   8f5862a and 24d218a,      sign-off      +0.522   0      +0.073   -            0     996,434 um2  53.32%
      release 1.1               PASS
021   5c3dbf5, release 1.1      release       +0.522   0      +0.073   -            0     996,434 um2  53.32%
                                PASS
022   76b9dfc and 9d9221b,      sign-off      +0.522   0      +0.073   -            0     1,001,235    53.47%
      spare groups on run 020   PASS                                                      um2
      (release 1.2)
023   ca36f79, release 1.2      release       +0.522   0      +0.073   -            0     1,001,235    53.47%
                                PASS                                                      um2
024   0c993a0, forced hold      spare repair  +0.131   0      +0.090   -            0     1,001,300    53.47%
      repair on run 022 (copy)  (flow)                                                    um2
025   b06d4bc and 6329e57,      sign-off      +0.522   0      +0.073   -            0     1,001,235    53.47%
      metal change on run 022   PASS                                                      um2
      (release 1.3)
026   1f5364e, release 1.3      release       +0.522   0      +0.073   -            0     1,001,235    53.47%
                                PASS                                                      um2
027   release 1.3 at 6.90 ns    what-if       -0.098   -0.356 +0.073   -            -     1,001,235    53.47%
      (what-if)                 timing                                                    um2
028   9f8e9cf, grade trial      detailed      +0.894   0      -        0 (2,117)    -     944,998 um2  51.65%
                                placement
029   36ba11a, first grade      sign-off      +0.319   0      -0.020   -            0     983,477 um2  52.90%
      layout                    FAIL
030   bc77961, hold margin      sign-off      +0.252   0      +0.113   -            0     997,532 um2  53.35%
                                FAIL
031   tap fanout limit          routed        +0.417   0      +0.135   -            0     994,908 um2  53.27%
                                repair (flow)
032   1dabd67, grade final      sign-off      +0.251   0      +0.115   -            0     996,283 um2  53.31%
                                PASS
033   clone margin 1.35 ns      detailed      +0.515   0      -        0 (3,350)    -     957,145 um2  52.05%
      (trial)                   placement
034   f74a8b1, release 2.0      release       +0.251   0      +0.115   -            0     996,283 um2  53.31%
                                PASS
035   2a3c934, releases 1.0     timing at     +0.327   0      +0.063   -            -     -            -
      to 1.3 at 0.1.4           0.1.4
035   2a3c934, release 2.0      timing at     +0.031   0      +0.083   -            -     996,283 um2  53.31%
      at 0.1.4                  0.1.4
036   304dad8, grade at 0.1.4,  global route  -        -      -        443 (4,030)  -     962,597 um2  52.22%
      LEF cuts in every stage   FAIL
036   ff2356e, grade at 0.1.4,  sign-off      +0.089   0      +0.094   68 (2,618)   0     996,136 um2  53.31%
      LEF cuts when routed      timing
037   b0165ec, release 2.1      sign-off      +0.031   0      +0.083   -            0     996,283 um2  53.31%
                                PASS
038   29b00a2, release 2.1      release       +0.031   0      +0.083   -            0     996,283 um2  53.31%
                                PASS
039   a116f2d, release 1.4,     sign-off      -        -      -        -            -     -            -
      layout replaced mid-run   void
039   66a0639, release 1.4      sign-off      +0.327   0      +0.063   -            0     1,001,235    53.47%
                                PASS                                                      um2
040   d11c31f, clock slew of    clock-tree    -        -      -        -            -     -            -
      releases 1.0 to 2.1       check FAIL
041   ae7e1b6, make signoff of  sign-off      +0.031   0      +0.063   -            0     -            -
      seven releases            PASS x 7,
                                clock check
                                FAIL
042   ae7e1b6, release 1.4      release       +0.327   0      +0.063   -            0     1,001,235    53.47%
                                PASS                                                      um2
043   3f25f7a, pixel codes      coverage      -        -      -        -            -     -            -
      against the exact area    check FAIL
044   0979727, make signoff on  sign-off      +0.031   0      +0.063   -            0     -            -
      a new machine             PASS x 7,
                                clock and
                                coverage
                                checks FAIL
045   eded45b, RTL of the exact synthesis     -        -      -        -            -     -            -
      levels                    trials
046   6677179, exact levels'    layout        -0.147   -      -        -            0     2,116,724    52.96%
      first layouts                                                                       um2
047   6f073d8, exact levels     layout        -0.000   -      +0.085   -            0     2,100,496    52.25%
      on one core                                                                         um2
048   0cc59f1, 133 MHz exact    sign-off FAIL +0.108   0      +0.088   -            0     2,164,723    52.42%
      level                     (equiv)                                                   um2
048   0cc59f1, 145 MHz exact    sign-off      +0.090   0      +0.092   -            0     2,205,093    53.17%
      level                     PASS                                                      um2
049   82e26bd, 133 MHz exact    sign-off FAIL +0.135   0      +0.087   -            0     2,148,195    52.59%
      level, make signoff       (equiv)                                                   um2
049   82e26bd, 145 MHz exact    sign-off FAIL -0.653   -35.91 +0.071   -            0     2,207,927    53.71%
      level, make signoff       (slack,                                                   um2
                                electrical)
===== ========================= ============= ======== ====== ======== ============ ===== ============ ======

Run 000 gives the estimate of synthesis and the cell area before the scan
swap. The hold figures of runs 001 to 004 lie at the macro pins, whose
hold cannot be met with ideal clocks. Runs 007 to 012 give the flow's own
timing of the routed layout (unscaled extraction), run 012e and later
that of the scaled extraction that sign-off reads, and runs 013 and 014
sign-off's. Run 011 is recorded with run 010, and run 012e with run 012.
Records 015 (clone record), 016 (hand-off views) and 017 (the kit's extra
DRC rules) were made on the layout of run 014. Run 018 is the release run
on that layout, from commits 120cda0 and 5403db0, and ``make signoff``
from a clean checkout of each reproduced it. Runs 019 and 020 are release 1.1, the
blanking ECO on the routed database of run 014: run 019 gives the flow's
timing of the ECO stages on the scaled extraction, run 020 sign-off's,
and run 021 is the release run of release 1.1. Run 022 is release 1.2,
the spare groups on the routed database of run 020, with its sign-off,
and run 023 its release run. Run 024 forced the repair branch of the
spare stage on a copy with a hold margin of 0.09 ns, and gives the flow's
timing on the scaled extraction of a layout that is no release. Run 025
is release 1.3, the metal-only change on the routed DEF of run 022, with
its sign-off, and run 026 its release run and clean-checkout rebuild.
The ECO routes only the nets that it changed, so it has no global-route
overflow of its own.
Runs 027 to 033 are the 145 MHz grade (release 2.0). Run 027 times the
release 1.3 layout at the grade's clocks on sign-off's extraction. Runs
028 and 033 give the flow's placed timing with ideal clocks, run 031 the
flow's timing of the routed repair, and runs 029, 030 and 032 sign-off's.
Run 034 is the release run of release 2.0 from commit f74a8b1.
Runs 035 on are release 2.1, the grade signed off at the PDK's own cell
library (revision 0.1.4). Run 035 times the five released layouts with
sign-off's timing group at that revision, and its first row gives the
worst of releases 1.0 to 1.3. Run 036 is the grade's flow from RTL at
0.1.4, measured against sign-off: its first run overflowed at global
route, and its second row gives sign-off's timing group on the routed
layout. Run 037 is release 2.1's whole sign-off, on release 2.0's layout,
and run 038 its release run from commit 29b00a2.
Runs 039 on are release 1.4, the 133 MHz block signed off at revision
0.1.4 on release 1.3's layout. Run 039 is its whole sign-off, whose first
attempt was void because the copy's layout was replaced while it ran, and
run 040 the clock slew and the models' insertion arcs measured on every
released layout. Run 041 is the clean-checkout ``make signoff`` of the
seven releases, whose first row gives the worst of all seven, and run 042
the release run of release 1.4 from commit ae7e1b6.
Run 043 holds the pixel codes of the model and of the RTL of releases
1.0, 1.3 and 2.0 to the exact area rounded half up, and records the
synthesis trials that put the exact code beyond the die limit. No layout
changed.
Run 044 is ``make signoff`` of the seven releases on a new machine, from a
clean checkout of 0979727, whose first row gives the worst of all seven.
The overflow of runs 028 and 033 counts the gcell edges over the tracks
at placement, with those over the adjusted capacity in brackets.
Runs 045 to 048 build the levels ``kasolite_ras_exact`` and
``kasolite_ras_145_exact``: run 045 the RTL and its synthesis trials, runs
046 and 047 the first layouts on one outline (flow figures after the last
repair), and run 048 the sign-off layouts and their whole sign-off runs,
whose rows give sign-off's slack.
Run 049 is the first ``make signoff`` of the two levels alone, from a
clean checkout of 82e26bd, whose rows give sign-off's slack.
