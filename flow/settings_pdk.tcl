# ------------------------------------------------------------------
# settings_pdk.tcl
# Release 1.4 views from the LEF's cut resistance
# ------------------------------------------------------------------
# Release 1.4 is release 1.3's layout, so only its views are written again. The cells are already
# the PDK's own Liberty (revision 0.1.4), as for releases 1.0 to 1.3.

source flow/lef_cuts.tcl

# ==================================================================
# Routing
# ==================================================================
# The views' extraction takes the LEF's cut resistance, which sign-off reads, in place of the
# platform's.
set route(via_resistance)       $kit(lef_cuts)
