# ------------------------------------------------------------------
# kasolite_ras_pdk.toml
# Sign-off configuration of release 1.4, the block at 0.1.4
# ------------------------------------------------------------------

include = "signoff/kasolite_ras_pdk.limits.toml"
design  = "designs/kasolite_ras_metal_eco.json"

# Release 1.4 is release 1.3's layout, copied into its own build folder by `make pdk133-layout`.
# The reference netlist is release 1.3's, synthesized from the patched RTL.
# ==================================================================
# Files
# ==================================================================
[files]
synth = "build/metal/synth/kasolite_ras.v"
def   = "build/pdk133/flow/final/kasolite_ras.def"
gds   = "build/pdk133/flow/final/kasolite_ras.gds"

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
# Release 1.3 passes at revision 0.1.4 at every corner and mode (runs/035_pdk_timing.rst), so release
# 1.4 keeps its layout whole. The start is release 1.3's DEF written into an OpenROAD database, because
# a start whose bytes equal the final DEF's is refused as the final layout itself.
[frozen]
start  = "build/pdk133/flow/start/kasolite_ras.odb"
keep   = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.4 is release 1.3's layout signed off again at the PDK's cell library"

# ==================================================================
# Faults
# ==================================================================
# The setup uncertainty is raised by release 1.3's slow setup slack at revision 0.1.3 (0.522 ns) less
# half the shift to revision 0.1.4 (0.195 ns), so the layout passes at 0.1.3 and fails at 0.1.4 by
# about 0.1 ns each way. `make fault-revisions` shows it at both revisions.
[[fault]]
patch = "tests/faults/uncertainty_between_revisions_133.patch"
needs = ["build/pdk133/flow/final/kasolite_ras.def", "build/metal/synth/kasolite_ras.v"]
fails = "slack"

# One pin moved by a track, which the chip's four copies of the block do not allow.
[[fault]]
name  = "pin_moved"
build = "python3 tests/faults/move_pin.py build/pdk133/flow/final/kasolite_ras.def trap_valid"
needs = ["build/pdk133/flow/final/kasolite_ras.def", "build/pdk133/flow/start/kasolite_ras.odb"]
fails = "frozen:pins"

# Release 1.3's faults, pointed at the copy. One bit's feedback is moved to the output that took its
# read and copy loads, so that any write of another configuration register inverts it.
[[fault]]
name  = "feedback_on_other_output"
build = "python3 tests/faults/feedback_on_other_output.py build/pdk133/flow/final/kasolite_ras.def build/pdk133/flow/reports/metal_eco.rpt"
needs = ["build/pdk133/flow/final/kasolite_ras.def", "build/pdk133/flow/reports/metal_eco.rpt"]
fails = "equiv"

# The same fault in the patched RTL. The bench's copy of the project lacks files of over 1 MB, so the
# fault names the expected words of case blanking_orders, without which the passes run fails unfaulted.
[[fault]]
patch = "tests/faults/blank_feedback_inverted.patch"
needs = ["build/metal/src/tests/cases/blanking_orders/expect.hex"]
fails = "bench:run/test=reset_axi"

# A fill cell is swapped with the one-site fill beside it, which no change of release 1.4 may do.
[[fault]]
name  = "fill_cell_moved"
build = "python3 tests/faults/move_fill_cell.py build/pdk133/flow/final/kasolite_ras.def"
needs = ["build/pdk133/flow/final/kasolite_ras.def", "build/pdk133/flow/start/kasolite_ras.odb"]
fails = "frozen:base_layers"
