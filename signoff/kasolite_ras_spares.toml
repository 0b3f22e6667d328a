# ------------------------------------------------------------------
# kasolite_ras_spares.toml
# Sign-off configuration of release 1.2, the spare-cell ECO
# ------------------------------------------------------------------

include = "signoff/kasolite_ras_spares.limits.toml"
design  = "designs/kasolite_ras_eco.json"

# The function is that of release 1.1, so the patched copy, its netlist and its bench serve again.
# ==================================================================
# Files
# ==================================================================
[files]
synth = "build/eco/synth/kasolite_ras.v"
def   = "build/spares/flow/final/kasolite_ras.def"
gds   = "build/spares/flow/final/kasolite_ras.gds"

# ==================================================================
# Macros
# ==================================================================
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "build/eco/src/tb/sram_macro_model.sv"

# ==================================================================
# Modes
# ==================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==================================================================
# Scan
# ==================================================================
[[inserted]]
hold   = { dft_se = 0, dft_tm = 0 }
ports  = ["dft_si*", "dft_so*"]
stage  = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties the scan outputs low"

# ==================================================================
# Crossings
# ==================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through reset_sync in their own domain"

# ==================================================================
# Structure
# ==================================================================
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of both responses is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is 32 bits wide and the interface ignores address bits 1 and 0"

# ==================================================================
# Decks
# ==================================================================
[decks]
extra_rules = false

# ==================================================================
# Frozen
# ==================================================================
[frozen]
start  = "build/eco/flow/final/kasolite_ras.def"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the ECO adds the spare groups, named spare_<group>_<cell>, and their tie nets, named spare_<group>_low<index>; every other cell, connection and tree sink of release 1.1 stays as it was"

# ==================================================================
# Faults
# ==================================================================
# The build moves one cell of release 1.1 by one site in the copy's final layout, as a legalizer that
# was not held would.
[[fault]]
name  = "start_cell_moved"
build = "python3 tests/faults/move_start_cell.py build/spares/flow/final/kasolite_ras.def"
needs = ["build/spares/flow/final/kasolite_ras.def", "build/eco/flow/final/kasolite_ras.def"]
fails = "frozen:placement"

# ==================================================================
# ECO goals
# ==================================================================
# Bounds from the trial run of the stage (run 022), which added the 306 spare cells, needed no repair
# and routed 193 nets again: the 72 tie nets and 121 neighbours that the router ripped up. The stage
# repeats exactly at its thread count, so the margins only cover a repair that a later extraction
# might need. Thirty cells (10%) of about 15 um2 stay within the 780 um2 left under 53.5%, and the
# rip-up of neighbouring nets gets 25%, as in release 1.1. No cell of release 1.1 may move or go.
[[goal]]
figure = "cells_added"
max    = 336

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 241
