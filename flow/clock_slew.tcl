# ------------------------------------------------------------------
# clock_slew.tcl
# Clock tree settings for the routed slew limit
# ------------------------------------------------------------------
# Times in ns, lengths in um. Read on top of flow/settings.tcl by the levels built from RTL. The
# clock-tree check still holds cts(max_slew), 0.15 ns at the slow corner.

# ==================================================================
# Tree builder
# ==================================================================
# Register clock pins built to 0.15 ns on the placement estimate reached 0.170 ns once routed, so the
# leaves are built to 0.11 ns (0.139 ns routed). Leaf clusters are kept within 150 um.
set cts(tree_slew)              0.11
set cts(slew_tree_options)      [list -sink_clustering_max_diameter 150]

# ==================================================================
# clk_axi root wire
# ==================================================================
# The balance cells at the clk_axi port are weak, and the last of them drove the whole wire to the
# root buffer (run 048: 0.690 ns at clkbuf_0_clk_axi/A, 870 um away). Buffers go along that wire first,
# the nearest beside the port, so that the balance cells drive a short net.
set cts(root_buffer)            sg13g2_buf_16
set cts(root_spacing)           300.0

# ==================================================================
# Macro clock pins
# ==================================================================
# Each macro's buffer is first hung and measured on the eight candidate nets nearest its target
# arrival, and the passes start from the best of them.
set cts(macro_trials)           8
# A tap net takes the macro's buffer only below the Liberty's fanout limit of 8, which sign-off's
# electrical check holds on clock buffers too (run 048: one leaf buffer reached 9).
set cts(max_fanout)             8

# ==================================================================
# Clock net repair
# ==================================================================
# Every tree net is held to this slew on global routes, at the slow corner. The global route reads
# within 0.92 to 1.2 times the routed extraction, so 0.12 ns leaves the limit for nearly every net.
set cts(net_slew)               0.12
set cts(slew_passes)            3
# Where the driver can grow no further and the net reads over cts(wide_slew), the net routes at double
# width and spacing (widen_clock_net). The upper nets span the core: a buf_16 with three loads 560 to
# 960 um away reached 0.465 ns at one of them once routed round the macro column (run 048,
# clknet_2_0__f_clk_core). Cells added on such nets moved the latest register by 0.21 ns at the tree
# stage, as buffers in series and as copies of the driver alike, and holding the tree builder to 300 um
# between its cells made the tree 1.0 ns later, all beyond what the 2.7 ns insertion limit leaves.
set cts(wide_slew)              0.25
set cts(wide_rule)              clock_wide
set cts(slew_sizes) {
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
}

# Cells that the clock passes through, each with its clock input
set cts(slew_through) {
    sg13g2_buf_*      A
    sg13g2_inv_*      A
    sg13g2_dlygate*   A
    sg13g2_slgcp_*    CLK
    sg13g2_lgcp_*     CLK
}
