.. ------------------------------------------------------------------
.. 015_clone_record.rst
.. Broadcast registers and cloning on the final layout
.. ------------------------------------------------------------------

==================================================
Run 015: clone record of the final layout
==================================================

The statement of work names the broadcast registers, which are to be
cloned according to placed timing: the pass offset, dither phase and gain
word of the eight mapper lanes, and the edge parameters of every coverage
unit. The clone stage runs after global placement and copies each
register with 16 or more loads whose paths come within a margin of
failing. ``make clone-record`` lists, for the layout of commit fffb657
(the final layout of run 014), every register of those groups and every
other register with 16 or more loads at either stage, with its loads and
its worst setup slack as the clone stage saw it (global placement,
placement estimates, slow corner) and on the final layout (sign-off's
scaled extraction, slow corner). The list is generated into
``015_clone_registers.rst`` (998 lines).

The groups are summed up in the table below.

================ ========= ============ ============ ============ ===========
Group            Registers Most loads   Worst placed Worst routed Largest
                           (placed)     slack        slack        loss
================ ========= ============ ============ ============ ===========
pass offset      4         61           +1.372 ns    +0.918 ns    0.454 ns
dither phase     4         14           +3.626 ns    +3.603 ns    0.023 ns
gain word        64        11           +2.196 ns    +1.780 ns    0.583 ns
edge parameters  852       6            +4.522 ns    +3.107 ns    3.054 ns
others           38        53           -0.731 ns    +0.317 ns    1.069 ns
================ ========= ============ ============ ============ ===========

The margin was 0.30 ns, a stock figure. It is now derived from the loss of
the broadcast paths themselves. Of the 68 broadcast registers within 3 ns
of failing on the final layout, the largest loss is 0.583 ns
(``u_gain.lane_gain_q[20]``, from +2.499 to +1.916 ns), and over all 924
the 99th percentile is 0.454 ns. The one larger loss, 3.054 ns, lies on
``u_edge_walker.g_bank[1].g_edge[0].first_end_q[26]``, which keeps
+3.107 ns. The margin is therefore 0.60 ns.

No register is cloned. The registers with 16 or more loads at global
placement come no nearer than +0.773 ns to failing
(``u_trap_input.decode_slope_q[0][10]``), outside the 0.60 ns margin,
and the broadcast registers keep at least +1.372 ns there. The worst
placed slack among the listed registers, -0.731 ns, lies on
``u_edge_walker.walk_next_last_q``, which drives 2 loads at placement
and 41 on the final layout, where repair has buffered its logic. It ends
at +0.770 ns. The clone stage's own table of this run is empty, and is
given at the end of the generated list.

The clone stage first counted only the loads on a register's Q, while
this record counts Q and Q_N. It now counts both and gives a copy the
loads of each output that they hung on (commit 652d9c0); 24
registers of 16 or more loads are then considered on this layout, none
within the margin, and the layout is the same (same DEF SHA-256). On the
planned outline (core 1,959.84 x 1,307.88 um, 90-um channels) the stage
then copied ``u_trap_input.decode_slope_q[1][6]`` (18 loads on Q and
Q_N, slack +0.540 ns before and +0.789 ns after), and ``make equiv``
proved that placed netlist equal to the RTL in 11 s, with the copy
merged, while ``make equiv-bad`` still found the planted gate change.
