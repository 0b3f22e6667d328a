# ------------------------------------------------------------------
# settings_145.tcl
# Layout settings of the 145 MHz grade, over settings.tcl
# ------------------------------------------------------------------
# Lengths in um, times in ns. Only what differs from release 1.0 stands here.

# ==================================================================
# Kit
# ==================================================================
# Sign-off times the layout with the platform's copy of the cell library, an earlier revision than the
# kit's, whose delays lie about 2% above it at the slow corner. The grade is laid out against the view
# that signs it off, so that no margin is spent on the difference.
foreach corner {slow typ fast} {
    set kit(cells,$corner) $kit(platform)/lib/[file tail $kit(cells,$corner)]
}

# ==================================================================
# Design
# ==================================================================
set design(sdc)         constraints/func_145.sdc
set design(mode_sdc)    {func constraints/func_145.sdc shift constraints/shift.sdc}

# ==================================================================
# Placement
# ==================================================================
# Placed timing at the slow corner must come within 5% of the period before routing.
set place(wns_target)   -0.345
