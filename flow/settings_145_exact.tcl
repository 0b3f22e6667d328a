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
# On the 133 MHz level's core the grade's products of stages 3 and 4 routed at -0.080 ns and ended at
# -0.132 ns after the last repair with no margin (run 048, first pass), so its global-route repair keeps
# 0.15 ns of setup margin.
set route(setup_margin)         0.15
