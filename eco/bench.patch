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
@@ -2578,6 +2606,7 @@
     bit          completed;
 
     run_case("strobes", 0, 1);
+    run_case("blanking_repeats", 0, 1);
 
     start_clean();
     gains_write_random();
@@ -2741,6 +2770,124 @@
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
+  // With window > 0, a strobe is ignored in each of the window cycles
+  // after the one that plays instead.
+  task automatic blank_against_strobe(input int offset, input int window = 0);
+    logic [7:0] old_blank;
+    logic [7:0] new_blank;
+    logic [1:0] response;
+    bit         completed;
+    int         request_edge;
+    int         perform_edge;
+    int         strobe_edge;
+    int         ignored_edge;
+    int         ignored_last;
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
+    ignored_edge = (window > 0) ? strobe_edge + 1 : max_int(strobe_edge, perform_edge) + 1;
+    ignored_last = (window > 0) ? strobe_edge + window : ignored_edge;
+    bvalid_edge  = -1;
+    axi_write_start(REG_BEAM_BLANK, {24'd0, new_blank}, 4'hF, 0, 0, 0);
+
+    // the strobe that plays, then the ignored ones after the mask has
+    // changed
+    while (core_edge < ignored_last) begin
+      scan_start = 1'b0;
+      if (core_edge == strobe_edge - 1 || (core_edge >= ignored_edge - 1 && core_edge < ignored_last)) begin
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
+  // are covered. A window of ignored strobes and one of underruns
+  // follow, each with a new mask in BEAM_BLANK while column 0 or the
+  // last columns of a pass are still on their way to the lanes. The
+  // next segment then plays with the mask of the underruns.
+  task automatic test_blank_against_strobes();
+    logic [31:0] errors_before;
+    logic [31:0] underruns_before;
+    int          ignored;
+    int          last;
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
+    ignored = 0;
+    for (int offset = -3; offset <= 2; offset++) begin
+      blank_against_strobe(offset);
+      ignored++;
+    end
+
+    // the mask changes at the edge after the latch, and a strobe is
+    // ignored in each of the 12 cycles after the strobe that plays
+    blank_against_strobe(-1, 12);
+    ignored += 12;
+
+    // a new mask during the segment's last pass, then underruns in the
+    // 12 cycles from the first strobe that is not ignored
+    play_positions(PASSES - 1 - play_position, PASS_CYCLES);
+    expect_play();
+    core_align();
+    last = core_edge;
+    strobe_now();
+    core_steps(40);
+    reg_write(REG_BEAM_BLANK, {24'd0, ~shadow_blank});
+    wait_until_edge(last + PASS_CYCLES);
+    for (int index = 0; index < 12; index++) strobe_now();
+    wait_expected_drained(2 * PASS_CYCLES);
+    reg_expect(REG_STROBE_ERRORS, errors_before + ignored, "STROBE_ERRORS after the strobes against BEAM_BLANK");
+    reg_expect(REG_UNDERRUNS, underruns_before + 12, "UNDERRUNS after strobes with a new mask and no segment");
+    make_random_segment(2, 32, 4, 1'b1);
+    send_built_words();
+    wait_segments(3);
+    play_positions(PASSES, PASS_CYCLES);
+    wait_expected_drained(2 * PASS_CYCLES);
+    reg_expect(REG_BEAM_BLANK, {24'd0, shadow_blank}, "BEAM_BLANK after the strobes");
   endtask
 
   // ==================================================================
@@ -2761,10 +2908,13 @@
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
+    bit          same_edge;
+    int          together;
 
     // reset values while the buffers clear
     reg_read(REG_STATUS, value);
@@ -2783,9 +2933,9 @@
 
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
@@ -2797,7 +2947,23 @@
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
@@ -2818,7 +2984,7 @@
     reg_write(REG_SEGMENTS, random_next());
     reg_write(REG_RENDER_LAST, random_next());
     reg_write(REG_CTRL, 32'hFFFF_FFFE);
-    unmapped = '{12'h044, 12'h048, 12'h04C, 12'h080, 12'h100, 12'h400, 12'h7FC};
+    unmapped = '{12'h048, 12'h04C, 12'h050, 12'h080, 12'h100, 12'h400, 12'h7FC};
     foreach (unmapped[index]) begin
       reg_expect(unmapped[index], 32'h0, "an unmapped address");
       reg_write(unmapped[index], random_next());
@@ -2874,6 +3040,14 @@
           $sformatf("read against a write by read offset: %0d%0d%0d%0d%0d%0d", outcome[0], outcome[1],
                     outcome[2], outcome[3], outcome[4], outcome[5]));
 
+    // BEAM_BLANK read beside its own write
+    together = 0;
+    for (int offset = 0; offset < 3; offset++) begin
+      blank_read_beside_write(offset, same_edge);
+      together += same_edge;
+    end
+    check(together > 0, "no read of BEAM_BLANK was performed in the cycle of its write");
+
     // gain window, both halves of every word
     gains_write_random();
     gains_expect_all();
@@ -2916,11 +3090,14 @@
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
@@ -3077,6 +3254,62 @@
     expect_core_registers_clear("after the RENDER_MAX sweep");
   endtask
 
+  // ------------------------------------------------------------------
+  // BEAM_BLANK read beside its write
+  // ------------------------------------------------------------------
+
+  // The read starts offset clk_axi cycles after the write. The register
+  // changes at the edge at which axi_bvalid rises, and the read takes it
+  // at the edge at which axi_rvalid rises, so a read performed at the
+  // write's edge or before returns the old value and a later one the new.
+  task automatic blank_read_beside_write(input int offset, output bit same_edge);
+    logic [7:0]  old_blank;
+    logic [7:0]  new_blank;
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [1:0]  read_response;
+    bit          completed;
+    bit          read_completed;
+    bit          read_started;
+    int          latency;
+    int          start;
+    int          bvalid_edge;
+    int          rvalid_edge;
+
+    old_blank = 8'(random_next());
+    new_blank = ~old_blank;
+    reg_write(REG_BEAM_BLANK, {24'd0, old_blank});
+    lock_write_channel();
+    lock_read_channel();
+    start        = core_edge;
+    bvalid_edge  = -1;
+    rvalid_edge  = -1;
+    read_started = 1'b0;
+    axi_write_start(REG_BEAM_BLANK, {24'd0, new_blank}, 4'hF, 0, 0, 0);
+    while (!read_started || raw_write_request || raw_read_request) begin
+      if (!read_started && core_edge >= start + 2 * offset) begin
+        axi_read_start(REG_BEAM_BLANK, 0);
+        read_started = 1'b1;
+      end
+      core_step();
+      if (bvalid_edge < 0 && axi_bvalid === 1'b1) bvalid_edge = core_edge;
+      if (rvalid_edge < 0 && axi_rvalid === 1'b1) rvalid_edge = core_edge;
+    end
+    axi_write_finish(response, completed);
+    axi_read_finish(data, read_response, latency, read_completed);
+    write_channel_busy = 1'b0;
+    read_channel_busy  = 1'b0;
+    shadow_write(REG_BEAM_BLANK, {24'd0, new_blank}, 4'hF);
+
+    same_edge = (rvalid_edge == bvalid_edge);
+    check(completed && read_completed && response === RESP_OKAY && read_response === RESP_OKAY,
+          "BEAM_BLANK read beside its write");
+    check(data === {24'd0, (rvalid_edge <= bvalid_edge) ? old_blank : new_blank},
+          $sformatf("BEAM_BLANK read at offset %0d from its write, axi_rvalid %0d edges after axi_bvalid: expected %h got %h",
+                    offset, rvalid_edge - bvalid_edge, (rvalid_edge <= bvalid_edge) ? old_blank : new_blank, data));
+    reg_expect(REG_BEAM_BLANK, {24'd0, new_blank}, "BEAM_BLANK after a read beside its write");
+  endtask
+
   // Offers the driven AW and W beats for at most limit cycles, dropping
   // each valid once its beat is taken.
   task automatic offer_write_channels(input int limit, output bit taken);
@@ -3364,16 +3597,21 @@
   // ==================================================================
 
   task automatic test_reset_core();
+    logic [1:0] response;
+    bit         completed;
     start_clean();
     gains_write_random();
     reg_write(REG_PASS_ORDER, PASS_ORDER_RESET);
     reg_write(REG_IRQ_ENABLE, 32'hF);
+    reg_write(REG_BEAM_BLANK, 32'h81);
 
-    // core reset in mid-traffic: one segment playing, one rendering
+    // core reset in mid-traffic: a pass 150 cycles in, one segment
+    // rendering
     for (int segment = 0; segment < 3; segment++) make_random_segment(2, 32, 4, 1'b1);
     send_built_words();
     wait_segments(1);
     play_positions(2, PASS_CYCLES);
+    strobe_expecting_play();
     core_steps(150);
     core_align();
     rst_core_n = 1'b0;
@@ -3390,23 +3628,43 @@
     wait_all_empty();
     gains_expect_all();
 
-    // a case of the model after the core reset alone
+    // The first pass after the reset must carry the register's mask in
+    // every word. 0x7E is the inverse of the mask that the reset cut
+    // off, so a kept copy differs in every lane and a cleared one in six.
+    reg_write(REG_BEAM_BLANK, 32'h7E);
+    make_random_segment(2, 32, 4, 1'b1);
+    send_built_words();
+    wait_segments(1);
+    play_positions(1, PASS_CYCLES);
+    wait_expected_drained(2 * PASS_CYCLES);
+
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
@@ -3442,6 +3700,7 @@
     logic [47:0] written [$];
     logic [47:0] cleared [$];
     logic [7:0]  cfg_written;
+    logic [7:0]  blank_written;
     int          pass_written;
     int          pass_cleared;
     int          strobe_edge;
@@ -3460,17 +3719,19 @@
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
@@ -3528,6 +3789,96 @@
                    matched_written, matched_cleared));
   endtask
 
+  // An AXI reset of 4 clk_axi cycles, with a write of BEAM_BLANK offered
+  // from its first cycle on (held) or from the first cycle after it, and
+  // a read of BEAM_BLANK from that cycle. The slave takes nothing while
+  // rst_axi_n is low. A read performed before or with the write returns
+  // the reset value, and a later one the written value.
+  task automatic blank_write_across_axi_reset(input bit held, input logic [7:0] value);
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [1:0]  read_response;
+    bit          read_completed;
+    bit          aw_done;
+    bit          w_done;
+    bit          aw_fire;
+    bit          w_fire;
+    int          latency;
+    int          tick;
+    int          bvalid_edge;
+    int          rvalid_edge;
+    string       when;
+
+    when = held ? "offered during the AXI reset" : "offered in the first cycle after the AXI reset";
+    reg_write(REG_BEAM_BLANK, {24'd0, ~value});
+    lock_write_channel();
+    lock_read_channel();
+    rst_axi_n = 1'b0;
+    aw_done = 1'b0;
+    w_done  = 1'b0;
+    if (held) begin
+      axi_awvalid = 1'b1;
+      axi_awaddr  = REG_BEAM_BLANK;
+      axi_wvalid  = 1'b1;
+      axi_wdata   = {24'hFFFF_FF, value};
+      axi_wstrb   = 4'hF;
+    end
+    for (int cycle = 0; cycle < 4; cycle++) begin
+      axi_step();
+      check(axi_awready !== 1'b1 && axi_wready !== 1'b1 && axi_arready !== 1'b1,
+            {"BEAM_BLANK write ", when, ": a ready output is high in the reset"});
+    end
+
+    // the first cycle after the reset
+    rst_axi_n = 1'b1;
+    shadow_axi_reset();
+    axi_awvalid = 1'b1;
+    axi_awaddr  = REG_BEAM_BLANK;
+    axi_wvalid  = 1'b1;
+    axi_wdata   = {24'hFFFF_FF, value};
+    axi_wstrb   = 4'hF;
+    axi_bready  = 1'b1;
+    axi_read_start(REG_BEAM_BLANK, 0);
+    bvalid_edge = -1;
+    rvalid_edge = -1;
+    response    = 2'bxx;
+    tick        = 0;
+    while ((!aw_done || !w_done || bvalid_edge < 0 || raw_read_request) && tick < 20) begin
+      #0;
+      aw_fire = !aw_done && axi_awready === 1'b1;
+      w_fire  = !w_done && axi_wready === 1'b1;
+      axi_step();
+      tick++;
+      if (aw_fire) begin
+        aw_done     = 1'b1;
+        axi_awvalid = 1'b0;
+      end
+      if (w_fire) begin
+        w_done     = 1'b1;
+        axi_wvalid = 1'b0;
+      end
+      if (bvalid_edge < 0 && axi_bvalid === 1'b1) begin
+        bvalid_edge = core_edge;
+        response    = axi_bresp;
+      end
+      if (rvalid_edge < 0 && axi_rvalid === 1'b1) rvalid_edge = core_edge;
+    end
+    axi_step();
+    axi_bready = 1'b0;
+    axi_idle_write();
+    axi_read_finish(data, read_response, latency, read_completed);
+    write_channel_busy = 1'b0;
+    read_channel_busy  = 1'b0;
+
+    check(bvalid_edge >= 0 && response === RESP_OKAY, {"BEAM_BLANK write ", when, ": no OKAY response"});
+    check(read_completed && read_response === RESP_OKAY &&
+          data === ((rvalid_edge <= bvalid_edge) ? 32'd0 : {24'd0, value}),
+          $sformatf("BEAM_BLANK read in the first cycle after the AXI reset, write %s: axi_rvalid %0d edges after axi_bvalid, got %h",
+                    when, rvalid_edge - bvalid_edge, data));
+    shadow_write(REG_BEAM_BLANK, {24'd0, value}, 4'hF);
+    reg_expect(REG_BEAM_BLANK, {24'd0, value}, {"BEAM_BLANK after its write ", when});
+  endtask
+
   task automatic test_reset_axi();
     logic [1:0]  response;
     logic [1:0]  read_response;
@@ -3580,6 +3931,13 @@
     shadow_write(REG_PASS_CFG0 + 12'd4, 32'h6D, 4'hF);
     reg_expect(REG_PASS_CFG0 + 12'd4, 32'h6D, "PASS_CFG1 written in the first cycle after the AXI reset");
 
+    // BEAM_BLANK written during an AXI reset and in the first cycle
+    // after one, each beside a read in that cycle, then a pass
+    blank_write_across_axi_reset(1'b1, 8'hA7);
+    blank_write_across_axi_reset(1'b0, 8'h69);
+    play_positions(1, PASS_CYCLES);
+    wait_expected_drained(2 * PASS_CYCLES);
+
     // the reset in each cycle of gain accesses and around a strobe
     sweep_axi_reset_gain(1'b1);
     sweep_axi_reset_gain(1'b0);
@@ -3631,7 +3989,8 @@
 
   // Both resets for exactly 8 cycles of clk_core, 4 of clk_axi, with a
   // link word, a strobe, a write and a read in the first cycle after.
-  task automatic reset_both_minimum_with_accesses(input string when);
+  task automatic reset_both_minimum_with_accesses(input string when, input logic [11:0] first_address,
+                                                  input logic [31:0] first_data);
     logic [1:0]  response;
     logic [1:0]  read_response;
     logic [31:0] data;
@@ -3659,7 +4018,7 @@
     link_start();
     lock_write_channel();
     lock_read_channel();
-    axi_write_start(REG_PASS_CFG0, 32'h2B, 4'hF, 0, 0, 0);
+    axi_write_start(first_address, first_data, 4'hF, 0, 0, 0);
     axi_read_start(REG_ID, 0);
     strobe_now();
     axi_write_finish(response, completed);
@@ -3669,14 +4028,10 @@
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
@@ -3690,7 +4045,7 @@
     // random inputs with both resets high; nothing is judged yet
     inputs_idle();
     random_inputs(48);
-    reset_both_minimum_with_accesses("from a random start");
+    reset_both_minimum_with_accesses("from a random start", REG_PASS_CFG0, 32'h2B);
     gains_write_random();
     play_positions(4, PASS_CYCLES);
     wait_expected_drained(2 * PASS_CYCLES);
@@ -3703,7 +4058,7 @@
     wait_segments(1);
     play_positions(1, PASS_CYCLES);
     core_steps(100);
-    reset_both_minimum_with_accesses("in mid-traffic");
+    reset_both_minimum_with_accesses("in mid-traffic", REG_BEAM_BLANK, 32'hFFFF_FF5A);
     gains_expect_all();
     play_positions(4, PASS_CYCLES);
     wait_expected_drained(2 * PASS_CYCLES);
@@ -3719,7 +4074,9 @@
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
