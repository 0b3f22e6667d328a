# ------------------------------------------------------------------
# eco_settings.tcl
# Settings of the release 1.1 function ECO
# ------------------------------------------------------------------
# Lengths in um, times in ns. The release 1.0 settings stay as they are, because every stage of
# that release reads them.

# ==================================================================
# Start and patch
# ==================================================================
# The ECO starts from the routed database of release 1.0 and takes the cones that the cone
# comparison wrote for it.
set function_eco(start)         [expr {[info exists env(ECO_START)] ? $env(ECO_START) : "build/flow/11_eco.odb"}]
set function_eco(patch)         [expr {[info exists env(ECO_PATCH)] ? $env(ECO_PATCH) : "build/eco/flow/eco/eco_patch.tcl"}]
set function_eco(prefix)        eco_

# New cells start at the mean place of the cells that they connect to, found over a few passes.
set function_eco(place_passes)  6

# ==================================================================
# Clock sinks
# ==================================================================
# A new flop joins the nearest leaf net of its clock branch that has fewer sinks than the leaf
# limit. Where no leaf has room within its reach, a new leaf buffer of the branch's own buffer
# master hangs on the nearest branch net with room.
set function_eco(leaf_reach)    150.0
set function_eco(branch_reach)  400.0
set function_eco(max_insertion) 2.7
set function_eco(max_skew)      0.6

# ==================================================================
# Repair
# ==================================================================
# The repair reads the scaled extraction, as the routed repair of release 1.0 does, and keeps the
# same small margins against the wires of its own cells.
set function_eco(setup_margin)  0.02
set function_eco(hold_margin)   0.02
set function_eco(slew_margin)   10
set function_eco(cap_margin)    10
