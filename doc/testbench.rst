.. ------------------------------------------------------------------
.. testbench.rst
.. Top-level testbench: runs, checks and figures
.. ------------------------------------------------------------------

==============================
Kasolite-RAS testbench
==============================

1 Design
========

The testbench ``kasolite_ras_tb`` checks ``kasolite_ras`` at its ports
against the Kasolite-RAS specification and interface documents. It was
written from those documents alone and reaches no signal inside the
design. The pins of the SRAM macros are seen through the testbench's own
model of the macro (section 7). It runs in Verilator (``--binary
--timing``) and in the four-state simulator, once for each run named by
``+test=NAME`` (optionally ``+seed=N``), from the project root. Its
sources are ``tb/kasolite_ras_tb_pkg.sv`` (register map and the arithmetic
of the specification), ``tb/sram_macro_model.sv`` and
``tb/kasolite_ras_tb.sv``, compiled in that order.
``+period_ns`` sets the period of ``clk_core`` (7.52 ns when absent), and
``clk_axi`` is made from it at twice the period, with its rising edges on
every other rising edge of ``clk_core``.

The bench is made of the parts listed in the table below.

====================== ===================================================================
Part                   Function
====================== ===================================================================
Clocks and resets      both clocks from one process, resets asserted and released at
                       stimulus points, cycle counters of both domains
AXI4-Lite master       one process per channel, channel delays in either order, late
                       ``axi_bready`` and ``axi_rready``, back-to-back writes from a queue
Register server        queued register reads and writes, each response, read latency
                       and expected value checked, a shadow of the writable registers
Link driver            streams link words, with random gaps when asked, holding
                       ``trap_data`` while ``trap_valid`` waits for ``trap_ready``
Strobe driver          follows ``strobes.hex`` (``SEGMENTS`` polled over AXI) and
                       ``midcfg.hex``, or the strobes of a directed test
Beam monitor           compares every beam word in order and measures the latency of
                       every pass
Mask monitor           checks the byte mask of every render write at the macro pins
                       against the trapezoids that the link delivered (section 7)
Reference              area, code and beam-lane arithmetic of the specification, sections
                       3 and 6.4, for the segments that the bench makes itself
Scoreboard, watchdog   counts checks, stops a run after 200 faults or 150,000 cycles
====================== ===================================================================

Stimulus changes a quarter of a ``clk_core`` period after a rising edge,
and the monitors sample at the falling edge, so no check races the
design's registers in RTL or in a netlist without delays. Every bench
variable is set at time 0, and every input is driven from the first
instant.

2 Test vectors
==============

A run of a reference-model case reads ``tests/cases/NAME`` in the format
of the verification document, section 2. A case starts after both resets
(or after the core reset alone, where the configuration must survive) and
after the buffers have cleared. The gain words that differ from those
already written, then ``config.hex``, are written over AXI. The link words
and the strobe plan then start together. The writes of ``midcfg.hex`` that
follow strobe i start 128 cycles of ``clk_core`` before strobe i + 1 is
due, or at once after the last strobe, which is the timing that the model
assumes. When the strobe plan has ended and every expected word has come,
the bench waits until ``STATUS`` is unchanged over 300 cycles and makes
the reads of ``final.hex``. Compare code 1 checks an upper bound. The
lines of ``plays.hex`` name the pass and direction of each played pass in
the pass lines of section 5.

The render-time bounds of ``final.hex`` follow the rule of the
specification, section 7. The bound of a segment is its render work, plus
one cycle for each dropped or discarded link word, plus 64 cycles.
``RENDER_MAX`` is held to the largest bound of the case's segments and
``RENDER_LAST`` to the bound of its last segment. The segment of
``throughput_joints``, for example, has a render work of 1,022 cycles and
no dropped word, so both registers must read at most 1,086.

The segments that the bench makes itself are slabs of one to four
abutting trapezoids with common sides, in random order, with edge heights
of 0 to 2,048 at both sides, slopes rounded from those heights and inverse
slopes as the decoder makes them (specification, section 2.2). The bench
renders them with the formulas of the specification and computes the beam
words of each pass from the shadowed configuration and gain memory.

3 Runs
======

The runs and what each covers are listed in the table below. The cases in
the second column are those of ``tests/cases``.

============ ====================== ==============================================================
Run          Cases of the model     Directed checks of the bench
============ ====================== ==============================================================
workload     workload               every beam word, no underrun and no strobe error,
                                    ``RENDER_MAX`` at most 2,048, figures
geometry     geometry               none
random       random_stream (link    four random segments with random gaps, malformed words,
             gaps of 20 to 50 %)    random strobe spacing and ``PASS_CFG`` rewrites, all from
                                    ``+seed``
passes       passes, edge_column,   six segments: orders with repeats, every direction pattern,
             blanking (release 1.1) 16 offsets and 16 dither phases, strobes 512 cycles apart
                                    with other settings and other buffers, ``PASS_ORDER`` and
                                    ``PASS_DIR`` written between strobes, ``PASS_CFGp`` written
                                    during pass p, ``CTRL.STRIPE_START`` between segments, an
                                    underrun that leaves the edge column alone, a gain row
                                    written while its reverse pass plays (each zone keeps the
                                    old or the new half word in all its columns), and gain
                                    reads between the play-out reads of two passes
throughput   throughput_r1,         ``RENDER_MAX`` and ``RENDER_LAST`` bounds of ``final.hex``
             throughput_r1_split,
             throughput_r4,
             throughput_thin,
             throughput_limit,
             throughput_joints
accumulator  accumulator,           none
             accumulator_store
link         link_errors (link      six segments with gaps of 35 %, stacks longer than four,
             gaps of 30 %)          one-column and sub-pixel slabs, an empty segment and
                                    malformed words: the link stalls with every buffer
                                    ``FULL`` and then delivers every word, ``DROP_COUNT``
                                    and the DROP event
errors       strobes                underruns, strobe errors at 1, 7, 200 and 511 cycles into a
                                    pass, back-to-back play at 512, a strobe in every cycle
                                    while a segment renders (the count of underruns equals the
                                    position of the strobe that plays), malformed commands,
                                    each event with its ``IRQ_ENABLE`` bit and ``irq``,
                                    ``EVENTS`` clear against a set in 20 relative positions,
                                    ``STATUS`` while waiting, reading and between passes
axi          none                   reset values, every writable register, byte strobes,
                                    ignored writes to read-only registers, ``CTRL`` and seven
                                    unmapped addresses, address bits 1 and 0, address and data
                                    in either order, a write held behind a waiting response,
                                    late ``axi_rready``, a read beside a write of one register
                                    at six offsets, the whole gain window, gain byte strobes, a
                                    gain read beside a gain write, SLVERR in the core reset,
                                    ``RENDER_LAST`` and the clear of ``RENDER_MAX``, a write of
                                    ``RENDER_MAX`` at 24 positions around the edge at which a
                                    segment enters FULL (section 3.1)
reset_core   reset_traffic (after   core reset in mid-traffic (kept configuration and gain
             a core reset alone)    memory, cleared counters and events, ``STATUS`` in reset),
                                    link word and strobe in the first cycle after the reset,
                                    the reset in each cycle of a gain write, a gain read and
                                    of writes of ``CTRL``, ``EVENTS`` and ``RENDER_MAX``,
                                    then the whole gain memory and a fresh segment
reset_axi    none                   AXI reset in mid-pass (the pass keeps its settings, the
                                    segment keeps its order, registers at reset values, core
                                    registers kept, ``irq`` low), a write and a read in the
                                    first cycle after the reset, the reset in each cycle of a
                                    gain write and a gain read, and at 13 positions around a
                                    strobe, whose pass must carry either the written or the
                                    reset settings throughout
reset_both   none                   48 cycles of random inputs with both resets high, both
                                    resets for exactly 8 cycles of ``clk_core``, then a link
                                    word, a strobe, a write and a read in the first cycle
                                    after, register values and a full segment; again in
                                    mid-traffic
============ ====================== ==============================================================

3.1 Clear of RENDER_MAX
-----------------------

The axi run moves a write of ``RENDER_MAX`` across the edge at which a
segment enters FULL. Each trial starts from a core reset with one segment
of six full columns and drives ``scan_start`` high in every cycle from the
first link word on. The strobe that plays is the one sampled at that edge
(specification, section 6.1), so the first beam word, 9 cycles later,
gives the edge exactly. A first trial without a write gives the edge
relative to the link word. In 24 more trials the write is then requested
from 10 cycles before the edge to 2 cycles after it, from both phases of
``clk_axi``. A write that was answered before the segment entered FULL is
not after it, so the segment's render time must stand. The value expected
in each trial is given in the table below.

=================================================== ==========================
Segment enters FULL                                 ``RENDER_MAX``
=================================================== ==========================
with no write                                       ``RENDER_LAST``
at or before the last edge before the write request 0
after the edge at which ``axi_bvalid`` rises        ``RENDER_LAST``
in between                                          0 or ``RENDER_LAST``
=================================================== ==========================

Every trial must also read ``SEGMENTS`` as 1 with the SEGMENT event set.
The sweep fails when it reaches no write after FULL, or no segment that
enters FULL in the cycle after the response.

4 Checks in every cycle
=======================

The monitors check the rules below in every cycle after the first reset
has been asserted.

- ``trap_ready`` and ``beam_valid`` are low while ``rst_core_n`` is low and
  up to the second ``clk_core`` edge after it rises. The AXI ready and
  valid outputs and ``irq`` follow the same rule with ``rst_axi_n`` and
  ``clk_axi``.
- ``beam_data`` is 0 while ``beam_valid`` is low. The first three
  ``clk_core`` edges after ``rst_core_n`` falls are exempt, because
  ``beam_data`` comes from a register on the clocked reset (specification,
  section 9.2).
- Every pass is 512 words in consecutive cycles. Its first word follows a
  strobe by exactly 9 cycles, and passes start at least 512 cycles apart.
- A response holds with unchanged data until it is taken, and answers an
  accepted request. ``axi_arready`` is low while a read is in progress and
  high after two idle cycles. ``axi_awready`` (``axi_wready``) is low while
  an address (data word) waits for its partner or two writes are held.
  Both are high after two idle cycles.
- Control outputs and valid response data are never unknown.

The RTL carries assertions of its own, which every run evaluates. The
accumulator's ``a_queue_room`` (no push into a full update queue) holds
only from the first reset on, because a simulation from a random start
state can push before any reset has cleared the queue count: in Verilator
with random initial values it fired at the first clock edge in two of
eight seeds, and in none once it waited for the reset.

5 Figures
=========

Each run prints the lines below before its verdict. The last line is
``BENCH PASS``, or ``BENCH FAIL`` followed by an error.

============================ =============================================================
Line                         Meaning
============================ =============================================================
``FIGURE render_cycles N``   workload run only: ``RENDER_MAX`` read at the end, the most
                             cycles that a segment spent in RENDER
``FIGURE beam_latency N``    every run that plays a pass, printed only when every pass
                             had the same latency, from the edge that samples the strobe
                             to the edge after which the first word is valid
``PASS run=...``             one line for each played pass: segment of the run, position,
                             pass, direction and latency
``render byte masks: ...``   render writes and segments checked, and render writes of
                             segments that never played
``N passed, N failed``       checks of the run
============================ =============================================================

6 Local runs
============

``tb/bench_local.f`` lists the testbench package, the macro model, the
kit's models of the clock gate cell and of the SRAM core (with
``FUNCTIONAL`` defined), the RTL and the bench, for runs outside sign-off.
Sign-off supplies the kit models itself and takes the macro model from
the ``[[macro]]`` entry of its configuration. For example::

    verilator --binary --timing -Wno-fatal --top kasolite_ras_tb -f tb/bench_local.f -o tb
    obj_dir/tb +test=axi +period_ns=7.52

The results at the time of writing are given in the table below. Times
are Verilator wall-clock seconds of each run, 26.6 s for all twelve, taken
one run at a time on a shared machine. The four-state simulator gives the
same verdicts. In the sign-off draw of mutants, the runs catch 30 of 30
over all modules and 20 of 20 in control logic (section 7).

============ ======== ======== ============== ==========================================
Run          Cycles   Time (s) Render writes  Result
============ ======== ======== ============== ==========================================
workload     27,253   2.0      5,412          pass, render_cycles 1,648, beam_latency 9
geometry     9,457    0.6      632            pass
random       32,301   2.1      4,370          pass
passes       56,757   4.0      5,706          pass
throughput   48,619   3.3      3,136          pass
accumulator  23,183   1.5      1,753          pass
link         36,583   2.6      3,964          pass
errors       31,589   2.2      1,830          pass
axi          22,105   1.4      150            pass, ``RENDER_MAX`` sweep with FULL 30
                                              cycles after the link word: 5 writes
                                              after FULL, 11 before, 8 in between
reset_core   49,633   3.5      1,962          pass
reset_axi    27,285   2.0      2,699          pass
reset_both   19,743   1.5      1,624          pass
============ ======== ======== ============== ==========================================

7 Render byte masks
===================

7.1 Macro model
---------------

The byte mask of a render write changes no port (specification, section
3.6), so it is checked at the macro pins. ``tb/sram_macro_model.sv`` is
the model of ``RM_IHPSG13_1P_256x64_c2_bm_bist``. It holds the kit's
functional core and passes every access to the testbench through
``macro_accesses`` in the testbench package, sampled at the falling edge
of ``A_CLK``. The model serves RTL and netlists alike, where the macro
instances keep their module but not their names, so the testbench tells
the seven macros apart by what they do:

- A clear writes zero to words 0 to 255 of both macros of a buffer, with
  every byte enabled, in consecutive cycles. Writes that follow this
  pattern are held aside, and become render writes if it breaks off. The
  gain macro is never cleared.
- A pass reads both macros of its buffer in every cycle, the even macro at
  word c >> 1 and the odd macro at word (c - 1) >> 1. Two macros that read
  in 8 consecutive cycles are the buffer in play, and the one that is a
  word ahead is the even macro. A render read never runs that long on one
  macro, because each one is followed by a write on the same macro.
- At the first pass after a clear, the render writes that the two macros
  received since the clear belong to the oldest segment that the link
  completed, since segments play in the order they render. Its trapezoids
  are the words that crossed the link since the last core reset.

7.2 Check
---------

For each column of the segment, the trapezoids that cover it are listed in
link order with their touched rows and codes. Where stacks close depends
on the link timing, so every split of the list into stacks is followed,
each stack being up to four trapezoids with equal sides that arrived one
after another. A render write must enable exactly the rows that one such
stack touches, and must carry the saturated sum of the codes up to that
stack's last trapezoid in all eight bytes. A stack that touches no row
makes no write. After the last write every trapezoid of the column must
be accounted for. A failure names the write, for example::

    render write 0 to column 10 (word 5 of the even macro) of segment 0: byte mask 10001110,
    but its stack touches rows 00001110 (row 7 first)

A run also fails when fewer than seven macro models are bound, or when it
plays a pass but checks no render write. Over the twelve runs, 33,238
render writes of 105 segments are checked, and the gate-level runs of
sign-off check the same writes on the synthesized and the routed netlist. The 1,431 render writes of
segments that a core reset removed before they played, in the axi,
reset_core and reset_both runs, are not checked.

7.3 Mutants
-----------

Two mutants of the sign-off draw widen the byte mask of render writes and
leave the stored content as it is. Before the check above, both survived
every run. They are listed in the table below.

====== ============================= ===============================================
Mutant Place                         Change
====== ============================= ===============================================
10     ``rtl/segment_buffer.sv``,    the ``ROLE_RENDER`` item of the role
       line 98                       multiplexer never matches for the mask of the
                                     odd macro of buffer 0, so its render writes
                                     enable all eight bytes
30     ``rtl/accumulator.sv``,       bit 7 of ``dout_mask_q`` stuck at 1, so every
       line 263                      render write also enables byte 7
====== ============================= ===============================================

Each was applied by hand to a copy of the RTL and fails ten of the twelve
runs. The workload and axi runs pass, because the stacks that they check
touch every row that either mutant adds. The first faults of the geometry
run are given below.

====== =================================================================================
Mutant First fault
====== =================================================================================
10     render write 0 to column 11 (word 5 of the odd macro) of segment 0: byte mask
       11111111, but its stack touches rows 00000010
30     render write 0 to column 2 (word 1 of the even macro) of segment 0: byte mask
       11111111, but its stack touches rows 01111111
====== =================================================================================

The sign-off mutant check then catches 30 of 30 mutants over all modules,
with one more set aside and redrawn, and 20 of 20 in control logic. There
is no survivor, and mutants 10 and 30 are caught by the geometry run.

8 What is not checked
=====================

Counter saturation at 65,535 and the wrap of ``SEGMENTS`` need more
strobes or segments than a short run can hold. The cycle in which an
event set meets its clear cannot be seen at the ports, so that rule is
checked by its order over a sweep of positions. The edge at which a
buffer enters FULL is seen only through the strobe that first plays it
(section 3.1). ``dft_so`` is not checked, because scan insertion connects
it. Render byte masks are checked only for segments that play (section
7.2). The byte mask of a gain configuration write is not checked at the
pins, but a wider one changes the stored word, which the gain reads of
the axi run compare.

9 Planted faults
================

The design's own hazards are planted as faults, one patch each in
``tests/faults``, and listed under ``[[fault]]`` in the sign-off
configuration. Sign-off applies each patch to a copy of the project and
expects a bench run that passes without it to fail. The configuration
names the passes run for three of the faults and the whole bench for the
other two. The faults are listed in the table below, with the runs that
fail on each. Section numbers refer to the Kasolite-RAS specification and
item names to the design review.

========================== ============================================ ========= ===============
Fault                      Change                                       Sections  Runs that fail
========================== ============================================ ========= ===============
forward_store_short        forwarding store of five entries             4.2, S3   accumulator
edge_column_kept           ``CTRL.STRIPE_START`` leaves the kept        6.3, S4   passes
                           column 511, which becomes the next edge
                           column
lane_offset_from_register  the lanes take the offset from ``PASS_CFG``  6.2, R5   all but axi
                           of the newest pass instead of the copy that
                           travels with the column
read_held_behind_write     a read is held whenever the write buffer of  4.1, R1   throughput
                           its macro is full
first_pass_late            the first pass of each segment starts one    6.2       all twelve
                           cycle late, with a latency of 10 cycles
========================== ============================================ ========= ===============

9.1 Short forwarding store
--------------------------

The sixth entry of the forwarding store is needed only when a write waits
the full four cycles in the write buffer and its column is read again in
the cycle before the write is performed. Only ``accumulator_store``
makes that schedule. Each of its segments holds 19 groups of one-column
stacks of one to four rows, in the link order below, with b even:

1. the left halves of columns b, b + 2, b + 4 and b + 6, read from the even
   macro in four consecutive cycles,
2. columns b + 9, b + 11 and b + 13 on the odd macro, while the four writes
   fall due one after another and the write of b + 6 enters the buffer,
3. columns b + 14 and b + 16, then the right half of b + 6, whose read
   comes one cycle before the write of b + 14 falls due and pushes the
   buffered write of b + 6 out,
4. columns b + 19, b + 21, b + 23 and b + 25 on the odd macro, so the
   even write buffer is empty when the next group starts.

A copy of the RTL with a counter on the forwarding store shows the sixth
entry in use once in each group, 57 times in the case, where no other run
needs an entry deeper than the fourth. With a store of five entries the
adder takes the macro word, which lacks the buffered sum, and the
accumulator run stops after 209 faults. The first are render writes of the
case's first segment whose data is no sum of the column's stacks (section
7.2), followed by beam words that differ from the model.

9.2 Held read
-------------

The held read changes only the render time. It adds 26 cycles to a
segment of the link run (1,487 to 1,513 cycles) and 19 cycles to one of
``accumulator_store``, and every run but throughput passes with it,
because the bounds of ``RENDER_MAX`` and ``RENDER_LAST`` allow 64 cycles
above the render work. The segment of ``throughput_joints`` holds 511
stacks of one flat trapezoid of one to four rows, stack k from
x = 256k + 128 to 256k + 384. Every stack takes one packing cycle in each
of its two columns and meets the next inside a column, so every column is
read twice in consecutive cycles and the reads of each macro come in
pairs. The second write of a pair falls due with the first read of the
next pair on that macro and waits in the write buffer through the second
read, which the fault holds. The design renders the segment in 1,035
cycles against the bound of 1,086 (section 2). With the fault it takes
1,290 cycles, and so does the rule that the design review found in R1, a
read held behind every write that falls due, which ``throughput_r1_split``
does not catch on its own (101 cycles against a bound of 130).

10 Release 1.1 bench
====================

The bench of release 1.1 is that of ``tb/`` with ``eco/bench.patch``
applied. ``make eco-sources`` applies it, after the patches of the RTL, the
model and the vectors, to the copy in ``build/eco/src``. The patched bench
reads its cases from ``build/eco/src/tests/cases`` unless ``+cases=FOLDER``
names another folder, and its ``bench_local.f`` lists the patched sources
by their paths from the project root. A local run of release 1.1 is
therefore::

    make eco-sources
    verilator --binary --timing -Wno-fatal --top kasolite_ras_tb -f build/eco/src/tb/bench_local.f -o tb
    obj_dir/tb +test=errors +period_ns=7.52

The twelve runs keep their names and no run is added, because the design
check of sign-off allows at most twelve. The blanking cases of the model
``blanking`` and ``blanking_orders`` are played by the passes run. The
third, ``blanking_repeats``, is played by the errors run, to avoid
lengthening the passes run, which is already the longest.

10.1 Shadow and reference
-------------------------

The patch adds ``BEAM_BLANK`` to the parts of the bench listed in the
table below. The checks in every cycle (section 4) are unchanged.

=============== =================================================================
Part            Change
=============== =================================================================
Register map    ``REG_BEAM_BLANK`` at 0x044, and 0x050 in place of 0x044 among
                the unmapped addresses of the axi run
Register server 8-bit shadow of ``BEAM_BLANK``, merged with the byte strobes of
                each write and cleared by every AXI reset, read with the other
                configuration registers after each reset and in the register
                snapshot, which now reads 18 registers
Reference       ``blank_lanes`` in the package sets the field of every blanked
                beam to 0 in each expected word
Beam monitor    unchanged, so it compares the blanked lanes as 0 in every word
                and takes the latency from ``beam_valid``, also for a pass with
                every beam blanked
Settings        ``config_random`` writes a mask of one to seven beams
Case results    ``final.hex`` of every case but ``reset_traffic`` reads
                ``BEAM_BLANK`` at the end
Watchdog        300,000 cycles for the passes run, which ``blanking_orders``
                takes past 150,000, and 150,000 for the other runs
=============== =================================================================

The expected words of a pass are made when the bench plans its strobe,
with the shadow's mask at that moment unless the test gives another. A
write made while a pass plays therefore reaches only the next pass that
the bench plans, as the interface document, section 3.1, requires.

10.2 Runs
---------

The checks that release 1.1 adds to each run are listed in the table
below. The workload, geometry, throughput and accumulator runs change only
by the read of ``BEAM_BLANK`` in ``final.hex``.

============ ====================================================================
Run          Release 1.1 checks
============ ====================================================================
random       a random mask in the settings of the bench segments, and a random
             32-bit write of ``BEAM_BLANK`` after a position, with a chance of
             one in three
passes       cases ``blanking`` and ``blanking_orders`` (verification document,
             sections 4.3 and 4.4), and in the bench segments a new random mask
             written during every pass for the next position, with strobes 512
             cycles apart
link         a random mask in the settings of the bench segments
errors       case ``blanking_repeats`` (verification document, section 4.5),
             a random mask in the settings, ``BEAM_BLANK`` written against a
             strobe, strobes ignored and strobes that underrun with a new mask
             in the register (section 10.3), and a segment whose four passes
             must carry the mask of the underruns
axi          ``BEAM_BLANK`` among the writable registers (all ones read as
             0xFF, random values, zero), each of the 32 data bits written alone
             and all but it, byte strobes 0xE and 0x0 that leave the register
             and 0x1 that writes it, a write during a core reset, read in the
             reset and after it, and a read beside a write (section 10.4)
reset_core   mask 0x81 kept through a core reset 150 cycles into a pass, the
             first pass after that reset carrying 0x7E, written after it, 0
             written before ``reset_traffic``, which expects reset values, and
             a write of 0x42 in the first cycle after a core reset of 8 cycles,
             beside the link word and the strobe, read back and then carried by
             four passes
reset_axi    a random mask on the pass that an AXI reset meets 150 cycles in
             (the pass keeps it, ``BEAM_BLANK`` reads 0 and the next passes are
             not blanked), a random mask written with ``PASS_CFGp`` before each
             of the 13 resets around a strobe (the pass carries both written
             values or both reset values), and writes during and after an AXI
             reset (section 10.4), the second of 0x69 carried by one pass
reset_both   in mid-traffic, the write in the first cycle after both resets is
             ``BEAM_BLANK`` (data 0xFFFFFF5A) in place of ``PASS_CFG0``, every
             configuration register is read, and four passes carry mask 0x5A
============ ====================================================================

10.3 Write against a strobe
---------------------------

The errors run ends with six trials in which a strobe meets a write of
``BEAM_BLANK``. Each trial starts the write at a ``clk_axi`` stimulus point
and checks that ``axi_bvalid`` rises 4 ``clk_core`` edges later, which is
the edge at which the register changes. The new mask is the old one with a
random mask of beams inverted. The strobe that plays is sampled from 3
edges before the change to 2 after it, so it falls at and between
``clk_axi`` edges. One cycle after the later of the strobe and the change,
a second strobe is driven, which must be ignored and leave the pass as it
is. The mask that each pass must carry is given in the table below.

================== ============== ============
Strobe sampled at  ``clk_axi``    Mask of the
                   edge           pass
================== ============== ============
change - 3         no             old
change - 2         yes            old
change - 1         no             old
change             yes            new
change + 1         no             new
change + 2         yes            new
================== ============== ============

A seventh trial samples the strobe at change - 1 and drives a strobe in
each of the 12 cycles after it. The sequencer's copy is read 8 cycles
after the latch (specification, section 6.2), so every ignored strobe that
could reach column 0 comes with the new mask in the register, and the
pass must still carry the old mask in every word. The segment's last pass
then plays with a new mask written 40 cycles after its strobe, and a
strobe is driven in each of the 12 cycles from 512 cycles after that
strobe. Every one of them underruns while the last columns of the pass
are still in the pipeline, and the pass must carry its own mask to its
last word. The run then expects ``STROBE_ERRORS`` to have risen by 18 and
``UNDERRUNS`` by 12.

10.4 Cases of the blanking function
-----------------------------------

The cases of the blanking function and the runs that carry them are given
in the table below.

========================================== =================== =========================================
Case                                       Runs                Extent
========================================== =================== =========================================
write and read-back of every bit           axi                 all 32 data bits, each alone and all
                                                               but it
byte strobes                               axi                 0xE, 0x0 and 0x1
read beside its own write                  axi                 reads 0, 1 and 2 ``clk_axi`` cycles after
                                                               the write, one performed at the write's
                                                               edge
masks over all eight beams, every pass     passes              the 24 orders of four different passes,
order, both directions                                         each with a direction pattern and its
                                                               complement, 192 different masks
                                                               (``blanking_orders``)
orders that repeat a pass                  errors, passes      0x00, 0x55, 0xAA, 0xFF, 0x44 and 0xEE,
                                                               each pass with a mask of its own
                                                               (``blanking_repeats``), and the random
                                                               masks of the bench segments (passes)
back-to-back passes with different masks   passes, errors      21 pairs in ``blanking``, 191 in
                                                               ``blanking_orders``, 23 in
                                                               ``blanking_repeats``, and the random
                                                               masks of the bench segments
write against a strobe in both ``clk_axi`` errors              section 10.3
phases
ignored strobe with a new mask             errors, passes      1 to 4 cycles after the strobe that
                                                               plays and in each of the 12 cycles after
                                                               it (errors), 300 cycles after it
                                                               (blanking case)
underrun with a new mask                   errors, passes      12 in the cycles from 512 after the
                                                               strobe of a pass and one 512 cycles after
                                                               the last pass of ``blanking_repeats``
                                                               (errors), four in the blanking case
AXI reset alone in mid-pass                reset_axi           150 cycles into a pass, and 13 positions
                                                               around a strobe
write while ``rst_axi_n`` is low           reset_axi           offered from the first cycle of a reset
                                                               of 4 ``clk_axi`` cycles, with a read in
                                                               the first cycle after
core reset alone                           reset_core, axi     register kept through a reset 150 cycles
                                                               into a pass, the first pass after it,
                                                               and a write during a reset
write in the first cycle after a reset     reset_core,         core, AXI and both resets, and a read
                                           reset_axi,          beside the write after the AXI reset
                                           reset_both
beam-word latency of 9                     every run           every pass, each pass number in both
                                                               directions with a mask under every order
                                                               of four different passes, and one pass
                                                               with all eight beams blanked in each
                                                               blanking case
========================================== =================== =========================================

The blanking case plays every pass at every position and in both
directions with a mask, under six orders. ``blanking_orders`` plays each
of the 24 orders of four different passes on two segments, once with a
direction pattern and once with its complement, so every pass runs in
both directions under every order. Its 192 passes carry 192 different
masks, among them each beam blanked alone, each beam lit alone, none and
all. ``blanking_repeats`` plays six orders that repeat a pass, so a pass
number starts again with a new mask, at the next position or two
positions later.

The axi run starts a write of ``BEAM_BLANK`` and a read of it 0, 1 or 2
``clk_axi`` cycles later, and records the edges at which ``axi_bvalid``
and ``axi_rvalid`` rise. The register changes at the edge of
``axi_bvalid`` (interface document, section 3.1) and the read takes its
value at the edge of ``axi_rvalid``, so the read must return the old value
when ``axi_rvalid`` rises at or before the edge of ``axi_bvalid``, and the
new value otherwise. The run fails unless one read is performed at the
write's edge. The outcomes are given in the table below.

=================== =============================== ==========
Read starts         ``axi_rvalid`` against          Value read
                    ``axi_bvalid``
=================== =============================== ==========
with the write      one ``clk_axi`` cycle earlier   old
one cycle later     same edge                       old
two cycles later    one ``clk_axi`` cycle later     new
=================== =============================== ==========

The reset_axi run offers a write of ``BEAM_BLANK`` from the first cycle of
an AXI reset of 4 ``clk_axi`` cycles, after a write of its inverse, and
checks that no ready output is high during the reset. A read of
``BEAM_BLANK`` starts in the first cycle after the reset. Both wait for
ready and complete with OKAY. As in the axi run, a read that starts with
a write is performed a cycle ahead of it. It returns 0, so the reset
cleared the register and the write was not performed ahead of its
handshake. The same is
then done with the write offered from the first cycle after the reset,
and a read back and a pass must show the written value.

10.5 Results
------------

The runs of the partial sign-off run on the ECO configuration of this
commit are given in the table below, with cycles of ``clk_core`` as
sign-off counts them and the processor time of each run. Every run passed
and printed ``FIGURE beam_latency 9``, and all 594 passes had a latency of
9 cycles, among them the pass that the core reset of the reset_core run
cut off.

============ ======== ====== ============== ======== ======== =========================
Run          Cycles   Passes Render writes  Checks   Time (s) Result
============ ======== ====== ============== ======== ======== =========================
workload     27,256   40     5,412          21,587   2.4      pass, render_cycles 1,648
geometry     9,460    8      632            4,786    1.0      pass
random       32,982   40     4,318          22,213   3.6      pass
passes       180,612  284    33,361         151,265  17.9     pass, blanking_orders
                                                              104,864 cycles
throughput   48,642   24     3,136          17,460   4.5      pass
accumulator  23,190   24     1,753          13,735   2.7      pass
link         36,288   40     3,949          23,095   3.0      pass
errors       64,802   60     6,572          35,661   6.2      pass, blanking_repeats
                                                              18,856 cycles
axi          22,978   25     150            4,705    1.8      pass
reset_core   51,612   20     2,499          16,770   5.7      pass
reset_axi    27,372   20     2,707          6,022    2.2      pass, 6 of the 13 passes
                                                              around an AXI reset kept
                                                              the written settings
reset_both   19,892   9      1,624          7,111    2.0      pass
============ ======== ====== ============== ======== ======== =========================

The runs check 66,113 render writes of 169 segments. The 1,424 render
writes of segments that a core reset removed before they played are not
checked. The runs took 53 s of processor time together, against the 40 s
that sign-off aims at, and 52 s at the commit before. The cases of this
section added 19,020 cycles to the errors run, 1,882 to the reset_core
run, 54 to the axi run and 46 to the reset_axi run, about 2 s in all, and
left the passes run as it was. The time of an unchanged run differs by up
to 2.3 s between two sign-off runs on a shared machine, so the cycles are
the figure to compare.

Each case of the table below was shown to fail on a scratch copy of the
patched sources with one deliberate change, which was then removed. The
first fault that the case reported is given for each. The bench of the
commit before passed the changes marked "new" with the same RTL.

=============== ============================================ ========== ===========================================
Case            Change                                       Run        First fault of the case
=============== ============================================ ========== ===========================================
core reset      the bench expects the mask that the reset    reset_core beam word: pass 3 word 0 expected
in mid-pass     cut off (0x81) for the first pass after it              03fff5e2afc0 got fc0000000014
core reset      the bench expects a cleared mask (0) for     reset_core beam word: pass 3 word 0 expected
in mid-pass     that pass                                               fffff5e2afd4 got fc0000000014
write during    the ready and valid outputs take the clocked reset_axi  BEAM_BLANK write offered during the AXI
AXI reset       AXI reset instead of the port reset                     reset: a ready output is high in the
                                                                        reset
read beside     a read of ``BEAM_BLANK`` returns the data of axi        BEAM_BLANK read at offset 1 from its
its write       a write performed in its cycle (new)                    write, axi_rvalid 0 edges after
                                                                        axi_bvalid: expected 0a got 000000f5
ignored strobe  a strobe ignored 5 or more columns into a    errors     beam word: pass 54 word 0 expected
                pass reloads the sequencer's copy (new)                 3bffc0fc0000 got 000fc0fc0000
underrun        an underrun reloads the sequencer's copy and errors     beam word: pass 35 word 505 expected
                marks a column 0, and the lanes take that               df1ff5fffec0 got 00000000003f
                copy once the last column is read (new)
repeated pass   after the first pass since a reset, the      errors     beam word: pass 13 word 0 expected
                sequencer latches ``BEAM_BLANK`` only when              180000000000 got 004000000000
                the pass number changes
=============== ============================================ ========== ===========================================

The change to the ready outputs is also reported by the checks in every
cycle (section 4) at each AXI reset. With the change to the lanes alone
and no reload by the underrun, the errors and passes runs pass, so the
underrun is what the case catches. The bench of the commit before catches
the change of the repeated pass only in the passes run, at pass 76 in
``blanking_orders``, where a segment starts with the pass that ended the
one before. Pass 13 of the errors run is the second pass of order 0x00.

10.6 What is not checked
------------------------

Some rules of the blanking function cannot be seen at the ports or are
not exercised.

- A mask latched by an underrun, or by a strobe ignored after column 0
  has taken the sequencer's copy, would change only copies that the next
  pass loads again. The runs check every word that such a latch could
  reach, which are the last columns of the pass before an underrun and
  the whole pass of an ignored strobe (section 10.3).
- The clear of the sequencer's copy, the lanes' stage-9 copies and the
  first-column markers by a core reset is not seen, because every pass
  after the reset latches and loads its own. The reset_core run checks
  that the first pass after a reset in mid-pass carries the register's
  mask in every word.
- No run accepts a write of ``BEAM_BLANK`` just before ``rst_axi_n``
  falls (interface document, section 3.1).

11 Release 1.3 bench
====================

In release 1.3 ``BEAM_BLANK`` resets to 0xFF, so every beam is dark after
an AXI reset until software clears its bits. The bench of release 1.3 is
that of release 1.1 with ``eco/metal_bench.patch`` applied after it.
``make metal-sources`` applies the patches of release 1.1 and then those
of release 1.3 (RTL, model, vectors and bench, in that order) to the copy
in ``build/metal/src``. The patched bench reads its cases from
``build/metal/src/tests/cases``, and a local run is::

    make metal-sources
    verilator --binary --timing -Wno-fatal --top kasolite_ras_tb -f build/metal/src/tb/bench_local.f -o tb
    obj_dir/tb +test=reset_axi +period_ns=7.52

The twelve runs keep their names, and the new cases are placed in the
reset_axi and reset_core runs.

11.1 Changes to the existing runs
---------------------------------

The existing runs write ``BEAM_BLANK`` after each AXI reset before they
expect lit beams, as software must, so their beam words stay those of
release 1.1. The changes are listed in the table below.

=============== =====================================================================
Part            Change
=============== =====================================================================
Register map    ``BEAM_BLANK_RESET`` (0xFF) in the package
Register server the shadow of ``BEAM_BLANK`` is set to 0xFF by every AXI reset, and
                every read of the reset values expects 0xFF
Case runner     reads ``build/metal/src/tests/cases``, whose ``config.hex`` clears
                ``BEAM_BLANK`` in every case that sets no mask of its own
                (verification document, section 5), ``reset_traffic`` included
passes          0 written after the reset, before the bench segments
reset_axi       0 written after the AXI reset in mid-pass, before the next three
                passes. A read beside a write in the first cycle after an AXI reset
                returns 0xFF when it is performed with or before the write. In the
                13 resets around a strobe, a pass that takes the reset settings is
                dark
reset_both      0 written after the resets from a random start, before the first
                segment
=============== =====================================================================

In the sweep of AXI resets around a strobe, a pass that takes the reset
settings now presents 0 in every word, so the sweep no longer sees the
reset value of ``PASS_CFG`` in such a pass. It still requires both reset
values or both written values in every word. With the extra write in
``config.hex`` the link gaps of the random run fall on other cycles, so
that run takes 204 cycles more with the same seed.

11.2 New cases
--------------

The cases of release 1.3 are listed in the table below. Each pass is
compared word by word with the bench's own expected words, and the checks
in every cycle (section 4) measure ``beam_valid`` and the latency of
every pass. The reset_axi cases run at the end of the run in the order
c, a, b, e, d, on two new segments, with no write of ``BEAM_BLANK`` after
either AXI reset until the case names one.

==== ================== ========== ===========================================================
Case Name               Run        Checks
==== ================== ========== ===========================================================
a    no write after an  reset_axi  every register at its reset value, ``BEAM_BLANK`` 0xFF,
     AXI reset                     after a reset of 4 ``clk_axi`` cycles, and the next pass,
                                   in which every lane is 0 in all 512 words, with a latency
                                   of 9
b    the seven other    reset_axi  writes of ``PASS_ORDER``, ``PASS_DIR``, ``PASS_CFG0`` to
     gated writes                  ``PASS_CFG3`` and ``IRQ_ENABLE``, each followed by a read of
                                   ``BEAM_BLANK`` (0xFF), and a dark pass. Then 0x5A is
                                   written, the seven writes are repeated with a read after
                                   each (0x5A), and a pass carries 0x5A
c    AXI reset alone in reset_axi  a reset 150 cycles into a pass with a random mask of one
     mid-pass                      to seven beams. The pass keeps that mask to its last word,
                                   and the next pass (case a) is dark
d    partial clear      reset_axi  0xF0 written after the second AXI reset, read back, and a
                                   pass with beams 0 to 3 lit and 4 to 7 dark
e    write without      reset_axi  after the second AXI reset, a write of 0xFFFFFF00 with
     byte 0                        ``axi_wstrb`` 0xE and a write of 0 with 0x0, each followed
                                   by a read of 0xFF, and a dark pass
f    core reset alone   reset_core a core reset of 8 cycles after the sweeps, with no write
                                   after it. ``BEAM_BLANK`` reads the mask written before the
                                   sweeps (0x42), and the first pass after the reset carries
                                   it in every word, although the core's copies reset to 0
==== ================== ========== ===========================================================

Case b reads ``BEAM_BLANK`` after each single write, because an even
number of inverting writes would restore the register. The dark passes
of cases b and e also follow an AXI reset with no clear, so three passes
are dark in all. Case f uses the last segment of the reset_core run, whose
mask and words are those of release 1.1, and adds only the reset and the
read before it.

11.3 Deliberate changes
-----------------------

Each change below is kept as a patch of the patched copy in
``tests/faults``. It was applied to a scratch copy, and the twelve runs
were made on it. To attribute each fault to a case, the reset_axi and
reset_core runs were also made with only the new cases, on a scratch
copy of the bench that also printed every fault. The table gives the
cases that reported faults and the first fault of the first one.

==================================== ==================================================== ======== ====================================================
Patch                                Change                                               Cases    First fault
==================================== ==================================================== ======== ====================================================
``blank_feedback_inverted``          the flip-flops take their own inverse as feedback,   b        BEAM_BLANK after a write of 008 since the AXI
                                     so every write of the seven other gated registers             reset: expected 000000ff got 00000000
                                     inverts the mask
``blank_bit_reset_low``              bit 5 keeps the polarity of release 1.1, so it       a, b, e  BEAM_BLANK after an AXI reset with no write:
                                     resets to 0 and beam 5 is lit until a write                   expected 000000ff got 000000df
``blank_core_uninverted``            the core takes the flip-flops, which hold the        a to f   beam word: pass 0 word 0 expected d7103fff49dc got
                                     complement                                                    000a00000000 (case c)
``blank_read_uninverted``            a read returns the flip-flops                        a, b, d, BEAM_BLANK after an AXI reset with no write:
                                                                                          e, f     expected 000000ff got 00000000
``blank_inverters_crossed``          beams 3 and 4 take each other's bit                  d        beam word: pass 5 word 0 expected 0000009ff640 got
                                                                                                   00002503f640
``blank_strobe_feedback_inverted``   the gate opens for a write without byte 0, which     e        BEAM_BLANK after a write without byte 0 since the
                                     reloads the inverted output                                   AXI reset: expected 000000ff got 00000000
``blank_reset_by_core``              the register returns to 0xFF while the core is in    f        BEAM_BLANK after a core reset with no write:
                                     reset                                                         expected 00000024 got 000000ff
``blank_copy_kept_after_core_reset`` the lanes' stage-9 copies load only from the second  c, f     beam word: pass 0 word 1 expected 1f203ffc04c0 got
                                     pass after a core reset                                       1f2a3fff44c0 (case f)
``blank_reset_reaches_pass``         the lanes follow ``BEAM_BLANK`` in every word        b, c, e  beam word: pass 0 word 147 expected 03f03ffd0000
                                                                                                   got 000000000000 (case c)
==================================== ==================================================== ======== ====================================================

Case c reports ``blank_copy_kept_after_core_reset`` only in the run with
the new cases alone, where its pass is the first after the core reset of
``start_clean``. Every change also fails at least one of the existing
runs, as the table below gives for the whole bench.

==================================== ===========================================================
Patch                                Runs that fail
==================================== ===========================================================
``blank_feedback_inverted``          random, passes, errors, reset_axi, reset_both
``blank_bit_reset_low``              axi, reset_axi, reset_both, each at a read of the reset
                                     value
``blank_core_uninverted``            all but axi
``blank_read_uninverted``            all twelve, at the read of ``BEAM_BLANK`` in ``final.hex``
                                     or of the reset value
``blank_inverters_crossed``          random, passes, errors, reset_axi
``blank_strobe_feedback_inverted``   axi (byte strobes of release 1.1), reset_axi (case e)
``blank_reset_by_core``              errors, axi, reset_core
``blank_copy_kept_after_core_reset`` random, passes, link, errors, reset_core, reset_axi,
                                     reset_both
``blank_reset_reaches_pass``         random, passes, errors, reset_axi
==================================== ===========================================================

The bench of releases 1.1 and 1.2 cannot run on the release 1.3 copy,
because the reset value fails 11 of its 12 runs. Five of the changes have
a form in the release 1.1 copy: the inverting feedback, the crossed bits,
the reload without byte 0, the reset by the core reset (to 0) and the
kept copies, and ``blank_reset_reaches_pass`` is the release 1.1 fault
``blank_from_register``. The bench of release 1.1 fails on each of the
five, in the same runs as above but for reset_axi with the reload
without byte 0, which only case e sees, so none of the changes passed
it. The other three changes exist only with the inverted flip-flops.

11.4 Results
------------

The runs of the partial sign-off run on the release 1.3 configuration
(``--only design,bench``, results in ``build/signoff_bench13``) are given
in the table below, beside those of the release 1.1 bench on the release
1.1 copy (``--only design,bench`` on ``signoff/kasolite_ras_eco.toml``)
on the same machine. Every run passed and printed ``FIGURE beam_latency
9``, and all 600 passes had a latency of 9 cycles.

============ ================ ================ =========== ========== ==========
Run          Cycles, 1.1      Cycles, 1.3      Passes, 1.3 Time 1.1   Time 1.3
                                                           (s)        (s)
============ ================ ================ =========== ========== ==========
workload     27,257           27,263           40          3.2        2.6
geometry     9,461            9,467            8           0.9        0.8
random       32,983           33,187           40          3.7        3.7
passes       180,613          180,623          284         17.4       18.9
throughput   48,643           48,679           24          3.3        3.4
accumulator  23,191           23,203           24          2.6        2.6
link         36,289           36,317           40          3.0        2.9
errors       64,803           64,897           60          6.3        5.9
axi          22,979           22,979           25          2.4        2.5
reset_core   51,613           51,737           20          3.4        3.6
reset_axi    27,373           31,821           26          3.0        3.6
reset_both   19,893           19,955           9           1.8        2.2
All          545,098          550,128          600         51.0       52.8
============ ================ ================ =========== ========== ==========

The cases of this section add 4,448 cycles and six passes to the reset_axi
run and 124 cycles to the reset_core run. The other runs grow by 0 to
204 cycles, through the writes that clear the mask and the timing that
they shift.
The 5,030 cycles are 0.9 % of the bench, about 0.5 s. Two sign-off runs
of the release 1.1 bench took 51.0 and 54.6 s, and three of the release
1.3 bench took 50.5, 52.8 and 39.4 s, so the load of the shared machine
moves the total far more than the new cases do (section 10.5). Only the
last run, on a quiet machine, came within the aim of 40 s.

11.5 What is not checked
------------------------

- The deliberate change of case b inverts all eight bits together. A
  single bit whose feedback stayed on its old output is caught the same
  way, because every read compares all eight bits, but it was not run.
- Cases a to e play passes of the bench's random segments, whose lanes
  are dark in some columns, so a wrongly lit lane is seen only where its
  pixels are not 0.
- A write accepted just before ``rst_axi_n`` falls is still not
  exercised (section 10.6).
- The deliberate changes are not listed in the sign-off configuration of
  release 1.3, so its fault check does not repeat them.
