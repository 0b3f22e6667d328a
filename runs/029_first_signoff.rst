.. ------------------------------------------------------------------
.. 029_first_signoff.rst
.. First whole sign-off of the 145 MHz grade
.. ------------------------------------------------------------------

==========================================================
Run 029: first routed grade, SIGNOFF FAIL on fast hold
==========================================================

The grade's RTL went through the whole flow at commit 36ba11a (``make
g145-gds g145-layout-views``), with the capture stage, the macro clocks
led against their capture registers and the spare groups in the
placement, and the whole sign-off ran on it
(``signoff run signoff/kasolite_ras_145.toml``, 1,155 s). Of 33 checks,
29 passed. ``slack`` failed on hold at the fast corner, ``record`` had no
row for the grade yet, and ``faults`` had none configured.

1 Figures
=========

The table below gives sign-off's figures.

============================== ==========================================
Figure                         Run 029
============================== ==========================================
Setup, slow, func              +0.319 ns (``forward_hit_q`` to ``old_word_q``)
Setup, typ and fast, func      +2.319 ns, +2.690 ns
Setup, shift, slow             +24.416 ns
Hold, slow and typ             +0.228 ns, +0.117 ns
Hold, fast                     -0.020 ns, 28 of 17,707 endpoints
Clock skew, port skew          0.559 ns, 0.303 ns; clock slew 115 ps
Cell area, utilization         983,477 um2, 52.90%
Power, IR drop                 52.76 mW on the workload at 6.90 ns; 0.092%
Render, latency                1,648 cycles; 9 cycles, spread 0
DRC, LVS, routing, antenna     pass
============================== ==========================================

2 Fast hold
===========

The 28 failing endpoints are registers of ``u_gain`` on ``clk_core``
that capture the AXI write data from ``clk_axi``:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.019687 ns (at least 0),
   u_axi_regs.w_data_q[26]$_DFFE_PP0P_/Q_N to u_gain.macro_data_q[26]$_DFFE_PP0P_/D;
   28 of 17707 endpoints miss, by 0.2745 ns in all

The routed repair had read +0.079 ns there. Its own extraction gives the
long clock nets near the root of ``clk_core`` less delay than sign-off's:
0.152 against 0.195 ns on ``clkbuf_1_0__f_clk_core`` and 0.305 against
0.418 ns on ``clkbuf_2_0__f_clk_core`` at the fast corner, so the
capturing register's clock came 0.22 ns later at sign-off (1.176 ns,
derated) and the window that the repair had left closed. The releases of
1.x did not show it, since their late branches lay elsewhere.

The fix in ``flow/settings_145.tcl`` keeps 0.12 ns of hold margin in the
routed repair, 0.10 ns over release 1.0's, which covers the 0.099 ns
difference. The capture registers are also held fixed after the capture
stage, since one of them had been pushed to 42.1 um from its pin by a
later legalization, past the floorplan check's 40 um. The next run
starts from the capture stage with both.
