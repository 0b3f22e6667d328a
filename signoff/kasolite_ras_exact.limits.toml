# ------------------------------------------------------------------
# kasolite_ras_exact.limits.toml
# Sign-off limits of the block with exact pixel areas, at 133 MHz
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
# Planned size: the present design's 42,000 synthesized cells, plus eight pipelined dividers
# of a 51-bit area numerator by a 21-bit slope of about 4,000 cells each, and the squares and
# comparisons of four exact coverage units.
cells = 80000
related_clocks = [["clk_core", "clk_axi"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 15.04
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# Named interfaces come first, because the first entry that matches a port binds.
[[timing.port]]
name = ["trap_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_start"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

# ------------------------------------------------------------------
# Throughput and beam-word latency
# ------------------------------------------------------------------
[[goal]]
figure = "bench_render_cycles"
max = 2048

[[goal]]
figure = "bench_beam_latency"
max = 10

[[goal]]
figure = "beam_latency_spread"
value = "bench_max_beam_latency - bench_min_beam_latency"
max = 0

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# The core follows from the routed area at 53% utilization with a 3:2 aspect. The die bound
# fixed at the RTL freeze of release 1.0 does not apply, because the exact coverage units set
# the size.

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------
# Cells are timed with the installed PDK's own Liberty (revision 0.1.4), the newest
# characterization of the library, at each of the kit's three corners. The block needs
# no Liberty beyond the cells' and the kit's SRAM macros'.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = []

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = []

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = []
