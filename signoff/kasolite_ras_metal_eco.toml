# ------------------------------------------------------------------
# kasolite_ras_metal_eco.toml
# Sign-off configuration of release 1.3, the metal-only ECO
# ------------------------------------------------------------------

include = "signoff/kasolite_ras_metal_eco.limits.toml"
design  = "designs/kasolite_ras_metal_eco.json"

# The reference netlist is the resynthesised release 1.3 copy. The layout keeps every cell of release
# 1.2, so its flip-flops carry the same names.
# ==================================================================
# Files
# ==================================================================
[files]
synth = "build/metal/synth/kasolite_ras.v"
def   = "build/metal/flow/final/kasolite_ras.def"
gds   = "build/metal/flow/final/kasolite_ras.gds"

# ==================================================================
# Macros
# ==================================================================
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "build/metal/src/tb/sram_macro_model.sv"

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
# Every cell, fill included, keeps its master and place, so the base layers of release 1.2 serve.
# The changed nets were routed again whole, and their old wires ran up to Metal5, so only the layers
# above Metal5 stay untouched.
[frozen]
start  = "build/spares/flow/final/kasolite_ras.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "release 1.3 changes connections and wires in Metal1 to Metal5 alone, on the base layers of release 1.2"

# ==================================================================
# Faults
# ==================================================================
# One bit's feedback is moved to the output that took its read and copy loads, so that any write of
# another configuration register inverts it.
[[fault]]
name  = "feedback_on_other_output"
build = "python3 tests/faults/feedback_on_other_output.py build/metal/flow/final/kasolite_ras.def build/metal/flow/reports/metal_eco.rpt"
needs = ["build/metal/flow/final/kasolite_ras.def", "build/metal/flow/reports/metal_eco.rpt"]
fails = "equiv"

# The same fault in the patched RTL: every write of another configuration register inverts the mask.
# The bench's copy of the project lacks files of over 1 MB, so the fault names the expected words of
# case blanking_orders, without which the passes run fails unfaulted.
[[fault]]
patch = "tests/faults/blank_feedback_inverted.patch"
needs = ["build/metal/src/tests/cases/blanking_orders/expect.hex"]
fails = "bench:run/test=reset_axi"

# A fill cell is swapped with the one-site fill beside it, which no metal change may do.
[[fault]]
name  = "fill_cell_moved"
build = "python3 tests/faults/move_fill_cell.py build/metal/flow/final/kasolite_ras.def"
needs = ["build/metal/flow/final/kasolite_ras.def", "build/spares/flow/final/kasolite_ras.def"]
fails = "frozen:base_layers"

# ==================================================================
# ECO goals
# ==================================================================
# No cell changes. The changed nets are the 32 of the stage's record (run 025): for each of the
# eight bits, the write data pin's old and new nets and both outputs of the register's flip-flop.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 32
