# ------------------------------------------------------------------
# bench.patch
# Release 1.1 testbench: BEAM_BLANK register and per-beam blanking
# ------------------------------------------------------------------
diff -ruN a/tb/bench_local.f b/tb/bench_local.f
--- a/tb/bench_local.f
+++ b/tb/bench_local.f
@@ -3,23 +3,23 @@
 // RTL, kit models and testbench for local runs
 // ------------------------------------------------------------------
 +define+FUNCTIONAL
-tb/kasolite_ras_tb_pkg.sv
-tb/sram_macro_model.sv
+build/eco/src/tb/kasolite_ras_tb_pkg.sv
+build/eco/src/tb/sram_macro_model.sv
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-rtl/clock_gate.sv
-rtl/reset_sync.sv
-rtl/sram_256x64.sv
-rtl/coverage_unit.sv
-rtl/trap_input.sv
-rtl/edge_walker.sv
-rtl/accumulator.sv
-rtl/segment_buffer.sv
-rtl/pass_sequencer.sv
-rtl/pass_reader.sv
-rtl/beam_lane.sv
-rtl/gain_store.sv
-rtl/axi_regs.sv
-rtl/kasolite_ras.sv
-tb/kasolite_ras_tb.sv
+build/eco/src/rtl/clock_gate.sv
+build/eco/src/rtl/reset_sync.sv
+build/eco/src/rtl/sram_256x64.sv
+build/eco/src/rtl/coverage_unit.sv
+build/eco/src/rtl/trap_input.sv
+build/eco/src/rtl/edge_walker.sv
+build/eco/src/rtl/accumulator.sv
+build/eco/src/rtl/segment_buffer.sv
+build/eco/src/rtl/pass_sequencer.sv
+build/eco/src/rtl/pass_reader.sv
+build/eco/src/rtl/beam_lane.sv
+build/eco/src/rtl/gain_store.sv
+build/eco/src/rtl/axi_regs.sv
+build/eco/src/rtl/kasolite_ras.sv
+build/eco/src/tb/kasolite_ras_tb.sv
diff -ruN a/tb/kasolite_ras_tb.sv b/tb/kasolite_ras_tb.sv
--- a/tb/kasolite_ras_tb.sv
+++ b/tb/kasolite_ras_tb.sv
@@ -253,6 +253,7 @@
   logic [7:0]  shadow_order;
   logic [3:0]  shadow_dir;
   logic [7:0]  shadow_cfg [PASSES];
+  logic [7:0]  shadow_blank;
   logic [3:0]  shadow_irq_enable;
   int          irq_enable_edge;
   logic [63:0] gain_shadow [256];
@@ -267,6 +268,7 @@
     shadow_order      = 8'hE4;
     shadow_dir        = 4'd0;
     shadow_irq_enable = 4'd0;
+    shadow_blank      = 8'd0;
     irq_enable_edge   = core_edge;
     for (int pass = 0; pass < PASSES; pass++) shadow_cfg[pass] = 8'd0;
   endfunction
@@ -298,6 +300,7 @@
     case (word_address)
       REG_PASS_ORDER: shadow_order = strobe_merge({24'd0, shadow_order}, data, strobes) & 32'hFF;
       REG_PASS_DIR:   shadow_dir   = strobe_merge({28'd0, shadow_dir}, data, strobes) & 32'hF;
+      REG_BEAM_BLANK: shadow_blank = strobe_merge({24'd0, shadow_blank}, data, strobes) & 32'hFF;
       REG_IRQ_ENABLE: begin
         shadow_irq_enable = strobe_merge({28'd0, shadow_irq_enable}, data, strobes) & 32'hF;
         irq_enable_edge   = core_edge;
@@ -1693,15 +1696,15 @@
   endfunction
 
   // Beam words of one pass of the segment in play, in play order.
-  task automatic pass_words_into(input int pass, input bit reverse, input logic [7:0] cfg,
+  task automatic pass_words_into(input int pass, input bit reverse, input logic [7:0] cfg, input logic [7:0] blank,
                                  input logic [63:0] edge_value, ref logic [47:0] words [$]);
     int          column;
     logic [63:0] previous;
     for (int index = 0; index < COLUMNS; index++) begin
       column   = reverse ? COLUMNS - 1 - index : index;
       previous = (column == 0) ? edge_value : play_columns[column - 1];
-      words.push_back(beam_word(play_columns[column], previous,
-                                gain_shadow[pass * ZONES + column / 8], cfg, column));
+      words.push_back(blank_lanes(beam_word(play_columns[column], previous,
+                                            gain_shadow[pass * ZONES + column / 8], cfg, column), blank));
     end
   endtask
 
@@ -1720,8 +1723,9 @@
     model_segments_started++;
   endtask
 
-  // Expected words of the strobe that is about to play.
-  task automatic expect_play();
+  // Expected words of the strobe that is about to play, with the mask
+  // that BEAM_BLANK holds unless another is given.
+  task automatic expect_play(input int blank = -1);
     int pass;
     if (play_position >= PASSES) begin
       if (auto_wait_segments && segments_known < model_segments_started + 1)
@@ -1731,7 +1735,8 @@
     pass = int'(play_order[2 * play_position +: 2]);
     for (int zone = 0; zone < ZONES; zone++)
       if (!gain_known[pass * ZONES + zone]) fault($sformatf("bench plan: gain word %0d unknown", pass * ZONES + zone));
-    pass_words_into(pass, play_dir[pass], shadow_cfg[pass], play_edge, expected_words);
+    pass_words_into(pass, play_dir[pass], shadow_cfg[pass], (blank < 0) ? shadow_blank : 8'(blank), play_edge,
+                    expected_words);
     label_pass(play_position, pass, play_dir[pass]);
     play_position++;
   endtask
@@ -1896,11 +1901,19 @@
     $fclose(handle);
   endtask
 
+  // Release 1.1 reads the vectors of the patched copy, from the
+  // project's root.
+  function automatic string cases_folder();
+    string folder;
+    if (!$value$plusargs("cases=%s", folder)) folder = "build/eco/src/tests/cases";
+    return folder;
+  endfunction
+
   task automatic load_case(input string name, output bit loaded);
     string base;
     bit    found;
     bit    any;
-    base   = {"tests/cases/", name, "/"};
+    base   = {cases_folder(), "/", name, "/"};
     loaded = 1'b0;
     any    = 1'b0;
 
@@ -1948,7 +1961,7 @@
     foreach (file_items[index]) case_final.push_back(file_items[index][47:0]);
 
     if (!any) begin
-      fault($sformatf("test case %s not found under tests/cases", name));
+      fault($sformatf("test case %s not found under %s", name, cases_folder()));
       return;
     end
     if (case_expect.size() % PASS_CYCLES != 0)
@@ -2089,7 +2102,7 @@
   // Reading registers as a group
   // ==================================================================
 
-  localparam int REGISTER_COUNT = 17;
+  localparam int REGISTER_COUNT = 18;
 
   function automatic logic [11:0] register_address(int index);
     return 12'(4 * index);
@@ -2105,6 +2118,7 @@
     for (int pass = 0; pass < PASSES; pass++)
       reg_expect(REG_PASS_CFG0 + 12'(4 * pass), {24'd0, shadow_cfg[pass]}, $sformatf("PASS_CFG%0d %s", pass, when));
     reg_expect(REG_IRQ_ENABLE, {28'd0, shadow_irq_enable}, {"IRQ_ENABLE ", when});
+    reg_expect(REG_BEAM_BLANK, {24'd0, shadow_blank}, {"BEAM_BLANK ", when});
   endtask
 
   task automatic expect_core_registers_clear(input string when);
@@ -2125,6 +2139,7 @@
     for (int pass = 0; pass < PASSES; pass++)
       reg_expect(REG_PASS_CFG0 + 12'(4 * pass), 32'd0, $sformatf("PASS_CFG%0d %s", pass, when));
     reg_expect(REG_IRQ_ENABLE, 32'd0, {"IRQ_ENABLE ", when});
+    reg_expect(REG_BEAM_BLANK, 32'd0, {"BEAM_BLANK ", when});
   endtask
 
   // irq follows EVENTS and IRQ_ENABLE within two clk_axi cycles.
@@ -2157,11 +2172,21 @@
     return {passes[3][1:0], passes[2][1:0], passes[1][1:0], passes[0][1:0]};
   endfunction
 
+  // A mask of a few beams, never none and never all.
+  function automatic logic [7:0] random_mask();
+    logic [7:0] mask;
+    mask = 8'(random_next() & random_next());
+    if (mask == 8'h00) mask = 8'h01 << random_below(8);
+    if (mask == 8'hFF) mask = 8'hEF;
+    return mask;
+  endfunction
+
   task automatic config_random();
     reg_write(REG_PASS_ORDER, {24'd0, random_order()});
     reg_write(REG_PASS_DIR, random_next() & 32'hF);
     for (int pass = 0; pass < PASSES; pass++)
       reg_write(REG_PASS_CFG0 + 12'(4 * pass), (random_next() & 32'hFF) | 32'h1);
+    reg_write(REG_BEAM_BLANK, {24'd0, random_mask()});
   endtask
 
   // A trapezoid over a few whole columns, full height, for short renders.
@@ -2281,6 +2306,8 @@
         play_positions(1, spacing);
         if (random_below(2) == 0)
           reg_write(REG_PASS_CFG0 + 12'(4 * random_below(4)), random_next() & 32'hFF);
+        if (random_below(3) == 0)
+          reg_write(REG_BEAM_BLANK, random_next());
       end
     end
     wait_expected_drained(3 * PASS_CYCLES);
@@ -2308,7 +2335,7 @@
     int          pass;
     int          last;
 
-    names = '{"passes", "edge_column"};
+    names = '{"passes", "edge_column", "blanking", "blanking_orders"};
     run_case_list(names, 0, 1);
 
     note("pass settings of the bench");
@@ -2363,6 +2390,7 @@
         if (position + 1 < 24) begin
           pass = (slot == 3) ? int'(orders[segment + 1][1:0]) : int'(orders[segment][2 * (slot + 1) +: 2]);
           reg_write(REG_PASS_CFG0 + 12'(4 * pass), {24'd0, settings[position + 1]});
+          reg_write(REG_BEAM_BLANK, {24'd0, random_mask()});
         end
         if (slot == 3 && segment + 2 <= 5) wait_segments(segment + 2);
 
@@ -2432,9 +2460,9 @@
     end
     old_words.delete();
     new_words.delete();
-    pass_words_into(0, 1'b1, cfg, play_edge, old_words);
+    pass_words_into(0, 1'b1, cfg, shadow_blank, play_edge, old_words);
     for (zone = 0; zone < ZONES; zone++) gain_shadow[zone] = new_row[zone];
-    pass_words_into(0, 1'b1, cfg, play_edge, new_words);
+    pass_words_into(0, 1'b1, cfg, shadow_blank, play_edge, new_words);
     for (zone = 0; zone < ZONES; zone++) gain_shadow[zone] = old_row[zone];
     label_pass(play_position, 0, play_dir[0]);
     play_position++;
@@ -2741,6 +2769,105 @@
                     outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5], outcome[6],
                     outcome[7], outcome[8], outcome[9], outcome[10], outcome[11], outcome[12], outcome[13],
                     outcome[14], outcome[15], outcome[16], outcome[17], outcome[18], outcome[19]));
+
+    test_blank_against_strobes();
+  endtask
+
+  // ------------------------------------------------------------------
+  // BEAM_BLANK written against a strobe
+  // ------------------------------------------------------------------
+
+  // A register write requested at an AXI stimulus point is taken at the
+  // next clk_axi edge and performed at the one after, where axi_bvalid
+  // rises. A pass takes the mask that BEAM_BLANK holds at the edge after
+  // its strobe is sampled, so a strobe sampled offset cycles from that
+  // edge gets the new mask for offset >= 0 and the old one before.
+  localparam int WRITE_PERFORMED = 4;
+
+  task automatic blank_against_strobe(input int offset);
+    logic [7:0] old_blank;
+    logic [7:0] new_blank;
+    logic [1:0] response;
+    bit         completed;
+    int         request_edge;
+    int         perform_edge;
+    int         strobe_edge;
+    int         ignored_edge;
+    int         bvalid_edge;
+
+    old_blank = shadow_blank;
+    new_blank = old_blank ^ random_mask();
+    expect_play((offset >= 0) ? new_blank : old_blank);
+
+    lock_write_channel();
+    request_edge = core_edge;
+    perform_edge = request_edge + WRITE_PERFORMED;
+    strobe_edge  = perform_edge + offset;
+    ignored_edge = max_int(strobe_edge, perform_edge) + 1;
+    bvalid_edge  = -1;
+    axi_write_start(REG_BEAM_BLANK, {24'd0, new_blank}, 4'hF, 0, 0, 0);
+
+    // the strobe that plays, then one that is ignored just after the
+    // mask has changed
+    while (core_edge < ignored_edge) begin
+      scan_start = 1'b0;
+      if (core_edge == strobe_edge - 1 || core_edge == ignored_edge - 1) begin
+        strobe_mark();
+        scan_start = 1'b1;
+      end
+      core_step();
+      if (bvalid_edge < 0 && axi_bvalid === 1'b1) bvalid_edge = core_edge;
+    end
+    scan_start = 1'b0;
+    axi_write_finish(response, completed);
+    write_channel_busy = 1'b0;
+    check(completed && response === RESP_OKAY, "BEAM_BLANK write against a strobe");
+    check(bvalid_edge == perform_edge,
+          $sformatf("BEAM_BLANK write requested at edge %0d: axi_bvalid rose at edge %0d, expected %0d",
+                    request_edge, bvalid_edge, perform_edge));
+    shadow_write(REG_BEAM_BLANK, {24'd0, new_blank}, 4'hF);
+    wait_until_edge(strobe_edge + PASS_CYCLES + 4);
+  endtask
+
+  // The write meets the strobe from three cycles before the edge at
+  // which it is performed to two after, so both phases of clk_axi
+  // are covered. An underrun with a new mask follows, and the next
+  // segment plays with that mask.
+  task automatic test_blank_against_strobes();
+    logic [31:0] errors_before;
+    logic [31:0] underruns_before;
+    int          trials;
+
+    note("BEAM_BLANK written against strobes");
+    start_clean();
+    gains_write_random();
+    config_random();
+    for (int segment = 0; segment < 2; segment++) make_random_segment(2, 32, 4, 1'b1);
+    send_built_words();
+    wait_segments(2);
+    link_wait_done(2000);
+    reg_read(REG_STROBE_ERRORS, errors_before);
+    reg_read(REG_UNDERRUNS, underruns_before);
+
+    trials = 0;
+    for (int offset = -3; offset <= 2; offset++) begin
+      blank_against_strobe(offset);
+      trials++;
+    end
+    play_positions(PASSES - play_position, PASS_CYCLES);
+    wait_expected_drained(2 * PASS_CYCLES);
+    reg_expect(REG_STROBE_ERRORS, errors_before + trials, "STROBE_ERRORS after the strobes against BEAM_BLANK");
+
+    reg_write(REG_BEAM_BLANK, {24'd0, shadow_blank ^ random_mask()});
+    strobe_now();
+    core_steps(30);
+    reg_expect(REG_UNDERRUNS, underruns_before + 1, "UNDERRUNS after a strobe with a new mask and no segment");
+    make_random_segment(2, 32, 4, 1'b1);
+    send_built_words();
+    wait_segments(3);
+    play_positions(PASSES, PASS_CYCLES);
+    wait_expected_drained(2 * PASS_CYCLES);
+    reg_expect(REG_BEAM_BLANK, {24'd0, shadow_blank}, "BEAM_BLANK after the strobes");
   endtask
 
   // ==================================================================
@@ -2761,9 +2888,10 @@
     int          changes;
     int          render_first;
     int          render_second;
-    logic [11:0] writable [7];
-    logic [31:0] masks [7];
+    logic [11:0] writable [8];
+    logic [31:0] masks [8];
     logic [11:0] unmapped [7];
+    logic [31:0] single;
     logic [63:0] old_word;
 
     // reset values while the buffers clear
@@ -2783,9 +2911,9 @@
 
     // every writable register
     writable = '{REG_PASS_ORDER, REG_PASS_DIR, REG_PASS_CFG0, REG_PASS_CFG0 + 12'd4, REG_PASS_CFG0 + 12'd8,
-                 REG_PASS_CFG0 + 12'd12, REG_IRQ_ENABLE};
-    masks    = '{32'hFF, 32'hF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'hF};
-    for (int index = 0; index < 7; index++) begin
+                 REG_PASS_CFG0 + 12'd12, REG_IRQ_ENABLE, REG_BEAM_BLANK};
+    masks    = '{32'hFF, 32'hF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'hF, 32'hFF};
+    for (int index = 0; index < 8; index++) begin
       reg_write(writable[index], 32'hFFFF_FFFF);
       reg_expect(writable[index], masks[index], $sformatf("register %h after writing ones", writable[index]));
       for (int trial = 0; trial < 3; trial++) begin
@@ -2797,7 +2925,23 @@
       reg_expect(writable[index], 32'h0, $sformatf("register %h after writing zero", writable[index]));
     end
 
+    // each bit of BEAM_BLANK alone set and alone clear
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      single = 32'h1 << bit_index;
+      reg_write(REG_BEAM_BLANK, single);
+      reg_expect(REG_BEAM_BLANK, single & 32'hFF, $sformatf("BEAM_BLANK after writing bit %0d", bit_index));
+      reg_write(REG_BEAM_BLANK, ~single);
+      reg_expect(REG_BEAM_BLANK, ~single & 32'hFF, $sformatf("BEAM_BLANK after writing all but bit %0d", bit_index));
+    end
+
     // byte strobes
+    reg_write(REG_BEAM_BLANK, 32'h0000_00C3);
+    reg_write_strobes(REG_BEAM_BLANK, 32'hFFFF_FF3C, 4'hE);
+    reg_expect(REG_BEAM_BLANK, 32'hC3, "BEAM_BLANK after a write without byte 0");
+    reg_write_strobes(REG_BEAM_BLANK, 32'hFFFF_FF3C, 4'h0);
+    reg_expect(REG_BEAM_BLANK, 32'hC3, "BEAM_BLANK after a write with no strobe");
+    reg_write_strobes(REG_BEAM_BLANK, 32'h0000_005A, 4'h1);
+    reg_expect(REG_BEAM_BLANK, 32'h5A, "BEAM_BLANK after a write of byte 0");
     reg_write(REG_PASS_CFG0 + 12'd4, 32'h0);
     reg_write_strobes(REG_PASS_CFG0 + 12'd4, 32'hFFFF_FF5A, 4'h0);
     reg_expect(REG_PASS_CFG0 + 12'd4, 32'h0, "PASS_CFG1 after a write with no strobe");
@@ -2818,7 +2962,7 @@
     reg_write(REG_SEGMENTS, random_next());
     reg_write(REG_RENDER_LAST, random_next());
     reg_write(REG_CTRL, 32'hFFFF_FFFE);
-    unmapped = '{12'h044, 12'h048, 12'h04C, 12'h080, 12'h100, 12'h400, 12'h7FC};
+    unmapped = '{12'h048, 12'h04C, 12'h050, 12'h080, 12'h100, 12'h400, 12'h7FC};
     foreach (unmapped[index]) begin
       reg_expect(unmapped[index], 32'h0, "an unmapped address");
       reg_write(unmapped[index], random_next());
@@ -2916,11 +3060,14 @@
     check(completed && response === RESP_SLVERR, $sformatf("gain write in the core reset: response %0d", response));
     reg_write(REG_PASS_CFG0, 32'h5C);
     reg_expect(REG_PASS_CFG0, 32'h5C, "PASS_CFG0 written in the core reset");
+    reg_write(REG_BEAM_BLANK, 32'h24);
+    reg_expect(REG_BEAM_BLANK, 32'h24, "BEAM_BLANK written in the core reset");
     reg_expect(REG_STATUS, STATUS_IN_RESET, "STATUS late in the core reset");
     rst_core_n = 1'b1;
     model_core_reset();
     wait_all_empty();
     gain_expect(5, old_word);
+    reg_expect(REG_BEAM_BLANK, 32'h24, "BEAM_BLANK after the core reset");
 
     // render figures, and the clear by a write of RENDER_MAX
     build_words.push_back(segment_end_word(random_word128()));
@@ -3364,10 +3511,13 @@
   // ==================================================================
 
   task automatic test_reset_core();
+    logic [1:0] response;
+    bit         completed;
     start_clean();
     gains_write_random();
     reg_write(REG_PASS_ORDER, PASS_ORDER_RESET);
     reg_write(REG_IRQ_ENABLE, 32'hF);
+    reg_write(REG_BEAM_BLANK, 32'h81);
 
     // core reset in mid-traffic: one segment playing, one rendering
     for (int segment = 0; segment < 3; segment++) make_random_segment(2, 32, 4, 1'b1);
@@ -3390,23 +3540,33 @@
     wait_all_empty();
     gains_expect_all();
 
-    // a case of the model after the core reset alone
+    // a case of the model after the core reset alone, which expects
+    // the reset values of the configuration
+    reg_write(REG_BEAM_BLANK, 32'h0);
     run_case("reset_traffic", 0, 1, 1'b1);
     reg_expect(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE kept through the case");
     config_random();
     gains_write_random();
 
-    // link word and strobe in the first cycle after the reset
+    // link word, strobe and BEAM_BLANK write in the first cycle after
+    // the reset, which ends at a clk_axi stimulus point
     make_random_segment(2, 32, 4, 1'b1);
     queue_built_words();
-    core_align();
+    axi_align();
     rst_core_n = 1'b0;
     core_steps(8);
     rst_core_n = 1'b1;
     model_core_reset();
     for (int index = 0; index < link_queue.size(); index++) model_take_word(link_queue[index]);
+    lock_write_channel();
+    axi_write_start(REG_BEAM_BLANK, 32'h0000_0042, 4'hF, 0, 0, 0);
     link_start();
     strobe_now();
+    axi_write_finish(response, completed);
+    write_channel_busy = 1'b0;
+    check(completed && response === RESP_OKAY, "BEAM_BLANK write in the first cycle after the core reset");
+    shadow_write(REG_BEAM_BLANK, 32'h42, 4'hF);
+    reg_expect(REG_BEAM_BLANK, 32'h42, "BEAM_BLANK written in the first cycle after the core reset");
     core_steps(20);
     reg_expect(REG_UNDERRUNS, 32'd0, "UNDERRUNS after a strobe in the first cycle after the core reset, which is lost");
     wait_segments(1);
@@ -3442,6 +3602,7 @@
     logic [47:0] written [$];
     logic [47:0] cleared [$];
     logic [7:0]  cfg_written;
+    logic [7:0]  blank_written;
     int          pass_written;
     int          pass_cleared;
     int          strobe_edge;
@@ -3460,17 +3621,19 @@
         model_begin_segment();
       end
       pass_written = int'(play_order[2 * play_position +: 2]);
-      cfg_written  = random_next() | 8'h01;
+      cfg_written   = random_next() | 8'h01;
+      blank_written = random_mask();
       reg_write(REG_PASS_CFG0 + 12'(4 * pass_written), {24'd0, cfg_written});
+      reg_write(REG_BEAM_BLANK, {24'd0, blank_written});
       written.delete();
       cleared.delete();
-      pass_words_into(pass_written, play_dir[pass_written], cfg_written, play_edge, written);
+      pass_words_into(pass_written, play_dir[pass_written], cfg_written, blank_written, play_edge, written);
       if (new_segment) begin
         pass_cleared = int'(PASS_ORDER_RESET[2 * play_position +: 2]);
-        pass_words_into(pass_cleared, 1'b0, 8'd0, play_edge, cleared);
+        pass_words_into(pass_cleared, 1'b0, 8'd0, 8'd0, play_edge, cleared);
       end else begin
         pass_cleared = pass_written;
-        pass_words_into(pass_cleared, play_dir[pass_cleared], 8'd0, play_edge, cleared);
+        pass_words_into(pass_cleared, play_dir[pass_cleared], 8'd0, 8'd0, play_edge, cleared);
       end
 
       label_pass(play_position, pass_written, play_dir[pass_written]);
@@ -3580,6 +3743,21 @@
     shadow_write(REG_PASS_CFG0 + 12'd4, 32'h6D, 4'hF);
     reg_expect(REG_PASS_CFG0 + 12'd4, 32'h6D, "PASS_CFG1 written in the first cycle after the AXI reset");
 
+    // BEAM_BLANK in the first cycle after the AXI reset, then a pass
+    axi_align();
+    rst_axi_n = 1'b0;
+    core_steps(8);
+    rst_axi_n = 1'b1;
+    shadow_axi_reset();
+    lock_write_channel();
+    axi_write_raw(REG_BEAM_BLANK, 32'h0000_0069, 4'hF, 0, 0, 0, response, completed);
+    write_channel_busy = 1'b0;
+    check(completed && response === RESP_OKAY, "BEAM_BLANK write in the first cycle after the AXI reset");
+    shadow_write(REG_BEAM_BLANK, 32'h69, 4'hF);
+    reg_expect(REG_BEAM_BLANK, 32'h69, "BEAM_BLANK written in the first cycle after the AXI reset");
+    play_positions(1, PASS_CYCLES);
+    wait_expected_drained(2 * PASS_CYCLES);
+
     // the reset in each cycle of gain accesses and around a strobe
     sweep_axi_reset_gain(1'b1);
     sweep_axi_reset_gain(1'b0);
@@ -3631,7 +3809,8 @@
 
   // Both resets for exactly 8 cycles of clk_core, 4 of clk_axi, with a
   // link word, a strobe, a write and a read in the first cycle after.
-  task automatic reset_both_minimum_with_accesses(input string when);
+  task automatic reset_both_minimum_with_accesses(input string when, input logic [11:0] first_address,
+                                                  input logic [31:0] first_data);
     logic [1:0]  response;
     logic [1:0]  read_response;
     logic [31:0] data;
@@ -3659,7 +3838,7 @@
     link_start();
     lock_write_channel();
     lock_read_channel();
-    axi_write_start(REG_PASS_CFG0, 32'h2B, 4'hF, 0, 0, 0);
+    axi_write_start(first_address, first_data, 4'hF, 0, 0, 0);
     axi_read_start(REG_ID, 0);
     strobe_now();
     axi_write_finish(response, completed);
@@ -3669,14 +3848,10 @@
     check(completed && response === RESP_OKAY, {"write in the first cycle after both resets ", when});
     check(read_completed && read_response === RESP_OKAY && data === ID_VALUE,
           $sformatf("read in the first cycle after both resets %s: %h", when, data));
-    shadow_write(REG_PASS_CFG0, 32'h2B, 4'hF);
+    shadow_write(first_address, first_data, 4'hF);
 
-    reg_expect(REG_PASS_ORDER, PASS_ORDER_RESET, {"PASS_ORDER after both resets ", when});
-    reg_expect(REG_PASS_DIR, 32'd0, {"PASS_DIR after both resets ", when});
-    reg_expect(REG_PASS_CFG0, 32'h2B, {"PASS_CFG0 after both resets ", when});
-    for (int pass = 1; pass < PASSES; pass++)
-      reg_expect(REG_PASS_CFG0 + 12'(4 * pass), 32'd0, $sformatf("PASS_CFG%0d after both resets %s", pass, when));
-    reg_expect(REG_IRQ_ENABLE, 32'd0, {"IRQ_ENABLE after both resets ", when});
+    // reset values but for the register written first
+    expect_config_registers({"after both resets ", when});
     reg_expect(REG_UNDERRUNS, 32'd0, {"UNDERRUNS after a strobe in the first cycle after both resets, which is lost ", when});
     reg_expect(REG_STROBE_ERRORS, 32'd0, {"STROBE_ERRORS after both resets ", when});
     reg_expect(REG_DROP_COUNT, 32'd0, {"DROP_COUNT after both resets ", when});
@@ -3690,7 +3865,7 @@
     // random inputs with both resets high; nothing is judged yet
     inputs_idle();
     random_inputs(48);
-    reset_both_minimum_with_accesses("from a random start");
+    reset_both_minimum_with_accesses("from a random start", REG_PASS_CFG0, 32'h2B);
     gains_write_random();
     play_positions(4, PASS_CYCLES);
     wait_expected_drained(2 * PASS_CYCLES);
@@ -3703,7 +3878,7 @@
     wait_segments(1);
     play_positions(1, PASS_CYCLES);
     core_steps(100);
-    reset_both_minimum_with_accesses("in mid-traffic");
+    reset_both_minimum_with_accesses("in mid-traffic", REG_BEAM_BLANK, 32'hFFFF_FF5A);
     gains_expect_all();
     play_positions(4, PASS_CYCLES);
     wait_expected_drained(2 * PASS_CYCLES);
@@ -3719,7 +3894,9 @@
   initial begin : watchdog
     int limit;
     #1;
-    limit = 150000;
+    // The 192 passes of blanking_orders take the passes run past 150,000
+    // cycles, so it gets a limit of its own.
+    limit = (test_name == "passes") ? 300000 : 150000;
     void'($value$plusargs("watchdog=%d", limit));
     repeat (limit) @(posedge clk_core);
     fault($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
diff -ruN a/tb/kasolite_ras_tb_pkg.sv b/tb/kasolite_ras_tb_pkg.sv
--- a/tb/kasolite_ras_tb_pkg.sv
+++ b/tb/kasolite_ras_tb_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [11:0] REG_SEGMENTS      = 12'h038;
   localparam logic [11:0] REG_RENDER_LAST   = 12'h03C;
   localparam logic [11:0] REG_RENDER_MAX    = 12'h040;
+  localparam logic [11:0] REG_BEAM_BLANK    = 12'h044;
   localparam logic [11:0] REG_GAIN          = 12'h800;
 
   localparam logic [31:0] ID_VALUE          = 32'h4B52_4153;
@@ -32,6 +33,7 @@
   localparam logic [1:0]  RESP_SLVERR       = 2'd2;
 
   localparam int EVENT_UNDERRUN = 0;
+  localparam int EVENT_STROBE   = 1;
   localparam int EVENT_DROP     = 2;
   localparam int EVENT_SEGMENT  = 3;
 
@@ -285,6 +287,13 @@
     return word;
   endfunction
 
+  // A blanked lane presents 0 in every word of its pass.
+  function automatic logic [47:0] blank_lanes(logic [47:0] word, logic [7:0] blank);
+    for (int beam = 0; beam < BEAMS; beam++)
+      if (blank[beam]) word[6*beam +: 6] = 6'd0;
+    return word;
+  endfunction
+
   // ==================================================================
   // Macro ports
   // ==================================================================
