.. ------------------------------------------------------------------
.. 009_axi_balance.rst
.. Gates at their registers, clk_axi short, hold on global routes
.. ------------------------------------------------------------------

=====================================================
Run 009: gates placed, clk_axi short, setup missed
=====================================================

With the clock gates at the center of their registers the gated branches
stayed within the tree's spread, but the routed layout still missed setup
by 0.225 ns and ``clk_axi`` arrived 0.37 ns before ``clk_core``. Two
causes were found.

The balance of ``clk_axi`` stopped after one delay cell with 0.302 ns of
gap left, because one more cell of that kind would have overshot. It now
adds coarse cells and then fine ones (``sg13g2_buf_1``), and takes out a
cell that leaves a larger gap than before (run 010 on).

The worst setup path ended at ``A_DIN[11]`` of ``u_seg1.u_even.u_macro``
behind four ``sg13g2_dlygate4sd3_1`` cells that hold repair had strung
ahead of the pin. The path starts at the pass sequencer's buffer state,
which gates the write data, so the delay meant for the short path from
the accumulator also lay on a long one:

::

    hold16575/X (sg13g2_dlygate4sd3_1)        0.619    8.634
    ...
    u_seg1.u_even.u_macro/A_DIN[11]                   10.500
    slack (VIOLATED)                                  -0.225

The macro-pin class of hold buffers rose to 803 (from 506 in run 007).
Its cause was found in run 010.
