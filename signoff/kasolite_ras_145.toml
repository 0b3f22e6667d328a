# ------------------------------------------------------------------
# kasolite_ras_145.toml
# Sign-off configuration of release 2.0, the 145 MHz grade
# ------------------------------------------------------------------

include = "signoff/kasolite_ras_145.limits.toml"
design  = "designs/kasolite_ras_145.json"

# ==================================================================
# Files
# ==================================================================
[files]
synth = "build/g145/flow/synth/kasolite_ras.v"
def   = "build/g145/flow/final/kasolite_ras.def"
gds   = "build/g145/flow/final/kasolite_ras.gds"

# ==================================================================
# Macros
# ==================================================================
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "build/g145/src/tb/sram_macro_model.sv"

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
# The grade drops into the chip floorplan of release 1.x: it keeps the ports, pins, pin order and
# outline of release 1.3 (specification, section 11.3).
[frozen]
start  = "build/metal/flow/final/kasolite_ras.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade keeps the footprint and pins of release 1.3 so that it drops into the same chip floorplan"

# ==================================================================
# Faults
# ==================================================================
# The early forwarding select leaves out the sum of two cycles back, so an update takes a stale word.
# The bench's copy of the project lacks files of over 1 MB, so the fault names the expected words of
# case blanking_orders, without which the passes run fails unfaulted.
[[fault]]
patch = "tests/faults/g145_forward_distance_two.patch"
needs = ["build/g145/src/tests/cases/blanking_orders/expect.hex"]
fails = "bench:run/test=accumulator,cases=cases"

# One pin moved by a track, which the drop-in into the release 1.x floorplan does not allow.
[[fault]]
name  = "pin_moved"
build = "python3 tests/faults/move_pin.py build/g145/flow/final/kasolite_ras.def trap_valid"
needs = ["build/g145/flow/final/kasolite_ras.def", "build/metal/flow/final/kasolite_ras.def"]
fails = "frozen:pins"
