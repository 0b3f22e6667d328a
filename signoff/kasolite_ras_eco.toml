# ------------------------------------------------------------------
# kasolite_ras_eco.toml
# Sign-off configuration of release 1.1, the blanking ECO
# ------------------------------------------------------------------

include = ["signoff/kasolite_ras_eco.limits.toml", "signoff/kasolite_ras_eco_frozen.toml"]
design  = "designs/kasolite_ras_eco.json"

# ==================================================================
# Files
# ==================================================================
[files]
synth = "build/eco/synth/kasolite_ras.v"
def   = "build/eco/flow/final/kasolite_ras.def"
gds   = "build/eco/flow/final/kasolite_ras.gds"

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
# Faults
# ==================================================================
# Each patch changes the patched copy of the RTL in the build, which
# make eco-sources writes before the run. Sign-off copies no built file of
# over 1 MB into a fault's project, so each fault names the expected words
# of case blanking_orders, without which the passes run fails unfaulted.
[[fault]]
patch = "tests/faults/blank_from_sequencer.patch"
needs = ["build/eco/src/tests/cases/blanking_orders/expect.hex"]
fails = "bench:run/test=passes"

[[fault]]
patch = "tests/faults/blank_lanes_swapped.patch"
needs = ["build/eco/src/tests/cases/blanking_orders/expect.hex"]
fails = "bench:run/test=passes"

[[fault]]
patch = "tests/faults/blank_from_register.patch"
needs = ["build/eco/src/tests/cases/blanking_orders/expect.hex"]
fails = "bench:run/test=reset_axi"

[[fault]]
patch = "tests/faults/blank_latched_at_ignored_strobe.patch"
needs = ["build/eco/src/tests/cases/blanking_orders/expect.hex"]
fails = "bench:run/test=errors"

# ==================================================================
# ECO goals
# ==================================================================
# Bounds from the trial run of the ECO stages (run 019), which added 367 cells, removed 138, moved
# none and routed 948 nets again. The cone comparison fixes the removed cells, so they get 10% of
# margin. The repair's hold and slew buffers and the router's rip-up of neighbouring nets follow the
# extraction, so cells added and nets rerouted get 25%. No cell of release 1.0 may move.
[[goal]]
figure = "cells_added"
max    = 460

[[goal]]
figure = "cells_removed"
max    = 152

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1185
