# ------------------------------------------------------------------
# settings_145.tcl
# Layout settings of the 145 MHz grade (release 2.0), on top of settings.tcl
# ------------------------------------------------------------------
# Lengths in um, times in ns. Only what differs from release 1.0 stands here, each with the reason
# that the grade's period of 6.90 ns gives it (specification, section 11).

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
