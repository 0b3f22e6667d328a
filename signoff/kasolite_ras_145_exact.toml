# ------------------------------------------------------------------
# kasolite_ras_145_exact.toml
# Sign-off configuration of the 145 MHz level with exact pixel codes
# ------------------------------------------------------------------

include = "signoff/kasolite_ras_145_exact.limits.toml"
design  = "designs/kasolite_ras_145_exact.json"

# ==================================================================
# Files
# ==================================================================
[files]
synth = "build/g145exact/flow/synth/kasolite_ras.v"
def   = "build/g145exact/flow/final/kasolite_ras.def"
gds   = "build/g145exact/flow/final/kasolite_ras.gds"

# ==================================================================
# Macros
# ==================================================================
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "build/g145exact/src/tb/sram_macro_model.sv"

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

[[allow]]
what   = "unread_input"
names  = ["trap_data[70]", "trap_data[71]", "trap_data[72]", "trap_data[73]", "trap_data[74]", "trap_data[75]",
          "trap_data[76]", "trap_data[77]", "trap_data[78]", "trap_data[79]", "trap_data[80]", "trap_data[81]",
          "trap_data[82]", "trap_data[115]", "trap_data[116]", "trap_data[117]", "trap_data[118]", "trap_data[119]",
          "trap_data[120]", "trap_data[121]", "trap_data[122]", "trap_data[123]", "trap_data[124]", "trap_data[125]",
          "trap_data[126]", "trap_data[127]"]
reason = "the inverse slope fields i_bot (bits 82:70) and i_top (bits 127:115) of the link word are no longer read, because the exact pixel area needs the slope fields alone (specification, section 2)"

# ==================================================================
# Decks
# ==================================================================
[decks]
extra_rules = false

# ==================================================================
# Frozen
# ==================================================================
# The level drops into the chip floorplan of the 133 MHz level with exact pixel codes: it keeps that
# level's ports, pins, pin order and outline.
[frozen]
start  = "build/exact/flow/final/kasolite_ras.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 145 MHz level keeps the footprint and pins of the 133 MHz level so that it drops into the same chip floorplan"

# ==================================================================
# Faults
# ==================================================================
# The early forwarding select leaves out the sum of two cycles back, so an update takes a stale word.
# The grade's patch is applied with its paths moved to build/g145exact/src. The bench's copy of the
# project lacks files of over 1 MB, so the fault names the expected words of case blanking_orders,
# without which the passes run fails unfaulted.
[[fault]]
name  = "forward_distance_two"
build = "sed 's#/build/g145/src/#/build/g145exact/src/#' tests/faults/g145_forward_distance_two.patch | patch -p1 -s"
needs = ["build/g145exact/src/tests/cases/blanking_orders/expect.hex"]
fails = "bench:run/test=accumulator,cases=cases"

# One pin moved by a track, which the drop-in into the 133 MHz level's floorplan does not allow.
[[fault]]
name  = "pin_moved"
build = "python3 tests/faults/move_pin.py build/g145exact/flow/final/kasolite_ras.def trap_valid"
needs = ["build/g145exact/flow/final/kasolite_ras.def", "build/exact/flow/final/kasolite_ras.def"]
fails = "frozen:pins"
