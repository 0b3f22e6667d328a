.. ------------------------------------------------------------------
.. verification.rst
.. Kasolite-RAS reference model, test vectors and testbench
.. ------------------------------------------------------------------

==============================
Kasolite-RAS verification
==============================

1 Reference model
=================

The reference model ``model/kasolite_model.py`` computes the formulas of
the Kasolite-RAS specification in integers, in Python 3.11 with the
standard library only. It gives the rendered content of each segment, the
render work of section 7 of the specification, the beam words of every
played pass, the outcome of every strobe and the final register values.
The model counts no cycles. Where the outcome depends on the RTL's timing,
it works within the bounds of section 1.4. The generator
``model/generate.py`` writes the test vectors of section 2 from it. This
section describes the model of releases 1.0 to 2.1, whose codes follow
the specification's section 14. Section 10 gives the model of the levels
with exact pixel codes.

1.1 Functions
-------------

The model's functions are listed in the table below.

======================== ===========================================================================
Function                 Result
======================== ===========================================================================
``decode``, ``encode``   fields of a 128-bit link word (``Command``), and the word of a command
``trapezoid``, ``stack`` link command of a trapezoid given by its sides and edge heights, and a stack
                         of abutting trapezoids between edge lines
``edge_walk``            column, span width, ``ya`` and ``yb`` of one edge in every column
``touched_rows``         rows that a trapezoid touches in one column
``edge_area``            A2 of one edge in one pixel
``pixel_code``           8-bit code from the two areas
``render``               saturated content of a segment and its number of pixel updates
``form_stacks``          stacks formed by the edge walker
``render_work``          render work of a command list at N coverage units
``lane_intensity``       6-bit intensity of one lane
``play_pass``            the 512 beam words of one pass in the order they are presented
``run``                  segments, strobe outcomes, played passes and final registers of a case
======================== ===========================================================================

1.2 Encoder
-----------

The encoder builds a trapezoid from its sides ``xl`` and ``xr`` and the
heights of both edges at both sides, given in 1/256 pixel as integers or
exact fractions. With the exact slope ``m = dy/dx`` of an edge, the fields
are

- ``y0 = round(left height)``,
- ``s = round(m * 2^15)``,
- ``I = 8191`` for ``m = 0``, else ``min(8191, round(256 / |m|))``,

where ``round`` takes halves away from zero. The inverse slope is computed
from the exact slope, not from ``s``. An edge of slope 16 or steeper, or a
left height outside 0 to 4,095, is refused.

1.3 Render work
---------------

Stacks are formed greedily from consecutive trapezoids with equal sides,
as the link would deliver them without gaps. A dropped or discarded word
between two such trapezoids is taken as a link cycle without a command and
closes the stack. This can only raise the render work, so the bound stays
valid for either reading of the specification. A segment's render time is
expected within its render work, plus one cycle per dropped or discarded
word, plus 64.

1.4 Strobe timing
-----------------

The model decides each strobe's outcome from the strobe plan and the
bounds in the table below, in cycles from the case start (section 2.2).
The generator evaluates every plan with all bounds low, all bounds high
and 48 random choices, and refuses a plan whose outcomes differ between
them. A STRIPE_START write that could fall inside a pass is refused too.

============================================ ==========================================
Event                                        Bound
============================================ ==========================================
all buffers EMPTY after the reset            0 to 300
segment enters RENDER                        1 to 4 after the latest of its first link
                                             word, the previous segment's FULL and an
                                             EMPTY buffer
segment enters FULL                          from its least render cycles to its
                                             render-time bound after RENDER
strobe after a satisfied wait                1 to 32 after ``SEGMENTS`` reaches the value
buffer EMPTY after its fourth pass           768 to 780 after the fourth strobe
============================================ ==========================================

The least render cycles of a segment are the larger of its number of
stack columns and its pixel updates divided by N. In the model, a strobe
plays a segment only when the segment entered FULL before the strobe's
cycle, and a plan in which the two can meet is refused, because its
outcomes differ between the bounds.

1.5 Self-test
-------------

The self-test runs with ``python3 -m pytest -q model/test_model.py`` in
about a second. It checks hand-computed pixels (full, empty, half under a
flat edge, 45 degrees, clamps of t0 and t1, crossing edges, saturation),
the field map, edge walking with wrap-around, the Bayer phases, beam words,
the edge column, the render work of the design-review cases, strobe
handling and register effects. A property test renders random trapezoids
within the decoder contract. Each trapezoid's codes must sum to within 3
codes per touched pixel of 255 times its exact area, and the sums of all
of them to within 0.1 percent. The margin per pixel covers the rounding of
each code and the quantized inverse slope, which lets an edge at most 8/256
pixel below a row boundary count as rising at slope 1/32.

``python3 model/generate.py`` rewrites ``tests/cases/`` and prints the
pixel updates and render work of each segment of the workload, throughput
and accumulator cases. ``python3 model/generate.py --check`` regenerates
into a temporary folder and fails when any file differs from, is missing
from or is extra to ``tests/cases/``.

2 Test vectors
==============

2.1 Files
---------

Each case is a folder ``tests/cases/NAME/`` written by the model's
generator, which is named in the first line of every file as a comment
that ``$readmemh`` skips (``// generated by model/generate.py``). All
numbers are hexadecimal without prefix. The files are listed in the table
below. A file that a case does not need is absent.

============== =============================================================================
File           Content, one item per line
============== =============================================================================
link.hex       link words, 32 digits each, in sending order
config.hex     AXI writes made before the first link word, 11 digits: address (3) then data (8)
gains.hex      gain memory, 256 lines of 16 digits, word 0 first, written before the link words
strobes.hex    strobe plan, 12 digits: segments to wait for (4), then cycles since the previous
               strobe (8)
midcfg.hex     AXI writes made between strobes, 14 digits: strobe index after which the write is
               made (3), address (3), data (8)
expect.hex     expected beam words of every played pass in order, 12 digits each
plays.hex      every played pass in order, 5 digits: segment (2), position (1), pass (1),
               direction (1: 0 forward, 1 reverse)
segments.hex   expected content of every segment in rendering order, 512 column words of 16
               digits each, column 0 first, with row k in byte k
final.hex      AXI reads at the end, 12 digits: address (3), compare (1: 0 equal, 1 at most),
               value (8)
============== =============================================================================

2.2 Running a case
------------------

A case starts from a core and an AXI reset. The gain memory and the
configuration writes are made first, with all byte strobes set. The link
stream and the strobe plan then start in the same cycle, the case start.
The link words are offered in consecutive cycles, each held until it is
accepted. The render-time bounds and the strobe outcomes of a case hold
only for a link without gaps.

A strobe line waits until ``SEGMENTS`` has counted the line's first value
of segments since the case start, then until the given number of cycles
has passed since the previous strobe, and then drives ``scan_start`` high
for one cycle. The first line counts its cycles from the end of its wait,
or from the case start when its first value is 0, which means no wait. A
strobe that follows a wait must be driven within 32 cycles of the wait's
end, unless its cycle count holds it longer. Strobe indexes count from 0.

The writes of ``midcfg.hex`` that follow strobe s are made in file order.
They start 128 cycles before strobe s + 1 is due by its cycle count, or
right after strobe s when it is the last, and must be complete before
strobe s + 1. The generator puts at most six writes after one strobe and
at least 192 cycles before the next.

``expect.hex`` holds 512 words for each strobe that plays a pass, in the
order of the strobes. The words of one pass are compared in the order they
appear on ``beam_data``, and their latency is checked separately.
``segments.hex`` can be compared with a render buffer when it enters FULL.
The reads of ``final.hex`` are made when every expected beam word has been
seen, every link word has been accepted and ``STATUS`` has settled.

2.3 Cases
---------

The cases are listed in the table below. Every case plays its segments,
and ``final.hex`` checks the counters, the events and the configuration
read back. Where a render bound is given, ``RENDER_MAX`` and
``RENDER_LAST`` are checked against the largest render-time bound of
section 1.3.

=================== ======== ====== ================================================================
Case                Segments Passes Content
=================== ======== ====== ================================================================
workload            10       40     slabs of 4 to 64 columns with stacks of one to four trapezoids
                                    covering every segment, 5,700 to 5,881 updates and render work
                                    1,588 to 1,635, strobes every 512 cycles, ``RENDER_MAX`` at most
                                    2,048
geometry            2        8      pixel-boundary edges, full pixels, slivers 1/256 high and wide,
                                    slopes near 16, flat and shallow edges, zero area, crossing
                                    edges, saturation, zero width, partial columns, columns 0 and 511
random_stream       6        24     random trapezoids in random stack groups, crossing edges, heights
                                    outside the stripe, raw fields and wrapping edge heights
passes              6        24     pass orders 0xE4, 0x1B, 0x72 and 0x8D, all 16 offsets and dither
                                    phases, both directions, gains from 0 to 255, back-to-back passes
                                    of different buffers, ``PASS_ORDER`` and ``PASS_DIR`` written
                                    between strobes of segment 1 and ``PASS_CFG3`` during its pass 3
edge_column         4        16     full lines in column 511 of the first segment and column 0 of
                                    the next at offset 8, and ``STRIPE_START`` between the second
                                    and third segments
throughput_r1       1        4      stack of two over columns 10 to 31, render work 26
throughput_r1_split 1        4      a similar pair with sides 1/256 apart, render work 44 and 22
throughput_r4       1        4      32-column slabs cut into 2.5, 2, 2 and 1.5 rows, render work 1,536
throughput_thin     1        4      five layers 20/256 high in row 0 over all columns, render work
                                    1,024
throughput_limit    1        4      narrow slabs and short stacks, render work 1,792
throughput_joints   1        4      511 stacks of two columns, each meeting the next inside a
                                    column, one packing cycle a column, render work 1,022
accumulator         3        12     slabs meeting inside a column with 0 to 6 cycles of other stacks
                                    between the two updates, chains of such joints with second
                                    stacks of 1 to 4 trapezoids and 1 to 8 packing cycles, runs of
                                    one-column stacks on one parity, repeated updates of one column
accumulator_store   3        12     19 groups a segment of one-column stacks in which a write waits
                                    four cycles in the write buffer and its column is read again in
                                    the cycle before the write is performed
link_errors         4        16     reserved codes, xl > xr, xr > 131072, zero width, segment ends
                                    with stray fields, a segment of dropped words only and an empty
                                    segment, ``DROP_COUNT`` 11
strobes             3        12     strobes before the first segment is rendered, strobes 1 to 511
                                    cycles into a pass, idle gaps between passes, strobes after the
                                    last segment, 6 underruns and 4 strobe errors
reset_traffic       2        8      reset values of every configuration register, for use before and
                                    after a reset, ``final.hex`` checks only values that a repeat
                                    leaves unchanged
blanking            6        24     release 1.1: a new ``BEAM_BLANK`` mask for each pass, with
                                    each beam blanked alone and lit alone, none, all and six
                                    random masks, six orders that place every pass at every
                                    position, every pass in both directions with a mask, 21
                                    back-to-back pairs of passes with different masks, 4 strobes
                                    ignored and 4 underruns, each after a write of a new mask
blanking_orders     48       192    release 1.1: the 24 orders of four different passes, each played
                                    with a direction pattern and with its complement, 192 different
                                    ``BEAM_BLANK`` masks (each beam blanked alone and lit alone, none,
                                    all and random), each written during the pass before its own,
                                    strobes every 512 cycles
blanking_repeats    6        24     release 1.1: orders that repeat a pass (0x00, 0x55, 0xAA, 0xFF,
                                    0x44 and 0xEE), every pass at every position and in both
                                    directions, 24 different ``BEAM_BLANK`` masks, each written
                                    during the pass before its own, and an underrun 512 cycles after
                                    the last strobe with a new mask in the register
=================== ======== ====== ================================================================

Every case except ``workload`` and ``reset_traffic`` carries the render
bound. A strobe that comes fewer than 512 cycles after an underrun, while
no pass is reading, is handled as any other strobe (case ``strobes``,
strobes 1 and 20).

3 Beam-word latency
===================

The beam-word latency is counted from the edge that samples a strobe to
the edge after which the first word of its pass is valid, and must be 9
cycles for every pass, position, order and direction (specification,
section 6.2). The testbench measures it for every pass and prints one line
for each, with the pass and direction taken from ``plays.hex`` or from its
own plan:

::

    PASS run=workload segment=0 position=0 pass=2 direction=reverse latency=9

The figures below come from one set of all twelve runs at commit
``35bfb5c``, with the testbench and test vectors of this document, built
and run as the testbench document, section 6, gives::

    verilator --binary --timing -Wno-fatal --top kasolite_ras_tb -f tb/bench_local.f -o tb
    obj_dir/tb +test=NAME +period_ns=7.52        (random also with +seed=1)

The passes of each run are given in the table below, by pass number, as
forward / reverse passes. The orders are the ``PASS_ORDER`` values of the
segments that played all four positions, with their number of segments.
Every one of the 324 passes had a latency of 9 cycles, so the spread is 0
in each cell, in each run and over all runs.

============ ====== ======= ======= ======= ======= ============================== =========
Run          Passes Pass 0  Pass 1  Pass 2  Pass 3  Orders                         Latency
============ ====== ======= ======= ======= ======= ============================== =========
workload     40     10 / 0  0 / 10  0 / 10  10 / 0  72 (10)                        9
geometry     8      2 / 0   2 / 0   0 / 2   2 / 0   E4 (2)                         9
random       40     4 / 6   10 / 0  6 / 4   4 / 6   4E (6), 9C (4)                 9
passes       68     12 / 10 5 / 9   9 / 7   7 / 9   00 (2), 1B (3), 72 (7),        9
                                                    8D (1), B4 (1), BB (1), E4 (2)
throughput   20     0 / 5   0 / 5   5 / 0   5 / 0   B1 (5)                         9
accumulator  12     3 / 0   0 / 3   3 / 0   3 / 0   D8 (3)                         9
link         40     10 / 0  10 / 0  10 / 0  6 / 4   39 (4), D2 (6)                 9
errors       24     3 / 3   3 / 3   0 / 6   3 / 3   93 (3), D8 (3)                 9
axi          25     25 / 0  0 / 0   0 / 0   0 / 0   first position only            9
reset_core   18     3 / 2   3 / 2   4 / 0   4 / 0   1E (2), E4 (2), one segment    9
                                                    cut after two positions
reset_axi    20     5 / 0   3 / 2   4 / 1   4 / 1   2D (1), 36 (1), 87 (1), E4 (2) 9
reset_both   9      2 / 0   2 / 0   3 / 0   2 / 0   E4 (2), one segment cut after  9
                                                    one position
All          324    79 / 26 38 / 34 44 / 30 50 / 23                                9
============ ====== ======= ======= ======= ======= ============================== =========

Every pass number was played in both directions. The axi run plays only
the first position of each of its 25 one-segment trials. The orders with
repeated passes (``00`` and ``BB``) come from the passes run, which writes
them on purpose.


4 Release 1.1
=============

Release 1.1 changes the model, the generator and the self-test by
``eco/model.patch``, and the test vectors by ``eco/vectors.patch``.
``make eco-sources`` applies both to the copy in ``build/eco/src``, so
``model/`` and ``tests/cases/`` keep release 1.0.

4.1 Model
---------

The changes of the model are listed in the table below.

========================= =============================================================
Item                      Change
========================= =============================================================
``BEAM_BLANK``            register 0x044, reset value 0, 8 bits wide, among the final
                          registers of a case
``blank_lanes``           new: a beam word with the field of every blanked lane set to 0
``play_pass``             takes the mask of the pass, 0 when none is given
``run``                   a strobe that plays latches ``BEAM_BLANK`` with the pass
                          settings and records it with the pass (``PlayedPass.blank``).
                          An ignored strobe or an underrun latches nothing
========================= =============================================================

The model counts no cycles, so a pass gets the value that the writes of
``midcfg.hex`` after the earlier strobes leave. Those writes are complete
before the next strobe (section 2.2), so no case depends on the edge rule
of the interface document, section 3.1. That rule is tested by the bench
alone (testbench document, section 10.3).

The self-test gains seven tests: blanked lanes present 0 in every word
(mask 0x81, and 0xFF in a reverse pass), the register keeps bits 7:0 of a
write and resets to 0, each pass carries the mask written before its
strobe, an ignored strobe and an underrun leave the masks of the passes
unchanged, and the three blanking cases pass the generator's own checks.
The check of ``blanking_orders`` must also refuse the case once a single
pass is turned round, and that of ``blanking_repeats`` once two passes
share a mask. The last pass of ``blanking_repeats`` must keep its own mask
in every word, although the register holds a new one at the underrun
that follows. The three cases make the self-test take about 20 seconds.

4.2 Test vectors
----------------

``eco/vectors.patch`` is generated. Every file that it adds begins with the
generator's line ``// generated by model/generate.py``, and the patch is
the ``diff -ruN`` of ``tests/cases/`` before and after
``python3 model/generate.py`` runs with ``eco/model.patch`` applied. In
``build/eco/src``, ``python3 model/generate.py --check`` finds the vectors
up to date. The patch adds the folders ``tests/cases/blanking``,
``tests/cases/blanking_orders`` and ``tests/cases/blanking_repeats``, and
a read of ``BEAM_BLANK`` (address 0x044, compare 0, value 0) to
``final.hex`` of the 15 cases of release 1.0 that read the default
register list. ``reset_traffic`` names its own reads and is unchanged. The
98,304 expected beam words of ``blanking_orders`` make up most of the
patch, which is about 2.4 MB.

4.3 Blanking case
-----------------

The case ``blanking`` (section 2.3) has six segments of slabs of 8 to 40
columns over the whole width that cover most of the stripe, with 4,417 to
4,852 pixel updates and a render work of 1,219 to 1,480. Its gains lie
between 96 and 200, so a lane is dark only when its bit is set. Its 32
strobes give the outcomes below, in order:

- two underruns before the first segment is rendered, with ``BEAM_BLANK``
  written to 0x5A before the first and 0xA5 before the second,
- 24 passes, each with its own mask written after the strobe before it,
  and four strobes ignored 300 cycles into a pass, each after a write of
  the inverse of the pass's mask,
- two underruns after the last pass, with 0x3C written before them, which
  ``final.hex`` reads back.

The passes play 512 cycles apart, except for two idle gaps of 700 cycles.
The generator refuses the case unless there are exactly 4 underruns, 4
ignored strobes and 24 passes, every beam is blanked in one pass and lit
in another, every pass plays at every position and in both directions
with a mask, and no two passes in a row share a mask.

4.4 Pass-order blanking case
----------------------------

The case ``blanking_orders`` (section 2.3) plays each of the 24 values of
``PASS_ORDER`` that name four different passes on two segments, once with
a direction pattern and once with its complement, so every pass runs in
both directions under every order. The patterns are drawn so that each of
the 16 comes up three times, and the 48 segments play in random order
(seed 1212). The segments are made as in the blanking case, with 4,486 to
4,925 pixel updates and a render work of 1,241 to 1,508, and the gains lie
between 96 and 200.

Each of the 192 passes carries a different mask. The masks are those of
the blanking case (each beam blanked alone and lit alone, none and all)
filled up with random values and shuffled. The first mask, order and
directions are written before the link starts. Every later mask is written
after the strobe of the pass before it, and the order and directions of
the next segment after the strobe of position 1. The strobes come every
512 cycles once the first segment is rendered, so every strobe plays. The
case takes 104,864 cycles of the passes run. ``final.hex`` reads back the
last mask (0xD2) and checks ``RENDER_MAX`` against the largest render-time
bound (1,572).

The generator refuses the case unless all 192 strobes play, all 24 orders
are played, every order played with a pattern is also played with its
complement, every beam is blanked in one pass and lit in another, and no
two passes in a row share a mask.

4.5 Repeated-pass blanking case
-------------------------------

The case ``blanking_repeats`` (section 2.3) plays orders in which a pass
number comes more than once, so each start of that pass must latch the
mask anew. Its six segments play the orders 0x00, 0x55, 0xAA and 0xFF,
which repeat one pass at every position, then 0x44 and 0xEE, which play
two passes twice each, two positions apart. The directions are chosen so
that every pass plays in both directions. The segments are made as
in the blanking case, with 4,554 to 4,826 pixel updates and a render work
of 1,318 to 1,424, and the gains lie between 96 and 200.

The 24 passes carry 24 different masks, made as in the blanking case
(each beam blanked alone and lit alone, none, all and six random masks)
and shuffled, each written during the pass before its own. During the last pass the inverse
of its mask is written, and a strobe 512 cycles after the last one
underruns while the last columns of that pass are still in the pipeline.
The model gives that pass its own mask to its last word. ``final.hex``
reads back the inverse (0xFE), ``UNDERRUNS`` as 1 and ``RENDER_MAX``
against the largest render-time bound (1,488). The case takes 18,856
cycles of the errors run, which plays it after ``strobes``.

The generator refuses the case unless 24 strobes play and the last one
underruns, every pass plays at every position and in both directions,
every segment plays a pass twice, no two passes share a mask, and every
beam is blanked in one pass and lit in another.

4.6 Planted faults
------------------

The faults of the blanking function are planted as patches of the patched
copy ``build/eco/src``, listed under ``[[fault]]`` in
``signoff/kasolite_ras_eco.toml``. Sign-off applies each one and expects
the named bench run to fail. They are listed in the table below.

=================================== ================================================ ==========
Fault                               Change                                           Run
=================================== ================================================ ==========
``blank_from_sequencer``            every word takes the sequencer's mask instead of passes
                                    the lane's stage-9 copy, so the last words of a
                                    pass take the mask of the next one
``blank_lanes_swapped``             lanes 6 and 7 take each other's bit of the mask  passes
``blank_from_register``             the lanes follow ``BEAM_BLANK`` itself in every  reset_axi
                                    word, so a write or an AXI reset changes the
                                    rest of the pass
``blank_latched_at_ignored_strobe`` an ignored strobe reloads the sequencer's mask,  errors
                                    so one that comes before column 0 reaches the
                                    lanes gives the whole pass the new mask
=================================== ================================================ ==========

The partial sign-off run of section 4.7 leaves out the fault check. In
the whole runs of release 1.1 (run 020, and the release run 021 with the
final bench) every fault was caught by its named run (``faults``, 4 of 4).
The fault check of this commit (``--only faults``, results in
``build/eco/so_faults12/``) also catches 4 of 4 with the named runs, in
244 s. The expected words of ``blanking_repeats`` take 160 kB, below the
1 MB above which a fault's copy needs a file named, so the ``needs`` of
the faults are unchanged.

4.7 Sign-off figures
--------------------

The figures below come from the partial sign-off run on the ECO
configuration of this commit::

    signoff run signoff/kasolite_ras_eco.toml --only lock,design,bench,coverage,mutants --out build/eco/so_bench12

Its verdict is PARTIAL, because it runs only these five groups, and its
results are in ``build/eco/so_bench12/`` (``report.json``,
``mutants/mutants.csv`` and ``coverage/uncovered.txt``). The lock check is
N/A in a work tree that has no lock beside it. The groups are given in the
table below, with the time of each.

========= ====== ===================================================================
Group     Time   Result
========= ====== ===================================================================
lock      0 s    N/A, no lock to compare
design    2 s    14 of 14 items pass, with 12 bench runs against a limit of 12
bench     114 s  16 of 16 items pass, which are the 12 runs, the design's instance,
                 both clock periods and the reset. The runs took 53 s of processor
                 time. ``render_cycles`` is 1,648 and the beam-word latency is 9 in
                 every pass
coverage  133 s  lines 99.758 % (1,235 of 1,238), branches 99.557 % (449 of 451)
mutants   228 s  30 of 30 caught over all modules, 20 of 20 in control logic
========= ====== ===================================================================

The times include the builds of the bench. A bench check of the commit
before ``blanking_repeats`` was added, on the same machine, took 104 s,
with 52 s of processor time in the runs, so the new cases add about as
much as two sign-off runs differ (testbench document, section 10.5).
Sign-off notes every run set above 40 s, because gate-level simulation and
the mutants repeat the runs.

The lines not covered are the default arms of two case statements. One is
in the configuration write of ``axi_regs.sv`` (line 323), whose clock gate
opens only for the listed registers. The other is the buffer state case of
``pass_sequencer.sv`` (lines 253 and 254), which only an unused state code
reaches. The two branches not covered are the same arms.

Of the mutants over all modules, one was set aside, and 12 more were set
aside by rule, without proof, and redrawn, because each changes only a
RAM's idle pins, unused reads or order of words, or scan mode. The draw
is that of the run before. No mutant hung a run. The run before hung the
geometry run on mutants 4 and 14, and an earlier run of this bench on
mutants 20 and 102, which all count as caught, so whether these reach the
watchdog within the processor-time limit of the mutant run varies from
run to run. Mutant 17, the input of the stage-9 copy of lane 4 stuck at
1, is caught by the geometry run.

The 594 passes of the twelve runs all had a latency of 9 cycles. They
include the 24 passes of the blanking case, the 192 of ``blanking_orders``
and the 24 of ``blanking_repeats``, which play every pass in both
directions with a mask under every order of four different passes and
under six orders that repeat a pass, and one pass with all eight beams
blanked in each case.


5 Release 1.3
=============

Release 1.3 resets ``BEAM_BLANK`` to 0xFF. It changes the model and the
self-test by ``eco/metal_model.patch`` and the test vectors by
``eco/metal_vectors.patch``, which ``make metal-sources`` applies after
the patches of release 1.1 to the copy in ``build/metal/src``.

5.1 Model and vectors
---------------------

The reset value of ``BEAM_BLANK`` in ``CONFIG_RESET`` is 0xFF, so a pass
that no write has reached since the reset presents 0 in every word. The
generator puts a write of 0 to ``BEAM_BLANK`` first in the configuration
of every case that sets no mask of its own, as software must after an
AXI reset. The expected beam words of every case therefore stay those of
release 1.1. ``eco/metal_vectors.patch`` is generated. It is the
``diff -ruN`` of ``tests/cases/`` before and after ``python3
model/generate.py`` runs with ``eco/metal_model.patch`` applied, and it
adds the line ``04400000000`` to ``config.hex`` of the 15 cases that set
no mask and a ``config.hex`` with that line alone to ``reset_traffic``.

The self-test gains two tests. A case with no write plays two dark
passes, then a write of 0xF0 lights beams 0 to 3 alone. The generator's
write is added to ``reset_traffic`` and left out of a case that writes a
mask. The reset value read by the test of the register width is 0xFF. In
``build/metal/src``, the 43 tests pass in 23 s, and ``python3
model/generate.py --check`` finds the vectors up to date.

5.2 Sign-off figures
--------------------

The figures below come from the partial sign-off run on the release 1.3
configuration of this commit::

    signoff run signoff/kasolite_ras_metal_eco.toml --only design,bench,coverage,mutants --out build/signoff_bench13_full

Its verdict is PARTIAL, and its results are in
``build/signoff_bench13_full/``. The groups are given in the table below,
with the time of each.

========= ====== ===================================================================
Group     Time   Result
========= ====== ===================================================================
design    2 s    14 of 14 items pass, with 12 bench runs against a limit of 12
bench     239 s  16 of 16 items pass. ``render_cycles`` is 1,648 and the beam-word
                 latency is 9 in every pass
coverage  228 s  lines 99.758 % (1,235 of 1,238), branches 99.557 % (449 of 451)
mutants   411 s  30 of 30 caught over all modules, 20 of 20 in control logic
========= ====== ===================================================================

The groups ran four jobs at a time beside other work on the machine, so
their times are longer than those of release 1.1 (section 4.7). A run of
the design and bench groups alone (``build/signoff_bench13``) took 100 s,
with 53 s of processor time in the runs. The lines and branches not
covered are the default arms of section 4.7, the one of ``axi_regs.sv``
now at line 324. The draw of mutants is that of release 1.1, with one
mutant set aside and 12 more set aside by rule and redrawn. Mutants 4,
14, 20 and 102 reached the watchdog, which counts as caught. No mutant of
the draw changes the flip-flops of ``BEAM_BLANK``, whose faults are
covered by the deliberate changes of the testbench document, section
11.3.

5.3 Continuous integration time
-------------------------------

The releases' sign-off groups and flows ran in ``make ci`` up to commit
db9af8a, in 6 to 14 minutes on a clean clone. ``make ci`` now covers the
two levels with exact pixel codes alone (section 10.6).

6 Release 2.0, the 145 MHz grade
================================

The grade's RTL changes the accumulator and the pass reader
(specification, section 11.4). The locked testbench, model and vectors of
release 1.3 run on it unchanged. The grade's design description points
each run at the grade's own copy of the vectors
(``+cases=build/g145/src/tests/cases``), which are those of release 1.3.

6.1 Sign-off figures
--------------------

The figures below come from the whole sign-off run 032 on the grade's
layout. The groups are given in the table below.

========= =================================================================
Group     Result
========= =================================================================
bench     16 of 16 items pass; ``render_cycles`` is 1,648 and the beam-word
          latency is 9 in every pass, spread 0; the runs took 50 s
coverage  lines 99.761%, branches 99.554%; the branches not covered are
          the default arms of ``axi_regs`` and ``pass_sequencer``
mutants   30 of 30 caught over all modules, 20 of 20 in control logic
gatesim   24 of 24 on the synthesized and the final netlist, from three
          random starts and all ones
faults    2 of 2 caught
========= =================================================================

No mutant survived, so the grade needs no added run. The planted faults
are given in the table below.

================================ ============================================ =====================
Fault                            Change                                       Caught by
================================ ============================================ =====================
``g145_forward_distance_two``    the early forwarding select leaves out the   bench, 10 of the 12
                                 sum formed two cycles before, so an update   runs, among them
                                 reads a stale word                           ``accumulator``
``pin_moved``                    ``trap_valid`` moved one track along the     frozen (pins)
                                 west edge in the final DEF
================================ ============================================ =====================

A capture register moved away from its pin is refused by the floorplan
check of the final layout, whose bad case moves one by 200 um.

7 Release 2.1
=============

Release 2.1 keeps the RTL, testbench, model and vectors of release 2.0,
and its sign-off runs them as section 6 gives. What is added checks the
timing at revision 0.1.4 of the cell library and the layout's own checks
at that revision (specification, section 12).

7.1 Released layouts at 0.1.4
-----------------------------

``make pdk-timing`` runs sign-off's timing group (corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions) on each
released DEF, through ``signoff/kasolite_ras_at_pdk.toml`` with the
release's own configuration (``-D config=...``) and the PDK's Liberty at
the three corners. ``flow/pdk_timing_report.py`` compares each with the
release's sign-off at 0.1.3, class by class, and
``flow/liberty_compare.py`` compares the two revisions cell by cell. All
five layouts pass (run 035).

7.2 Flow against sign-off
-------------------------

``make correlation-signoff`` runs sign-off's timing and power groups on a
build's layout with release 2.1's limits. ``make correlation`` then times
the flow's routed database with the flow's own extraction and compares
the two endpoint by endpoint (specification, section 12.3), and
``CORRELATION_VIA_RESISTANCE`` sets other cut resistances for one
measurement. ``make clock-estimate`` compares the placement estimate of
each macro clock and of its capture registers with the routed extraction
(floorplan document, section 18.2). Run 036 holds both, on release 2.0's
layout and on the grade's flow at 0.1.4.

7.3 Sign-off and planted faults
-------------------------------

The whole sign-off of release 2.1 reads
``signoff/kasolite_ras_145_pdk.toml`` on the layout in
``build/pdk/flow``. Its planted faults are given in the
table below.

================================= ============================================ =====================
Fault                             Change                                       Caught by
================================= ============================================ =====================
``uncertainty_between_revisions`` the setup uncertainty of                     slack
                                  ``constraints/func_145.sdc`` raised by 0.141
                                  ns to 0.371 ns
``g145_forward_distance_two``     as in section 6.1                            bench, ``accumulator``
``pin_moved``                     as in section 6.1                            frozen (pins)
================================= ============================================ =====================

The whole run gave SIGNOFF PASS with 31 passed, and each fault was caught
by the item in the table (run 037, ``runs/037_pdk_signoff.rst``).

``make fault-revisions`` shows the first fault at both revisions. It
copies the project's tracked files, links the copy's build folder to this
one, which holds both layouts, applies the patch and runs the slack group
of release 2.0's configuration (0.1.3) and of release 2.1's (0.1.4) on
the same layout. The first must pass and the second fail. At commit
29b00a2 the worst slow setup slack read +0.110 ns at 0.1.3 and -0.110 ns
at 0.1.4, on the same coverage-unit path (run 037).

7.4 Own checks at 0.1.4
-----------------------

The own checks of release 2.0 run on release 2.1's layout with
``BUILD=build/pdk GRADE=145pdk``, so that they read its views and the PDK's
Liberty. ``make signoff`` runs them after release 2.1's sign-off, and
``make fault-revisions`` after them. The checks are given in the table
below.

========================== ================================================ ===============================
Check                      Holds                                            Bad cases
========================== ================================================ ===============================
floorplan, routed layout   utilization 53.31%, the 448 capture registers    ``floorplan-check-final-bad``
                           within 40 um of their pins
clock tree                 insertion and skew at three corners in both      ``clock-check-bad``
                           modes (integration notes, section 16.3)
views                      models against the flat layout, abstract and     ``views-check-bad``
                           pin order against the DEF
spares                     the 18 groups against their grid record          ``spare-check-bad``
scan shift                 the eight chains of the final netlist            ``scan-shift-bad``
four-state                 the final netlist                                ``four-state-netlist-bad``
========================== ================================================ ===============================

Every check passed on release 2.1's layout at 0.1.4, and every bad case
was refused (run 037). The clock-tree check read insertion and skew alone
then. Since run 040 it also reads the slew at every tree pin, and it fails
on release 2.1's layout (section 8).

7.5 Continuous integration
--------------------------

Release 2.1's lock and design groups and the grade's flow at 0.1.4 ran in
``make ci`` up to commit db9af8a (section 5.3).

8 Release 1.4
=============

Release 1.4 is release 1.3's layout signed off at revision 0.1.4
(Kasolite-RAS specification, section 13). Its sign-off configuration
plants release 1.3's three faults on the copy, a pin moved by one track
and the fault between revisions, and every one was caught (run 039).
``make fault-revisions-133`` gave +0.097 ns at 0.1.3 and -0.097 ns at
0.1.4 on the same path. A copy of the configuration that adds a Liberty
to a locked corner was refused by ``signoff validate``.

8.1 Own checks
--------------

The own checks of release 1.3 run on release 1.4's layout with
``BUILD=build/pdk133 GRADE=pdk``, and two checks gained items for this
release, which ``make signoff`` runs on every released layout. The
checks are given in the table below.

========================== ================================================ ===============================
Check                      Holds                                            Bad cases
========================== ================================================ ===============================
floorplan, routed layout   utilization 53.47%, pins, layers, chains         ``floorplan-check-final-bad``
clock tree                 insertion, skew, and the slew at every pin of    ``clock-check-bad`` (skew at
                           both trees (buffers, inverters, clock gates,     0.1 ns, slew at 0.05 ns)
                           muxes, register and macro clock pins) at three
                           corners in both modes, against the tree's
                           150 ps
views                      ports and clock insertion arcs of the models     ``views-check-bad`` (the latest
                           against the flat layout, abstract and pin order  ``clk_core`` arc raised by
                           against the DEF                                  40 ps among others)
views against release 1.3  GDS, abstract, final netlist and pin order       ``views-check-same-bad`` (two
                           byte for byte                                    ports swapped in the pin order)
spares                     the 18 groups and the used spares' record        ``spare-check-used-bad``
scan shift                 the eight chains of the final netlist            ``scan-shift-bad``
four-state                 the final netlist                                ``four-state-netlist-bad``
========================== ================================================ ===============================

The tree pins are found by walking each tree net by net from its port,
through every cell output at which the timer finds the clock in the mode,
so that clock-gate enables and mux selects, which lie on data nets, are
left out. Every sink that the timer gives the clock must lie on the walked
tree, and a pin whose slew cannot be read fails. The clock insertion item
drops the constraints' derates, reads the earliest and latest sink of
each edge in the minimum and maximum analysis with an ideal edge at the
clock pin, and compares them with the model's entry at input transition
0 within 25 ps.

Every check passed on release 1.4 but the clock-tree check, whose slew
item fails on every released layout at the slow corner (218 to 466 tree
pins over 150 ps, worst 0.357 ns, run 040). No other item of the check
failed, and both bad cases were refused. The insertion item passed on
every release within 2.9 ps.

8.2 Continuous integration
--------------------------

Release 1.4's lock and design groups ran in ``make ci`` up to commit
db9af8a (section 5.3).

8.3 Whole run
-------------

Up to commit db9af8a ``make signoff`` built and signed off the seven
releases three at a time; it now covers the two levels with exact pixel
codes alone (section 10.6). From a clean checkout of ae7e1b6 it took 179 minutes and 31.8 GB of disk,
and every level gave SIGNOFF PASS with its seven DEFs unchanged. Every own
check and bad case passed but the clock-tree check, whose slew item fails
on every release, so the run ended ``signoff: FAIL`` (run 041). The target
stops at its start with less than 35 GB free under the build folder.
On a new machine, from a clean checkout of 0979727, the same target with
the coverage check beside the releases took 102 minutes and 30 GB. It
built the seven DEFs again with their released SHA-256 and gave SIGNOFF
PASS at every level, and it failed on the clock-tree slew of every release
and on the coverage check alone (run 044).

9 Pixel codes against the exact area
====================================

The statement of work asks for the exact area of the trapezoid in each
pixel, rounded half up to an 8-bit code. The bench compares the RTL with
the model of its own release, so it cannot see where both depart from the
exact area. The coverage check does. It passes on the levels with exact
pixel codes and fails on every release.

``checks/coverage_exact.py`` writes 18 segments of 2,436 trapezoids in
all, each on columns of its own, as listed in the table below. It
integrates the area of each pixel in rational arithmetic, piece by piece
between the points where an edge meets a band limit or the other edge,
and requires the pixel areas of each trapezoid to add up to the
trapezoid's area. It then compares the model's codes with
``floor(255 * A + 1/2)`` and prints the differences of the directed and
the random cases apart.

================ ======== =====================================================
Segments         Count    Trapezoids
================ ======== =====================================================
slivers          1        the flat 4/256 sliver of pixel (3, 0), a rectangle
                          from 768 to 1020, and flat edges 1/256 to 8/256
                          pixel below a row's top, as bottom and as top edge,
                          over a full column, a partial one and three columns
sloped           1        both edges rising and falling at slopes from 1/64
                          to 31/2, at two offsets in the first column, the
                          sloped failing case in columns 238 to 246, and the
                          two steepest slope fields (2^19 - 1 and -2^19) as
                          bottom and as top edge at three offsets
random           16       trapezoids within the decoder contract, with edges
                          flat or of slopes up to 1/32, 2 or 16, up to 7
                          columns wide
================ ======== =====================================================

``checks/coverage_exact_tb.sv`` sends the same link words to the RTL,
plays every segment out with strobes 600 cycles apart, and at each
segment's end reads its render buffer from the SRAM models. The targets
are given in the table below.

================================ ================================= ============== ==========================
Target                           Model and RTL                     Codes expected Result
================================ ================================= ============== ==========================
``make coverage-exact``          ``build/exact/src``, and the RTL  exact          passes, 18,479 pixels of
                                 of both levels with exact pixel                  2,436 trapezoids
                                 codes
``make coverage-exact-released`` release 1.3, and the RTL of       exact          fails
                                 releases 1.0, 1.3 and 2.0
``make coverage-exact-formula``  as ``coverage-exact-released``    release 1.3    passes
                                                                   model's
================================ ================================= ============== ==========================

``make coverage-exact-released`` is the bad case of the check and must
fail. On the first case set, of 2,424 trapezoids, 1,771 of 18,368 pixels
differed by up to 3 codes, the same pixels in the model and in all three
RTL copies (run 043). ``make coverage-exact-formula`` shows that the
testbench reads the buffers right. The area sum was seen to fail on a
first set of directed cases whose edges crossed. ``make ci`` runs
``coverage-exact``, and ``make signoff`` runs it beside the two levels with
``coverage-exact-released`` as its bad case, which must fail (section
10.6).

10 Levels with exact pixel codes
================================

The levels with exact pixel codes (specification, section 15) change the
model and its self-test by ``eco/exact_model.patch``, the test vectors by
``eco/exact_vectors.patch`` and the testbench by
``eco/exact_bench.patch``. ``make exact-sources`` applies them after the
patches of release 1.3 to the copy in ``build/exact/src``, and ``make
g145exact-sources`` after those of the grade to ``build/g145exact/src``,
so ``model/``, ``tests/cases/`` and ``tb/`` keep release 1.0.

10.1 Model
----------

The changes of the model are listed in the table below. The encoder still
computes the inverse slope fields of section 1.2, which no code reads.

==================== ================================================================
Function             Change
==================== ================================================================
``edge_walk``        column, span width and the walked 32-bit positions Ya and Yb of
                     one edge in every column, wrapped, in 2^-23 pixel
``touched_rows``     the rows of specification section 3.2 on the 32-bit positions
``edge_area``        N and m' of one edge in one pixel, from Ya, the slope field, the
                     width and the row (specification, section 3.3)
``pixel_code``       the code of specification section 3.4 from both edges' N and m'
==================== ================================================================

10.2 Self-test
--------------

The hand-computed pixel tests take N and m' in place of A2. They check a
full and an empty pixel, half a pixel under a flat edge, the diagonal, an
edge entering and leaving the band, edges wholly below and above it, a
flat edge 5/256 pixel under the band's top at its exact height, the line
above the band at the band's full height, rounding at exactly half a
code, crossing edges clamped at zero, and touched rows one step of 2^-23
pixel past a row boundary. The walk test checks the 32-bit positions and
their wrap-around.

Three tests compare the model's codes and touched rows with the exact
area of every pixel in each trapezoid's columns. The test clips the
trapezoid's polygon to the pixel in exact fractions, takes its area by
the shoelace formula and rounds it half up. Every trapezoid must lie
within the decoder contract. The tests are given in the table below, with
the pixels that the model of release 1.3 misses.

================================= =================================================== ======== ===========
Test                              Trapezoids                                          Pixels   Release 1.3
                                                                                               misses
================================= =================================================== ======== ===========
``test_slivers_exact``            flat edges 1/256 to 8/256 pixel below each row's    10,240   576
                                  top, as bottom and as top edge, over a full column,
                                  a partial one and three columns
``test_slopes_exact``             slope fields from 1 to 2^19 - 1 and -1 to -2^19 at  2,736    78
                                  three offsets, the other edge flat, parallel or
                                  mirrored
``test_random_trapezoids_exact``  1,000 random trapezoids within the decoder          16,672   519
                                  contract (seed 17)
================================= =================================================== ======== ===========

In ``build/exact/src`` the 47 tests pass in about 12 s. Run with the
model of release 1.3, the three exact-area tests fail with the misses of
the table.

10.3 Test vectors
-----------------

``eco/exact_vectors.patch`` is generated. It is the ``diff -ruN`` of
``tests/cases/`` before and after ``python3 model/generate.py`` runs with
``eco/exact_model.patch`` applied on top of release 1.3's model, and it
changes 35 files in 15 cases: ``segments.hex`` and ``expect.hex`` of all
15, ``final.hex`` of ``accumulator``, ``passes`` and ``random_stream``,
whose render-time bounds move, and ``link.hex`` and ``gains.hex`` of
``workload``. The generator draws each workload segment until its pixel
updates and render work meet their targets, and the touched rows of the
exact code change those counts, so the draw changes. In
``build/exact/src``, ``python3 model/generate.py --check`` finds the
vectors up to date.

10.4 Testbench
--------------

``eco/exact_bench.patch`` changes the testbench package, whose reference
gives the touched rows and codes of each trapezoid word, to the exact
code: the touched rows on the 32-bit walked positions, and each edge's N
and m' and the code in 128-bit arithmetic. It points the bench's local
file list at ``build/exact/src``. Every other check of the bench is
unchanged.

10.5 Coverage unit testbench
----------------------------

``tests/unit/coverage_unit_exact_tb.sv`` drives one coverage unit of the
133 MHz level and holds every code to its own exact computation of
specification sections 3.3 and 3.4 in 128-bit integers. A second
reference integrates each clamped edge piece by piece in double precision
and must agree with the first on every pixel that does not lie within
10^-7 of a half step of the code. The unit is driven with the pixels
below, its span end formed as the walker forms it and M as the link input
forms it:

- directed pixels at widths 1, 2, 255, 256 and one random width in every
  row: flat and nearly flat edges within 8/256 pixel of a row boundary,
  full and empty pixels, extreme and unit slopes, edges that cross the
  whole band within the span, positions at and near -2^31 and 2^31 - 1,
  and top edges below bottom edges,
- pixels exactly on a half step of the code, and the same moved by a
  sliver of area to just below or just above it,
- random pixels within the decoder contract, near the band, with every
  field at random, and near a half step.

The directed pixels are sent back to back and then with gaps, and the
random pixels with gaps of 1 to 40 cycles, followed by 2,000 pixels with
``test_enable`` high and a reset with a full pipeline. The latency must
be the same for every result, and ``out_valid`` and ``out_tag`` are
checked with the code. ``+pixels=N`` sets the number of random pixels,
200,000 unless given.

``make coverage-unit`` runs it at ``CHECK_SEED``, and ``make
coverage-unit-bad`` runs it on a copy of the unit without the term
``2^31 * M`` of X, whose codes round down, and must see it fail. It also
runs in Verilator after ``make exact-sources``, with the kit's cell
models for the clock gate (``KIT`` is ``$PDK_ROOT/ihp-sg13g2/libs.ref``)::

    verilator --binary --timing -Wno-fatal +define+FUNCTIONAL --top coverage_unit_exact_tb \
        $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        -f tests/unit/coverage_unit_exact.f -o unit_tb
    obj_dir/unit_tb +verilator+seed+1

In the simulator of ``make coverage-unit`` at seed 1, the testbench
passed 235,750 pixels with a latency of 9 cycles. Every one of the 256 codes was seen, 1,307 pixels lay exactly on
a half step, 3,519 just below and 2,591 just above, and the piecewise
reference agreed on 227,567 pixels. The copy without the half step failed
on 86,801 pixels. Verilator draws other random pixels from the same seed.

10.6 Continuous integration and sign-off
----------------------------------------

``make ci`` covers the two levels with exact pixel codes. It makes both
patched copies of the sources first, because several jobs read them, and
then runs the jobs below, eight at a time:

- the levels' model self-test and vector check, ``make coverage-exact``,
  and the coverage unit testbench with its bad copy,
- sign-off's lock, design, bench, coverage and mutants groups of each
  level, on 4 cores each,
- each level's synthesis and flow through detailed placement, with the
  floorplan check and its bad case, the equivalence check of the placed
  netlist against the RTL and its bad case, the early sign-off on the
  placed DEF, and the scan-shift and four-state simulations of the placed
  netlist with their bad cases. The 145 MHz level's flow goes on once the
  133 MHz level's floorplan stands, because it takes that outline and
  those pins.

On a clean clone of commit ece67c2, with the machine otherwise quiet,
``make ci`` took 29 minutes, over the aim of 20 minutes, because each
level's synthesis at the highest effort takes 10 to 18 minutes before its
flow can start.

The equivalence check copies the inner stages that the flow's synthesis
writes beside its netlist (``tools/README.rst`` section 4.1). On the
133 MHz level of run 048 the check proved the placed netlist equal to the
RTL in 36 s once the stages were there.

``make signoff`` builds both levels from RTL to GDS with the hand-off
views, signs each off with its own checks (floorplan, clock tree, views,
spare groups, scan shift and four-state, each beside its bad case), and
runs ``coverage-exact`` and the coverage unit testbench with its bad copy
beside them. ``coverage-exact-released`` must fail there. The 145 MHz
level's sign-off run waits for the 133 MHz level's, so that the two never
share the memory. ``SIGNOFF_OPTIONS=--record`` has both runs write their
figures to ``runs/signoff.csv``.
