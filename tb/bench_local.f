// ------------------------------------------------------------------
// bench_local.f
// RTL, kit models and testbench for local runs
// ------------------------------------------------------------------
+define+FUNCTIONAL
tb/kasolite_ras_tb_pkg.sv
tb/sram_macro_model.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sram_256x64.sv
rtl/coverage_unit.sv
rtl/trap_input.sv
rtl/edge_walker.sv
rtl/accumulator.sv
rtl/segment_buffer.sv
rtl/pass_sequencer.sv
rtl/pass_reader.sv
rtl/beam_lane.sv
rtl/gain_store.sv
rtl/axi_regs.sv
rtl/kasolite_ras.sv
tb/kasolite_ras_tb.sv
