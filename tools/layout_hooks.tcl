# ------------------------------------------------------------------
# layout_hooks.tcl
# laypnr options beyond OpenROAD's, by stage
# ------------------------------------------------------------------

# ==================================================================
# Clock tree
# ==================================================================
# laypnr's tree builder trades skew for timing unless -max_skew bounds it.
# -max_slew sets its slew aim.
set cts(tool_options) [list -max_slew $cts(max_slew) -max_skew $cts(max_skew)]

# ==================================================================
# Spare repair
# ==================================================================
# laypnr's hold repair also pads ends that already meet the margin, and a forced repair of 10 ends
# so added 1,374 buffers (run 024). -hold_missed_only keeps it to the ends that miss.
set spare(repair_options) [list -hold_missed_only]
