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
