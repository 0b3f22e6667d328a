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
