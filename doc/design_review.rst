.. ------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and the tests that cover them
.. ------------------------------------------------------------------

=============================
Kasolite-RAS design review
=============================

1 Findings
==========

The plan was read by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. Each fault below was shown by a
failing case. The table gives the case, its severity, the fix that the
specification now holds, and the test or run that covers it.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
R1   A 2-group trapezoid followed by a 1-group  serious  reads go first, one-entry write buffer per     bench run throughput, case
     one on columns 10 to 31: a rule that held           macro, a read held only when a second write    throughput_joints, stacks meeting inside a
     reads behind writes ran B at half rate              falls due (specification, section 4.1)         column, with its RENDER_MAX bound
R2   render time measured from the first        serious  render_cycles counts from EMPTY to RENDER      workload run with its UNDERRUNS = 0
     accepted trapezoid counted the wait for an          until FULL (specification, section 5.1)        check
     empty buffer
R3   N = 3 needs 1,980 to 2,130 cycles a        serious  N is 4 or 5, chosen by cell count              first-synthesis record in runs/, workload
     segment                                                                                            figure at the chosen N
R4   slabs of four thin trapezoids: one         serious  stack of up to four trapezoids, packed onto    bench run throughput, R4 slab case over a
     trapezoid-column per cycle takes 2,108              the N units (specification, section 3.5)       full segment within 2,048 cycles
     cycles at any N
R5   next pass's settings loaded while the      serious  settings travel with the columns, each stage   bench run passes, back-to-back passes with
     previous pass's last columns were still in          loads its copy when column 0 reaches it        different settings, every word compared
     the pipeline                                        (specification, section 6.2)
R6   asynchronous reset cut a macro write, a    serious  clocked reset for every register except the    bench reset runs at each cycle of a gain
     shadow register load and an outstanding             port registers; SLVERR for an outstanding      access and of a configuration transfer
     gain access                                         gain access (specification, section 9.2)
R7   outline left 2.5 um of height and assumed  minor    0.70 mm2 of cells, core about 1,960 x          floorplan check at placement and on the
     the smallest cell area                              1,310 um with 90 um channels                   final layout
R8   a pass-order change within a segment       minor    order and directions latched at a segment's    bench run passes, PASS_ORDER written
     played one pass twice                               first strobe (specification, section 6.1)      between strobes of one segment
R9   macro hold understated, fast SRAM view at  minor    Liberty values by pin group, cells'            hold at both corners, placed and routed,
     -55 C                                               fast_1p32V_m40C paired with the SRAM's m55C    with the macro pins listed in runs/
==== ========================================== ======== ============================================== ==========================================

2 Second review
===============

A second read of the plan and the requirements found the cases below. The
specification was settled for each before the RTL was written.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
S1   five trapezoids of 20/256 row, all in row  serious  any N touched pixels per cycle, same-row codes bench run throughput, five-trapezoid case
     0 over 512 columns: one pixel per row per           summed in the gather; contract stated as       (render work 1,024); contract-limit case
     cycle took 2,560 cycles                             render work (specification, sections 3.5, 7)
S2   asynchronous core reset cleared a          serious  only port registers take the asynchronous      bench reset runs, core reset at each cycle
     play-out request while a gain write                 reset, and none lies in the fan-in of a macro- of a gain write during play-out
     waited, so the macro pins took a mixture            pin or cross-domain register
S3   two slabs meeting inside a column: a sum   serious  each sum stays until one cycle after its       bench run accumulator, case
     written before a pending read reached the           write; store depth six, derived in the         accumulator_store, a column read again one
     adder was lost from the store                       specification, section 4.2                     cycle before its buffered write
S4   second tap of column 511 repeated column   serious  blend of columns c and c - 1, the previous     bench run passes, a line at column 0 and
     511, so every segment boundary lost or              segment's column 511 kept as the edge column   at column 511 with offset 8
     doubled dose at a nonzero offset                    (specification, section 6.3)
==== ========================================== ======== ============================================== ==========================================

3 Release 1.1 plan
==================

The plan of release 1.1, the blanking ECO on the routed database of
release 1.0, was read in the same way. The table below gives its findings,
the fix that the specification or the ECO stage now holds, and the test or
run that covers each. The run records are in ``runs/``.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
E1   a write of 1 to ``BEAM_BLANK`` (index 17)  serious  the ECO takes the cone of every changed        bench run axi, every bit of ``BEAM_BLANK``
     left the configuration clock gate's old             endpoint, the clock gate's enable and the      written and read back; the cone comparison
     enable decode, so the register never                output ports included, matched by instance     of run 019 names ``u_config_gate`` among
     loaded                                              name                                           its 57 changed endpoints; sign-off
                                                                                                        equivalence of the ECO's netlist (run 020)
E2   a new flip-flop on a leaf clocks the       serious  repair of every failing endpoint on the        whole sign-off run 020, hold at both
     leaf's other sinks later, and rip-up                scaled extraction after routing; new leaf      corners in both modes; clock-tree check on
     moves neighbours, so unchanged paths lose           buffers only on branch nets; insertion and     the ECO's layout at three corners in both
     hold                                                skew checked before routing; start cells       modes
                                                         resized in place only
E3   a mask copy at every stage took 72         minor    one copy latched at the strobe and one         floorplan check of the ECO's final layout,
     flip-flops, 53.43% against a ceiling of             stage-9 copy in each lane, 28 flip-flops in    53.32% (run 020)
     53.5%                                               all (specification, section 6.6)
E4   a write in the cycle of a strobe had no    minor    the pass takes the register's value at the     bench run errors, a write of
     single outcome, since ``BEAM_BLANK``                ``clk_core`` edge that latches its settings    ``BEAM_BLANK`` in both ``clk_axi`` phases
     changes on every other ``clk_core`` edge            (interface document, section 3.1)              at six edges around a strobe, every word
                                                                                                        compared with the model
E5   cells added and nets rerouted cannot be    minor    goals bounded from the trial run 019 with      sign-off goals and frozen check of runs
     counted from the patch, and added clock             their margins; the clock tree kept, with       020 and 021
     sinks excepted from a tree not kept                 each added sink and buffer under ``except``
E6   scan stitching before placement ignored    minor    new flip-flops stitched after placement,       scan shift through the eight chains of the
     the clock-gate groups and could split a             within their clock gate's group and never      ECO's final netlist at their new lengths;
     ``reset_sync`` pair                                 inside a ``reset_sync`` pair                   sign-off crossings check (run 020)
E7   a gain byte of 0 already darkens a beam    minor    the reason for the register is stated          specification, section 6.6; no test is
     in release 1.0                                      (one write at a pass boundary, calibrated      needed
                                                         gains kept)
==== ========================================== ======== ============================================== ==========================================

4 Release 1.2 plan
==================

The plan of release 1.2, the spare-cell ECO on the routed database of
release 1.1, was read against the built design. The group area (266.7
um2, 32 tied inputs on four tie-low cells) and the count of 18 groups
(4,801 um2, 53.47%) were recomputed and hold. The findings are given in
the table below. They are numbered in the plan's review, so S1 to S3 here
are not the items of section 2.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
S1   the floorplan check counts every instance  serious  the chain count leaves out the ``spare_*``     floorplan check of the release 1.2 layout,
     with an ``SCD`` pin as a scan flop, so              flip-flops, and the spare check counts them;   8,387 of 8,387 chained with 36 spare
     the 36 unchained spare flip-flops read as           the spares stay scan flip-flops so that a      flip-flops left out; spare check; scan
     8,387 chained of 8,423 and the check fails          metal-only ECO can chain one                   shift through the eight chains of the
                                                                                                        release 1.2 netlist (run 022)
S2   the release 1.1 ECO changed 776 nets and   serious  the stage reads the scaled extraction after    whole sign-off run 022 (hold at both
     the router rerouted 948, so goals set at            routing, checks insertion and skew of both     corners in both modes, goals, frozen);
     the 72 tie nets fail on one ripped-up               clocks and repairs failing endpoints with the  clock-tree check on the release 1.2
     neighbour, and moved wires shift hold and           start cells kept in place; ``cells_added``     layout at three corners in both modes
     skew where little is left                           and ``nets_rerouted`` bounded from the trial
                                                         run with a written margin
S3   a group needs about 71 um of free row and  minor    every cell of a group lies within 40 um of     spare check on the release 1.2 layout,
     a spare flip-flop is 18.24 um wide, so a            its grid point, and the stage puts each spare  farthest cell 30.0 um; its planted group
     20 um window holds a group only below               flip-flop into a row gap that takes it         outside the radius is refused
     about 29% local density
==== ========================================== ======== ============================================== ==========================================

5 Release 1.3 plan
==================

The plan of release 1.3, which resets ``BEAM_BLANK`` to 0xFF by a change
in the metal layers of release 1.2, was read against the built design.
Several points were found sound: ``sg13g2_sdfrbp_1`` has ``Q_N``, the scan
link stays on its output, the core's copies load at every pass start, the
``Q_N`` path to the copies is timed at ``clk_core``, and the inverting
spares and the spare flip-flops hang on different tie nets. The findings
are given in the table below, numbered as in the plan's review.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
M1   the register's flip-flops are enable       serious  two complete forms for each bit: without a     bench cases of release 1.3 (seven other
     flip-flops behind the configuration bank's          spare, the next-state gate's write data pin    registers written before and after
     gate, which opens for seven other                   moves to the data flip-flop's other output;    BEAM_BLANK, each read back), run on the
     registers; with an inverter in front of D           with a spare, every functional load changes    RTL and the final netlist; equiv of the
     and the feedback left on its old output,            output, the feedback included, and a spare     final netlist against the resynthesised
     a write of PASS_ORDER after reset turns             inverter goes in front of D; the ECO record    copy; planted fault
     the mask from 0xFF to 0x00                          gives the form of each bit                     ``feedback_on_other_output``, caught by
                                                                                                        equiv (run 025)
M2   a group holds six inverting cells, so      minor    spares come from the nearest groups, and the   every bit took the form without a spare
     eight inverting spares take two groups,             integration notes allow a fix to draw from     (run 025); the spare check reads the
     which the notes of release 1.2 ruled out            several groups and name each group used        used-spare record and refuses a used
                                                                                                        spare missing from it and a recorded
                                                                                                        spare still tied
M3   the router rerouted 121 neighbours in      minor    only the changed nets are routed, every other  sign-off goal ``nets_rerouted`` at the 32
     release 1.2 and 172 in release 1.1, and             wire held as a special wire in a scratch       changed nets, frozen ``clock_tree``;
     moved clock trunks, where fast hold has             session and the new wiring spliced into the    clock-tree check and sign-off hold and
     0.073 ns and ``clk_core`` skew 0.481 of             start DEF; no repair runs                      skew against release 1.2 (run 025)
     0.6 ns, with no repair allowed
M4   a bench set of its own adds to CI time,    minor    CI runs each release's sign-off groups in      measured time of ``make ci`` in the
     where release 1.1's groups took about               parallel with the flow                         verification document, section 5
     477 s
M5   the frozen base-layer check compares the   minor    the integration notes list the changed masks   layer-by-layer XOR of the release 1.3 GDS
     DEF's cells, and says nothing of the                and where the changed nets lie; only the       against release 1.2's, empty below Metal1
     chip's metal fill over the block or of              chip's Metal1 to Metal5 fill over the block    (mask check, with its planted shifted
     the masks that change                               is redrawn                                     cell)
==== ========================================== ======== ============================================== ==========================================

6 Release 2.0 plan
==================

The plan of release 2.0, the 145 MHz grade built again from RTL, was read
with the kit's Liberty views. Several points were found sound: the port
budgets of 2.76, 3.12, 3.49 and 6.24 ns keep the release 1.x fractions,
``clk_axi`` at 13.80 ns stays twice the core period with the crossings
timed single-cycle, the stage table fits 6.90 ns apart from the read
stage, and the latency and render budgets are counted in cycles. The
findings are given in the table below, numbered as in the plan's review.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
G1   the read stage has 0.524 - 0.62 = -0.096   serious  the read is budgeted as a pair of stages from  read pair budget (specification, section
     ns at 6.90 ns; a capture register at its            the Liberty and the measured tree, with the    11.2); what-if record with the read path
     pin saves about 0.11 ns of read delay but           macro clock's offset and its cost on the       broken into clock arrivals, read, wire and
     hangs 57 fF on its ``Q`` (+0.23 ns on the           input paths, the capture register's drive and  setup (run 027); sign-off setup at the
     accumulator's sum and the pass reader's             the wire; the RTL leaves at least 0.35 ns in   slow corner on the grade's layout
     select), and about 0.84 ns of run 025's             the capture registers' output stages
     7.00 ns path is not in the Liberty
G2   the release 1.3 core holds about 900 um2   serious  the 53% target stands; the specification       floorplan check on the grade's routed
     under the 53.5% ceiling, so one added               gives the cell-area budget on the release 1.3  layout; outline decision record; sign-off
     stage of the column word (4,960 um2) or             outline, and the trial synthesis and           goal on die area
     1% of upsizing fails the floorplan check            placement decide the outline, derived again
                                                         at 53% where the area does not fit
G3   a ``clk_axi`` path at +1.0 ns passes a     minor    the specification gives each clock and port    what-if record, clock and port groups
     0.62 ns screen and fails by 0.24 ns,                class its own loss, and the what-if keeps      apart (run 027)
     since paths inside ``clk_axi`` lose 1.24            ``clk_axi`` and each port group as classes
     ns                                                  of their own
G4   the pins span the 784 um edge, so moving   minor    macros may move only for the distance between  floorplan record of the grade
     a macro does not shorten the paths inside           a pair and the region that it serves
     a channel
==== ========================================== ======== ============================================== ==========================================

7 Release 2.1 plan
==================

The plan of release 2.1, the grade signed off against the PDK's own cell
library, was read against both revisions of the Liberty. The delay tables
of the two revisions were found equal on average, and the shift was traced
to the capacitance ranges. The draft limits validate, and a project file
that sets another library for a locked corner is refused. The findings are
given in the table below, numbered as in the plan's review.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
P1   the hold margin was recovered and the      serious  the flow's routed stages take the LEF's cut    the flow-to-sign-off table on the worst
     cause of the gap left in place: the flow            resistance, the routed repair and any ECO      100 setup and hold endpoints at each
     reads sign-off's Liberty, rules and                 read it, and the hold margin is the measured   corner (run 036); sign-off fast hold on
     scaling, but its cuts are 2 ohm on Via1             difference plus a stated allowance             release 2.1
     to Via4 against the LEF's 20 (8 against             (specification, section 12.3)
     80 ohm on a Metal5-to-Metal1 stack); a
     margin taken from sign-off's parasitics
     leaves the repair with run 029's -0.020
     ns misses, and an ECO on it cannot see a
     fast-hold miss under 0.1 ns
P2   no branch for a release 2.0 that passes    serious  three branches, the first release 2.0's        the method decision (run 035); the
     at 0.1.4, where +0.251 - 0.195 gives                layout signed off again with everything        planted fault in release 2.1's sign-off
     about +0.056 ns; the rule sent a pass to            frozen; a planted fault that passes at 0.1.3   and ``make fault-revisions``
     a full rebuild with about 5,800 um2 of              and fails at 0.1.4 in every outcome
     room, and the planted fault, the release            (specification, section 12.2)
     2.0 DEF if it fails, had no layout
P3   the ECO branch had no targets of its own:  minor    an ECO has goals on cells added, removed,      the ECO branch's sign-off goals, where
     an ECO that adds 2,000 hold cells or                moved and resized and on nets routed again,    taken (not taken: release 2.0 passed)
     resizes across the block passes a frozen            bounded from a trial run with the margin
     table of ports, pins, pin order and                 beside each
     outline
P4   the platform's SRAM view states the        minor    only the cell library changes, and the flow    ``flow/settings_145_pdk.tcl``; floorplan
     ``A_DOUT`` capacitance limit as 6.4e-14             keeps the PDK's SRAM views                     check on the capture registers' distance
     in a picofarad library, so a flow that                                                             from their pins
     read it would see 448 capacitance
     violations and buffer every read pin,
     undoing the capture registers
P5   the draft limits carried two names,        minor    the locked file, its banner and the plan use   sign-off's lock group in CI
     ``kasolite_ras_145_kit.limits.toml`` in             ``kasolite_ras_145_pdk.limits.toml``
     a banner and
     ``kasolite_ras_145_pdk.limits.toml`` in
     the plan, and an include of the wrong
     name stops sign-off
==== ========================================== ======== ============================================== ==========================================

8 Release 1.4 plan
==================

The plan of release 1.4, the 133 MHz block signed off and characterized
at the PDK's own cell library, was read with the locked limits of
releases 1.3 and 2.1, the draft limits of release 1.4, the records of runs
035 to 037 and the view and metal-only stages. The planted fault was
computed again (+0.098 ns at 0.1.3, -0.098 ns at 0.1.4), and both
conventions of clock insertion were reproduced on a small tree with the
PDK's Liberty. The findings are given in the table below, numbered as in
the plan's review.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
Q1   the frozen start named in the plan was     serious  the final layout is a copy of release 1.3's    sign-off frozen on release 1.4 with every
     the metal-only stage's own database,                DEF, and the start is that DEF read into a     layer kept, and its ``pin_moved`` fault
     which is written after extraction and               database and written out with nothing else     (run 039)
     lacks the router's patches that the DEF             done, with the SHA-256 of both recorded
     carries, so every layer kept would                  (specification, section 13.2)
     report them as changes; the DEF itself
     is refused as a start equal to the final
     layout
Q2   a model states insertion with an ideal     serious  the layout is measured in the model's own      the views check's insertion item on every
     edge at the clock pin and no derates,               convention (no driving cell, earliest sink in  release and its bad case, a model with one
     while the clock-tree check drives the               the minimum analysis, latest in the maximum,   arc altered (run 040)
     port from ``sg13g2_buf_4``; on a small              no derates, same extraction and corner)
     tree the two differ by 71 to 82 ps at 12            within 25 ps, and the integration notes state
     fF on the port net, so a correct model              the ideal edge
     would fail a 25 ps bar
Q3   ``signoff validate`` accepted a project    minor    the locked corners of release 1.4 carry        ``signoff validate`` on a copy of release
     file that adds ``extra_lib`` to a locked            ``extra_lib = []``; the SRAMs take their       1.4's configuration with an extra Liberty
     corner, and refused only ``lib``,                   Liberty from ``[[macro]]``; an own ``rcx``     on the slow corner: refused, exit 2 (run
     ``role`` and ``rc``                                 is still accepted and is left to review;       039)
                                                         release 2.1's locked limits keep the gap
Q4   run 037 and release 2.1's notes give the   minor    the clock-tree check reads the slew at every   the clock-tree check on every released
     clock-tree check "with the slew at every            pin of both trees at three corners in both     layout and its tightened bad case (run
     tree pin", but the check read insertion             modes against the 150 ps that the tree is      040); release 2.1's records corrected
     and skew only; the 117.6 ps came from               built to, and release 2.1's records name
     sign-off's clock item                               sign-off as the source of 117.6 ps
Q5   the plan gave the models' clock shift as   minor    the plan gives the latest and the earliest     the views comparison of release 1.4
     about 0.17 ns and the other arcs as 0.03            shifts, and 0.007 to 0.150 ns                  against release 1.3 (run 039)
     to 0.15 ns, where the latest ``clk_core``
     sink moved 0.176 ns, the earliest 0.084
     ns, and the AXI setup arc 0.007 ns
==== ========================================== ======== ============================================== ==========================================

9 Pixel codes
=============

The codes of the coverage units were compared with the exact area of the
pixel rounded half up, which the statement of work asks for, after every
release was built. The case below fails in every release, and it has no
fix within the locked outline. The levels with exact pixel codes fix it on
an outline of their own.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
C1   a flat sliver 4/256 pixel high in pixel    serious  the levels ``kasolite_ras_exact`` and          ``make coverage-exact`` on the model and
     (3, 0), sides 768 and 1024, is coded 2              ``kasolite_ras_145_exact`` compute the exact   the RTL of both levels, 18,479 pixels of
     where its area gives 4; over random                 code (specification, sections 3.1 to 3.4 and   2,436 trapezoids; ``make
     trapezoids within the decoder contract              15); releases 1.0 to 2.1 keep the formula,     coverage-exact-released``, which fails on
     8.9% of the pixels are one code off and             open item ``coverage_exact_area``              the model and the RTL of releases 1.0, 1.3
     0.4% two, by the formula of specification                                                          and 2.0 (1,771 of 18,368 pixels, up to 3
     section 14                                                                                         codes, run 043); the unit testbench,
                                                                                                        235,750 pixels at seed 1; the model
                                                                                                        self-test's exact-area tests
==== ========================================== ======== ============================================== ==========================================

10 Exact pixel codes
====================

The change to exact pixel codes was read against its RTL, its model and
the synthesis of both levels. The findings are given in the table below.

==== ========================================== ======== ============================================== ==========================================
Item Failing case                               Severity Fix                                            Covered by
==== ========================================== ======== ============================================== ==========================================
X1   a coverage unit of the plan's form takes   serious  M formed once per trapezoid in the link input, synthesis of both levels, 116,648 cells at
     about 25,600 cells, not 9,000, so the               the end of the span taken from the walker in   133 MHz and 121,333 at 145 MHz (run 045);
     block comes to about 131,000 cells against          place of s * w in each unit, the two cross     sign-off's size group on each level
     the limit of 120,000 (1.5 times 80,000,             products of D fused, and synthesis at the
     buffers and ties aside)                             highest effort (specification, section 15.4)
X2   with a 32-bit ua, Ya = -2^31 in row 1      minor    Ya sign-extended, and ua, ub, lo and hi held   the unit testbench, whose random pixels
     wraps to a position far above the band, so          in 34 bits (specification, section 3.4)        take every field at random and whose
     a pixel between that bottom edge and a top                                                         directed pixels start edges at -2^31 and
     edge above the band is coded 0 instead of                                                          2^31 - 1
     255
X3   where the top edge lies below the bottom   minor    none needed: within the decoder contract the   the model self-test's
     edge inside a pixel, the code is that of            edges never cross; the specification states    ``test_crossing_edges_clamp_at_zero``; the
     the net area max(0, A_top - A_bot), not of          the net area as the result (sections 2.2 and   unit testbench's pixels with the top edge
     the area drawn between the edges                    3.4)                                           below the bottom
==== ========================================== ======== ============================================== ==========================================
