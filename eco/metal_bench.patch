# ------------------------------------------------------------------
# metal_bench.patch
# Release 1.3 testbench: BEAM_BLANK from its reset value
# ------------------------------------------------------------------
diff -ruN a/tb/bench_local.f b/tb/bench_local.f
--- a/tb/bench_local.f
+++ b/tb/bench_local.f
@@ -3,23 +3,23 @@
 // RTL, kit models and testbench for local runs
 // ------------------------------------------------------------------
 +define+FUNCTIONAL
-build/eco/src/tb/kasolite_ras_tb_pkg.sv
-build/eco/src/tb/sram_macro_model.sv
+build/metal/src/tb/kasolite_ras_tb_pkg.sv
+build/metal/src/tb/sram_macro_model.sv
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-build/eco/src/rtl/clock_gate.sv
-build/eco/src/rtl/reset_sync.sv
-build/eco/src/rtl/sram_256x64.sv
-build/eco/src/rtl/coverage_unit.sv
-build/eco/src/rtl/trap_input.sv
-build/eco/src/rtl/edge_walker.sv
-build/eco/src/rtl/accumulator.sv
-build/eco/src/rtl/segment_buffer.sv
-build/eco/src/rtl/pass_sequencer.sv
-build/eco/src/rtl/pass_reader.sv
-build/eco/src/rtl/beam_lane.sv
-build/eco/src/rtl/gain_store.sv
-build/eco/src/rtl/axi_regs.sv
-build/eco/src/rtl/kasolite_ras.sv
-build/eco/src/tb/kasolite_ras_tb.sv
+build/metal/src/rtl/clock_gate.sv
+build/metal/src/rtl/reset_sync.sv
+build/metal/src/rtl/sram_256x64.sv
+build/metal/src/rtl/coverage_unit.sv
+build/metal/src/rtl/trap_input.sv
+build/metal/src/rtl/edge_walker.sv
+build/metal/src/rtl/accumulator.sv
+build/metal/src/rtl/segment_buffer.sv
+build/metal/src/rtl/pass_sequencer.sv
+build/metal/src/rtl/pass_reader.sv
+build/metal/src/rtl/beam_lane.sv
+build/metal/src/rtl/gain_store.sv
+build/metal/src/rtl/axi_regs.sv
+build/metal/src/rtl/kasolite_ras.sv
+build/metal/src/tb/kasolite_ras_tb.sv
diff -ruN a/tb/kasolite_ras_tb.sv b/tb/kasolite_ras_tb.sv
--- a/tb/kasolite_ras_tb.sv
+++ b/tb/kasolite_ras_tb.sv
@@ -268,7 +268,7 @@
     shadow_order      = 8'hE4;
     shadow_dir        = 4'd0;
     shadow_irq_enable = 4'd0;
-    shadow_blank      = 8'd0;
+    shadow_blank      = BEAM_BLANK_RESET[7:0];
     irq_enable_edge   = core_edge;
     for (int pass = 0; pass < PASSES; pass++) shadow_cfg[pass] = 8'd0;
   endfunction
@@ -1762,10 +1762,10 @@
 
   // Plays the remaining positions of the segment in play, or a whole
   // new one, with the given strobe spacing.
-  task automatic play_positions(input int count, input int spacing);
+  task automatic play_positions(input int count, input int spacing, input int blank = -1);
     int last;
     for (int index = 0; index < count; index++) begin
-      expect_play();
+      expect_play(blank);
       core_align();
       last = core_edge;
       strobe_now();
@@ -1901,11 +1901,11 @@
     $fclose(handle);
   endtask
 
-  // Release 1.1 reads the vectors of the patched copy, from the
+  // Release 1.3 reads the vectors of its patched copy, from the
   // project's root.
   function automatic string cases_folder();
     string folder;
-    if (!$value$plusargs("cases=%s", folder)) folder = "build/eco/src/tests/cases";
+    if (!$value$plusargs("cases=%s", folder)) folder = "build/metal/src/tests/cases";
     return folder;
   endfunction
 
@@ -2139,7 +2139,7 @@
     for (int pass = 0; pass < PASSES; pass++)
       reg_expect(REG_PASS_CFG0 + 12'(4 * pass), 32'd0, $sformatf("PASS_CFG%0d %s", pass, when));
     reg_expect(REG_IRQ_ENABLE, 32'd0, {"IRQ_ENABLE ", when});
-    reg_expect(REG_BEAM_BLANK, 32'd0, {"BEAM_BLANK ", when});
+    reg_expect(REG_BEAM_BLANK, BEAM_BLANK_RESET, {"BEAM_BLANK ", when});
   endtask
 
   // irq follows EVENTS and IRQ_ENABLE within two clk_axi cycles.
@@ -2364,6 +2364,7 @@
 
     start_clean();
     gains_write_random();
+    reg_write(REG_BEAM_BLANK, 32'h0);
     reg_write(REG_PASS_ORDER, {24'd0, orders[0]});
     reg_write(REG_PASS_DIR, {28'd0, directions[0]});
     reg_write(REG_PASS_CFG0 + 12'(4 * orders[0][1:0]), {24'd0, settings[0]});
@@ -3639,8 +3640,7 @@
     wait_expected_drained(2 * PASS_CYCLES);
 
     // a case of the model after the core reset alone, which expects
-    // the reset values of the configuration
-    reg_write(REG_BEAM_BLANK, 32'h0);
+    // the reset values of the configuration and clears BEAM_BLANK
     run_case("reset_traffic", 0, 1, 1'b1);
     reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE kept through the case");
     config_random();
@@ -3680,12 +3680,20 @@
     sweep_core_reset_gain(1'b0);
     sweep_core_reset_pulses();
 
+    // The mask written before the sweeps survives one more core reset
+    // with no write after it, and the first pass after that reset must
+    // carry it in every word, although the core's copies reset to 0.
+    reset_core_only(8);
+    wait_all_empty();
+    reg_expect(REG_BEAM_BLANK, {24'd0, shadow_blank}, "BEAM_BLANK after a core reset with no write");
+
     // the memory and the next segment after the sweeps
     gains_expect_all();
     make_random_segment(2, 32, 4, 1'b1);
     send_built_words();
     wait_segments(1);
-    play_positions(4, PASS_CYCLES);
+    play_positions(1, PASS_CYCLES, shadow_blank);
+    play_positions(3, PASS_CYCLES);
     wait_expected_drained(2 * PASS_CYCLES);
     reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after the last segment");
   endtask
@@ -3728,10 +3736,10 @@
       pass_words_into(pass_written, play_dir[pass_written], cfg_written, blank_written, play_edge, written);
       if (new_segment) begin
         pass_cleared = int'(PASS_ORDER_RESET[2 * play_position +: 2]);
-        pass_words_into(pass_cleared, 1'b0, 8'd0, 8'd0, play_edge, cleared);
+        pass_words_into(pass_cleared, 1'b0, 8'd0, BEAM_BLANK_RESET[7:0], play_edge, cleared);
       end else begin
         pass_cleared = pass_written;
-        pass_words_into(pass_cleared, play_dir[pass_cleared], 8'd0, 8'd0, play_edge, cleared);
+        pass_words_into(pass_cleared, play_dir[pass_cleared], 8'd0, BEAM_BLANK_RESET[7:0], play_edge, cleared);
       end
 
       label_pass(play_position, pass_written, play_dir[pass_written]);
@@ -3872,13 +3880,79 @@
 
     check(bvalid_edge >= 0 && response === RESP_OKAY, {"BEAM_BLANK write ", when, ": no OKAY response"});
     check(read_completed && read_response === RESP_OKAY &&
-          data === ((rvalid_edge <= bvalid_edge) ? 32'd0 : {24'd0, value}),
+          data === ((rvalid_edge <= bvalid_edge) ? BEAM_BLANK_RESET : {24'd0, value}),
           $sformatf("BEAM_BLANK read in the first cycle after the AXI reset, write %s: axi_rvalid %0d edges after axi_bvalid, got %h",
                     when, rvalid_edge - bvalid_edge, data));
     shadow_write(REG_BEAM_BLANK, {24'd0, value}, 4'hF);
     reg_expect(REG_BEAM_BLANK, {24'd0, value}, {"BEAM_BLANK after its write ", when});
   endtask
 
+  // ------------------------------------------------------------------
+  // BEAM_BLANK from its reset value
+  // ------------------------------------------------------------------
+
+  // Writes each of the seven other registers behind the configuration
+  // clock gate and reads BEAM_BLANK after every one. A bit whose
+  // flip-flop took its own inverse as feedback would flip at each write.
+  task automatic blank_beside_config_writes(input string when);
+    logic [11:0] addresses [7];
+    addresses = '{REG_PASS_ORDER, REG_PASS_DIR, REG_PASS_CFG0, REG_PASS_CFG0 + 12'd4, REG_PASS_CFG0 + 12'd8,
+                  REG_PASS_CFG0 + 12'd12, REG_IRQ_ENABLE};
+    foreach (addresses[index]) begin
+      reg_write(addresses[index], random_next() | 32'h1);
+      reg_expect(REG_BEAM_BLANK, {24'd0, shadow_blank},
+                 $sformatf("BEAM_BLANK after a write of %h %s", addresses[index], when));
+    end
+  endtask
+
+  // No BEAM_BLANK write follows the AXI resets here. A reset 150 cycles
+  // into a pass leaves that pass its mask, and the passes after it are
+  // dark, also after writes of the other gated registers, until 0x5A is
+  // written. After a second reset, writes without byte 0 leave 0xFF and
+  // a partial clear lights the low four beams.
+  task automatic test_blank_from_reset();
+    logic [7:0] mask;
+    int         last;
+    note("BEAM_BLANK from its reset value");
+    for (int segment = 0; segment < 2; segment++) make_random_segment(2, 32, 4, 1'b1);
+    send_built_words();
+
+    // mask of the pass that the reset meets
+    mask = random_mask();
+    reg_write(REG_BEAM_BLANK, {24'd0, mask});
+    expect_play();
+    core_align();
+    last = core_edge;
+    strobe_now();
+    core_steps(150);
+    reset_axi_only(4);
+    expect_reset_values("after an AXI reset with no write");
+    wait_until_edge(last + PASS_CYCLES);
+    play_positions(1, PASS_CYCLES, BEAM_BLANK_RESET);
+
+    // the other gated registers, before and after a write of 0x5A
+    blank_beside_config_writes("since the AXI reset");
+    play_positions(1, PASS_CYCLES, BEAM_BLANK_RESET);
+    reg_write(REG_BEAM_BLANK, 32'h5A);
+    blank_beside_config_writes("after BEAM_BLANK 5A");
+    reg_expect(REG_BEAM_BLANK, 32'h5A, "BEAM_BLANK after the other registers");
+    play_positions(1, PASS_CYCLES, 8'h5A);
+
+    // byte 0 not written, then a partial clear
+    reset_axi_only(4);
+    reg_write_strobes(REG_BEAM_BLANK, 32'hFFFF_FF00, 4'hE);
+    reg_expect(REG_BEAM_BLANK, BEAM_BLANK_RESET, "BEAM_BLANK after a write without byte 0 since the AXI reset");
+    reg_write_strobes(REG_BEAM_BLANK, 32'h0000_0000, 4'h0);
+    reg_expect(REG_BEAM_BLANK, BEAM_BLANK_RESET, "BEAM_BLANK after a write with no strobe since the AXI reset");
+    play_positions(1, PASS_CYCLES, BEAM_BLANK_RESET);
+    reg_write(REG_BEAM_BLANK, 32'hF0);
+    reg_expect(REG_BEAM_BLANK, 32'hF0, "BEAM_BLANK after a partial clear");
+    play_positions(1, PASS_CYCLES, 8'hF0);
+    wait_expected_drained(2 * PASS_CYCLES);
+    link_wait_done(2000);
+    reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after the passes from the reset value");
+  endtask
+
   task automatic test_reset_axi();
     logic [1:0]  response;
     logic [1:0]  read_response;
@@ -3908,6 +3982,7 @@
     reg_read(REG_RENDER_LAST, value);
     check(value != 0, "RENDER_LAST cleared by the AXI reset");
     check(irq === 1'b0, "irq high after the AXI reset");
+    reg_write(REG_BEAM_BLANK, 32'h0);
     wait_until_edge(strobe_edges[strobe_edges.size() - 1] + PASS_CYCLES - 1);
     play_positions(3, PASS_CYCLES);
     wait_expected_drained(2 * PASS_CYCLES);
@@ -3954,6 +4029,8 @@
     link_wait_done(2000);
     reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after the AXI reset test");
     reg_expect(REG_STROBE_ERRORS, 32'd0, "STROBE_ERRORS after the AXI reset test");
+
+    test_blank_from_reset();
   endtask
 
   // ==================================================================
@@ -4047,6 +4124,7 @@
     random_inputs(48);
     reset_both_minimum_with_accesses("from a random start", REG_PASS_CFG0, 32'h2B);
     gains_write_random();
+    reg_write(REG_BEAM_BLANK, 32'h0);
     play_positions(4, PASS_CYCLES);
     wait_expected_drained(2 * PASS_CYCLES);
     wait_all_empty();
diff -ruN a/tb/kasolite_ras_tb_pkg.sv b/tb/kasolite_ras_tb_pkg.sv
--- a/tb/kasolite_ras_tb_pkg.sv
+++ b/tb/kasolite_ras_tb_pkg.sv
@@ -28,6 +28,7 @@
 
   localparam logic [31:0] ID_VALUE          = 32'h4B52_4153;
   localparam logic [31:0] PASS_ORDER_RESET  = 32'h0000_00E4;
+  localparam logic [31:0] BEAM_BLANK_RESET  = 32'h0000_00FF;
 
   localparam logic [1:0]  RESP_OKAY         = 2'd0;
   localparam logic [1:0]  RESP_SLVERR       = 2'd2;
