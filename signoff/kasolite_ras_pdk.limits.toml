# ------------------------------------------------------------------
# kasolite_ras_pdk.limits.toml
# Sign-off limits of release 1.4, the block on the PDK library
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 60000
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
# Fixed at RTL freeze: the routed cell area of 1,022,932 um2 and the seven macros of 652,264 um2
# at 53% utilization need 3.161 mm2 of core, or about 3.24 mm2 of die with its margins.
[[goal]]
figure = "die_area_um2"
max = 3250000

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
