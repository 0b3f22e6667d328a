# ------------------------------------------------------------------
# metal_settings.tcl
# Settings of the release 1.3 metal-only ECO
# ------------------------------------------------------------------
# Times in ns. The settings of releases 1.0 to 1.2 stay as they are, because their stages read them.

# ==================================================================
# Start
# ==================================================================
# The ECO starts from the routed DEF of release 1.2. Its chains and spare groups are unchanged, so
# their records are carried over for the scan-shift and spare checks.
set metal(start)            [expr {[info exists env(ECO_START)] ? $env(ECO_START) : "build/spares/flow/final/kasolite_ras.def"}]
set metal(start_reports)    [expr {[info exists env(ECO_REPORTS)] ? $env(ECO_REPORTS) : "build/spares/flow/reports"}]
set metal(start_spares)     [expr {[info exists env(ECO_SPARES)] ? $env(ECO_SPARES) : "build/spares/flow/final/kasolite_ras.spares.csv"}]

# ==================================================================
# Register
# ==================================================================
# Flip-flops of BEAM_BLANK and of the write data register, by bit. %d is the bit.
set metal(register)         {u_axi_regs.beam_blank_q[%d]*}
set metal(write_data)       {u_axi_regs.w_data_q[%d]*}
set metal(bits)             8
set metal(flop_outputs)     {Q Q_N}
set metal(flop_data)        D
set metal(scan_input)       SCD

# Cells that pass a value through unchanged or inverted, by master pattern
set metal(buffers)          {sg13g2_buf_*}
set metal(inverters)        {sg13g2_inv_*}

# ==================================================================
# Routing
# ==================================================================
# Only the changed nets are routed. Each top layer is tried in turn, so that the new wires stay on
# the lowest layers that route them clean.
set metal(bottom_layer)     Metal1
set metal(global_bottom)    Metal2
set metal(top_layers)       {Metal3 Metal4 Metal5}

# ==================================================================
# Timing and clocks
# ==================================================================
set metal(max_insertion)    2.7
set metal(max_skew)         0.6
set metal(setup_margin)     0.0
set metal(hold_margin)      0.0
