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
