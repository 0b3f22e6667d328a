# ------------------------------------------------------------------
# settings_145_exact.tcl
# The 145 MHz grade with exact pixel codes
# ------------------------------------------------------------------
# Lengths in um, times in ns. The grade's settings at revision 0.1.4, on the outline of the 133 MHz
# level with exact pixel codes.

source flow/settings_145_pdk.tcl
source flow/settings_exact.tcl

# ==================================================================
# Floorplan
# ==================================================================
# The die, core and pins are taken from the 133 MHz level's floorplan DEF, whose macros must lie where
# these settings place them.
set floorplan(outline_def)      [expr {[info exists env(FLOW_OUTLINE_DEF)] ? $env(FLOW_OUTLINE_DEF) : "build/exact/flow/1_floorplan.def"}]

# ==================================================================
# Routing
# ==================================================================
# The grade routed with +0.037 ns at the grade's margin in run 047, and its routed area sets the shared
# core, so it keeps that margin in place of the 133 MHz level's.
set route(setup_margin)         0.0
