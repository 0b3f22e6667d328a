# ------------------------------------------------------------------
# settings_145_pdk.tcl
# The 145 MHz grade on the PDK's cell library
# ------------------------------------------------------------------
# Lengths in um, times in ns. Only what differs from the grade's settings stands here.

source flow/settings_145.tcl
source flow/lef_cuts.tcl

# ==================================================================
# Kit
# ==================================================================
# Sign-off of release 2.1 reads the PDK's own cell Liberty (revision 0.1.4), so the flow reads it too.
# The SRAM views stay the PDK's, whose A_DOUT capacitance limit is stated in the library's unit.
foreach corner {slow typ fast} {
    set kit(cells,$corner) $kit(root)/sg13g2_stdcell/lib/[file tail $kit(cells,$corner)]
}

# ==================================================================
# Routing
# ==================================================================
# The platform's RC script gives each cut a tenth of the resistance that the technology LEF gives,
# which sign-off reads, so the routed stages take the LEF's values (kohm). Placement and the tree keep
# the platform's, as release 2.0 did: with the LEF's cuts in every estimate, the first run at 0.1.4
# placed 14,927 um2 more than release 2.0 and its global route overflowed (run 036).
set route(via_resistance)       $kit(lef_cuts)

# ==================================================================
# Repair on the routed database
# ==================================================================
# With the LEF's cuts the flow's routed hold came within 0.022 ns of sign-off's, on the optimistic
# side, over sign-off's worst 100 hold endpoints of release 2.0 at any corner (0.010 ns at the fast
# corner). The margin adds release 1.0's 0.02 ns for the wires of the repair's own cells.
set eco(hold_margin)            0.042
