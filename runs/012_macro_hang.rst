.. ------------------------------------------------------------------
.. 012_macro_hang.rst
.. Macro clocks on the register tree, repair on the routed database
.. ------------------------------------------------------------------

=========================================================
Run 012: macro clocks on the register tree, routed repair
=========================================================

The macro clock pins are now taken off the clock while the tree is built,
and each is hung, through an ``sg13g2_buf_8`` of its own, on the ungated
register tree where that tree arrives the lead (0.15 ns) ahead of the
registers' mean. The candidate nets are those with a pin within 400 um of
the macro's clock pin, and the choice is made in four passes, each with
the buffer delay that the last one measured. Without the macros the tree
builder balanced the registers within 101 ps at the tree stage (against
237 ps before).

::

    cts: u_seg1.u_even.u_macro/A_CLK on clknet_leaf_19_clk_core through clkbuf_macro_u_seg1_u_even_u_macro,
         arrival 1.647 ns against 1.634 ns

Once routed, the macros arrived 0.08 to 0.20 ns ahead of the registers'
mean at the slow corner, and the hold buffers fell to 874. The last hold
miss was -0.024 ns at the fast corner.

A stage was added after the detailed route (``flow/eco.tcl``). It reads
the extraction with the capacitance scaled as sign-off reads it (1.12 at
the slow corner, 0.88 at the fast), repairs slew, setup and hold there,
and routes again. On run 012 it found setup at -0.060 ns, which the
route stage's unscaled extraction had shown as +0.365 ns, on a register
whose output net carried 0.203 pF after the detailed route. The table
gives the figures with sign-off's scaling (run 012e is the repair stage on
run 012).

================ ============ ============ ============
Figure           Run 011      Run 012      Run 012e
================ ============ ============ ============
setup (slow)     +0.466 ns    -0.060 ns    +0.269 ns
hold (fast)      -0.236 ns    -0.050 ns    +0.051 ns
hold buffers     1,305        874          874
cells added      -            -            46
utilization      52.63%       52.36%       52.37%
================ ============ ============ ============

The utilization was again below the band, so the outline was derived a
third time from the routed area of run 012e (985,430 um2).
