.. ------------------------------------------------------------------
.. 045_exact_rtl.rst
.. RTL and synthesis of the exact pixel codes
.. ------------------------------------------------------------------

===================================================
Run 045: RTL and synthesis of the exact pixel codes
===================================================

Run 043 showed that every release codes a pixel by a formula that is up
to 3 codes off the exact area rounded half up. The levels
``kasolite_ras_exact`` (133 MHz) and ``kasolite_ras_145_exact`` (145 MHz)
compute the exact code. Their RTL is release 1.3's with
``eco/exact_rtl.patch`` (commit 6677179), and the grade's copy also takes
the grade's patches. The limit files plan 80,000 cells, so the size check
allows 120,000 cells in the synthesized netlist, buffers and ties aside.

1 Form of the coverage unit
===========================

The code is ``floor((255 D + 2^31 M) / (2^32 M))`` with
``D = N_top m'_bot - N_bot m'_top`` and ``M = m'_top m'_bot``
(specification, section 3.4). Each edge's N takes one 24 x 25 product, D
two products of 52 x 20 bits, and the code an eight-step division. The
forms below were synthesized against the slow corner, the unit alone or
the whole block, before the form that landed.

============================================================ ================== ======================
Form                                                         Cells              Clock
============================================================ ================== ======================
Block, one unit with its own M product and D in one stage    127,794            7.52 ns met by 0.22 ns
Unit, Q = floor(255 N / 2m) by 39-step dividers, 5 steps     38,936 (unit)      6.90 ns met
a stage
Same, 4 and 3 steps a stage                                  34,444 and 28,222  6.90 ns met
Unit of the block's first row alone                          23,954             6.90 ns met
Block, M once per trapezoid in the link input, span ends     122,883            7.52 ns met by 0.02 ns
from the walker, both products in one sum
Same at the highest synthesis effort                         120,055            7.52 ns met
Same with D split over two stages on 26 bits of N            118,677            7.52 ns met by 0.03 ns
Grade copy of that form, highest effort                      121,478            6.90 ns missed by 0.02 ns
Grade copy, split on 30 bits of N                            121,218            6.90 ns missed by 0.002 ns
Grade copy, split on 30 bits, both parts added in stage 5    120,033            6.90 ns met by 0.005 ns
(commit 6f073d8)
133 MHz copy of that form                                    116,335            7.52 ns met by 0.01 ns
Grade copy, D over three stages, parts added in stage 6      121,333            6.90 ns met by 0.03 ns
(landed, commit eded45b)
133 MHz copy of the landed form                              116,648            7.52 ns met by 0.02 ns
============================================================ ================== ======================

The dividers cost more than the products, because each step is a 22-bit
subtraction and a choice and 78 of them sit in a unit. Moving M into the
link input saves a 20 x 20 product in each unit for 624 register bits in
the walker, and taking the span end from the walker saves the unit's
s * w product. A trial that cut the top bit of each product operand,
where it is set only as a power of two, synthesized to 122,730 cells and
was dropped, and so was the grade's synthesis with area as its goal
(121,700 cells). With D on 26 bits of N the grade counted 120,031 cells
without buffers and ties, 31 over the limit, and the 133 MHz level's
first layout missed 7.52 ns by 0.147 ns in stage 4 (run 046). Moving the
long sum of both parts into stage 5 lightens stage 4 to two 22 x 20
products. That form counted 114,803 and 118,529 cells without buffers and
ties, but its products still ended at -0.148 ns in the grade's layout on
the shared core (run 048), so commit eded45b spreads them over three
stages, with 1,009 more registers. Sign-off's size check (``signoff run
--only size``) counts the landed netlists at 114,912 cells (133 MHz) and
119,541 cells (145 MHz) without buffers and ties, of 116,641 and 121,326
in all, and passes on both. The unit of the 26-bit split alone synthesizes to 20,716 cells at
7.52 ns and 21,235 at 6.90 ns, with 1,106 registers.

2 Function
==========

The RTL of both levels was checked before layout, on the form with two
product stages (latency 9); the landed form's benches in run 048 give
1,645 cycles and 9:

================================================ =====================================================
Check                                            Result
================================================ =====================================================
``make coverage-exact``                          PASS, 18,479 pixels of 2,436 trapezoids exact in the
                                                 model and in both RTL copies
``make coverage-exact-released``                 fails as listed: 1,813 of 18,482 pixels off by up to 3
                                                 codes in releases 1.0, 1.3 and 2.0
``make coverage-unit``, seed 1                   PASS, 235,750 pixels, latency 10
``make coverage-unit-bad``                       fails as it should, codes rounded down
exact model self-test                            47 passed
bench, 133 MHz level (sign-off groups lock,      PASS 16 of 16, ``bench_render_cycles`` 1,644,
design, bench)                                   ``bench_beam_latency`` 9
bench, 145 MHz level                             PASS 16 of 16, 1,644 and 9
================================================ =====================================================

3 Open
======

The grade copy synthesizes to 1.4% more cell area than the 133 MHz copy
(2,382,501 against 2,349,498 um2 with macros), and both levels share one
outline, so the grade's routed utilization is expected above the 133 MHz
level's. The layouts are runs 046 and 047.
