# ------------------------------------------------------------------
# kasolite_ras.toml
# Sign-off configuration of the kasolite_ras level
# ------------------------------------------------------------------

include = "signoff/kasolite_ras.limits.toml"
design  = "design.json"

# ==================================================================
# Files
# ==================================================================
[files]
synth = "build/flow/synth/kasolite_ras.v"
def   = "build/flow/final/kasolite_ras.def"
gds   = "build/flow/final/kasolite_ras.gds"

# ==================================================================
# Macros
# ==================================================================
# The bench's model wraps the kit's functional core and hands each access to the bench, which
# checks the byte mask of every render write.
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/sram_macro_model.sv"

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
# The kit's extra DRC rules run on one core and take most of an hour at
# this size, so a working run leaves them out, as a release run does.
[decks]
extra_rules = false

# ==================================================================
# Faults
# ==================================================================
[[fault]]
patch = "tests/faults/forward_store_short.patch"
fails = "bench:run/test=accumulator"

[[fault]]
patch = "tests/faults/edge_column_kept.patch"
fails = "bench:run/test=passes"

[[fault]]
patch = "tests/faults/lane_offset_from_register.patch"
fails = "bench:run/test=passes"

[[fault]]
patch = "tests/faults/read_held_behind_write.patch"
fails = "bench:run/test=throughput"

[[fault]]
patch = "tests/faults/first_pass_late.patch"
fails = "bench:run/test=passes"
