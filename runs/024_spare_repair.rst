.. ------------------------------------------------------------------
.. 024_spare_repair.rst
.. Forced run of the spare stage's repair branch
.. ------------------------------------------------------------------

==========================================================
Run 024: repair branch of the spare stage, forced
==========================================================

The spare stage (``flow/spares.tcl``) repairs timing only when the worst
setup or hold slack on the scaled extraction falls under
``spare(setup_margin)`` or ``spare(hold_margin)``, both 0.02 ns. Release
1.2 met them with +0.131 ns of setup and +0.078 ns of hold (run 022), so
the branch had never run. It was run here on copies of ``flow/``,
``tools/`` and ``constraints/`` kept outside the repository, with the
release 1.1 database and chain report of the release build as the start,
at 8 threads. Each run of the stage took under half a minute.

The copies differ from the repository in one line of
``flow/spare_settings.tcl`` each, and neither change is committed. The
changes and the endpoints that they put under the margin are given in
the table below.

============== ======================== ===========================================
Copy           Setting                  Endpoints under the margin
============== ======================== ===========================================
hold           ``spare(hold_margin)``   10 at the fast corner, +0.078 to
               0.02 to 0.09 ns          +0.090 ns: SCD and D of
                                        ``u_reset_axi.clocked_last``, five
                                        registers of ``u_edge_walker``,
                                        SCD of ``u_pass_reader.column_5_q[0]``,
                                        and A_ADDR[6] and A_ADDR[7] of
                                        ``u_seg2.u_even.u_macro``
setup          ``spare(setup_margin)``  2 at the slow corner,
               0.02 to 0.30 ns          ``u_seg1.u_even.u_macro/A_MEN``
                                        (+0.131 ns) and SCE of
                                        ``u_seg2.odd_capture_q[0]``
                                        (+0.290 ns)
============== ======================== ===========================================

1 The branch as it was
======================

The hold copy of commit 4dec3b3 failed. The repair found the 10
endpoints, then put 1,374 buffers (1,373 ``sg13g2_buf_1``) on 1,193 nets
of the start, and the stage stopped on its utilization ceiling:

::

    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1374 hold buffers.
    spares: repair added 1374 cells, 0 violations left by the router
    spares: 53516 cells, 1011209 um2, utilization 53.79%
    FLOW FAIL: spares: utilization 53.794% is over 53.5%

The hold repair of the layout tool pads endpoints that already meet the
margin as well as those that miss it, and the branch set no bound. The
rest of the branch did what it should. A comparison of its DEF with the
release 1.2 DEF found no cell of the start moved, resized or removed, and
no net of two or more pins left without wires. The router took the 1,193
changed nets, the 1,374 new ones and 224 neighbours, and ended with no
violation after 417 in its first pass. The stage's record named the
repair cells on lines of their own, which the ECO picture skipped, so it
drew none of the 1,374.

2 Changes
=========

The branch was changed in commits dda3b3c, 0c993a0 and dac6ed2 as
follows:

- The tool layer gives the repair an option that keeps hold repair to the
  endpoints that miss the margin (``spare(repair_options)`` in
  ``tools/layout_hooks.tcl``), and the branch reads it as the clock tree
  stage reads its own.
- The repair is bounded by ``spare(max_utilization)`` (53.5%). A trial of
  that bound alone, at 4 threads, added 119 buffers and ended at 53.50%,
  so the bound is kept only as a stop.
- After legalization, every cell that was there before the repair must
  keep its master, place and orientation, and every repair cell must be
  placed, or the stage stops. Before, nothing was checked after the
  repair.
- Dont-touch is taken off only the cells that the branch marked. The
  release 1.1 database carries none, so this changes nothing today.
- Nets are compared by ports as well as instance pins, so a buffer in
  front of an output port also routes that net again.
- The record lists each repair cell with its master, and the ECO picture
  draws those lines as repair cells.
- A repair that leaves setup or hold negative on the final extraction
  stops the stage. The log line also gives the nets to be routed again.

3 Results
=========

The figures of the stage before the repair and after it are given in the
table below. The first column is the routed state that every run shares,
the same as run 022.

================================= ========== ============ ========== ==========
Figure                            Before     Hold copy,   Hold copy, Setup copy,
                                  repair     4dec3b3      0c993a0    0c993a0
================================= ========== ============ ========== ==========
repair cells                      -          1,374        9          8
start nets with changed pins      -          1,193        9          6
neighbours routed again           -          224          2          0
router violations, first / last   -          417 / 0      3 / 0      0 / 0
start cells moved or resized      -          0            0          0
setup, slow (ns)                  +0.131     +0.145       +0.131     +0.307
hold, fast (ns)                   +0.078     +0.116       +0.090     +0.078
hold, slow (ns)                   +0.184     +0.320       +0.203     +0.184
clk_core slow, last / skew (ns)   2.012 /    2.013 /      2.012 /    2.012 /
                                  0.521      0.522        0.521      0.521
cells                             52,142     53,516       52,151     52,150
utilization                       53.47%     53.79%       53.47%     53.47%
stage                             -          FAIL         pass       pass
================================= ========== ============ ========== ==========

With the fix, the hold copy put 9 ``sg13g2_buf_1`` on the 10 endpoints,
one of them shared by the two pins of ``u_reset_axi.clocked_last``. The
setup copy rebuffered the two late paths with 5 ``sg13g2_buf_1``, a
``sg13g2_buf_2``, a ``sg13g2_inv_2`` and a ``sg13g2_inv_4``. The clock
figures of both fixed runs equal those before the repair, the final
checks passed (placement, macros, supplies, constraints, antennas,
clocks) and the spare check passed on both layouts. The hold copy's DEF
was the same at 4 and at 8 threads (SHA-256 ``6e45ba15...``).

4 Sign-off of the forced layout
===============================

The frozen and goal checks of sign-off were run on the fixed hold copy's
DEF, from a copy of ``signoff/kasolite_ras_spares.toml`` outside the
repository. The goals held (315 cells added of 336, 213 nets rerouted of
241, no cell moved or removed), but the frozen check refused the
netlist:

::

    FAIL  frozen       7 of 8 items passed, 130 s
        fail netlist: 18 changes: _37671_ (was sg13g2_o21ai_1 ... B1=hold16478.X,
        is sg13g2_o21ai_1 ... B1=hold17711.X), hold17710 (added), ...

The exception of release 1.2 covers only ``spare_*``, and a repair
rewires pins of release 1.1 cells. A release that needs the repair
therefore cannot pass sign-off until the ``[frozen]`` section allows its
buffers, which is left open here.

5 Release 1.2 unchanged
=======================

The stage with the committed settings was run from commit dac6ed2 at 8
threads on the same start. It took the no-repair branch, and its final
DEF has the SHA-256 of run 022
(``dbda8f6ae69b6b845a4e950dd1ea3dfca4cdfc4ed28206ceb0693e325df2992b``).
Its netlist, spare list, grid record, spare record, figures, timing and
clock reports, log lines and ECO picture are byte for byte those of the
release build.

6 Not checked
=============

The forced layouts went through no other sign-off check (equivalence,
DRC, LVS, slack at every corner) and no own check besides the spare
check. No run needed more buffers than the ceiling leaves room for, so
the stop on a failing endpoint after a bounded repair has not been seen.
Every forced repair warned that six SRAM inputs could go over their
slew limit (RSZ-9973, ``u_seg1.u_odd.u_macro/A_ADDR[5]`` at 0.465 ns),
and two hold buffers now drive SRAM address pins, but the slew at those
pins after the repair was not checked. The setup copy was not run on the
branch as it was.
