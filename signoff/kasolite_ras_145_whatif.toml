# ------------------------------------------------------------------
# kasolite_ras_145_whatif.toml
# What-if timing of the release 1.3 layout under the 145 MHz grade's constraints
# ------------------------------------------------------------------
# This configuration signs nothing off. `make whatif` runs its slack group alone, so that the release
# 1.3 layout is extracted and timed as sign-off does it, at the grade's clocks and port budgets, and
# the what-if report then classifies the failing endpoints on the same parasitics
# (specification, section 11; runs/027_whatif.rst).

include = "signoff/kasolite_ras_145.limits.toml"
design  = "designs/kasolite_ras_metal_eco.json"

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
sdc  = ["constraints/func_145.sdc"]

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
