# ------------------------------------------------------------------
# rtl.patch
# Release 1.1 RTL change: per-beam blanking register
# ------------------------------------------------------------------
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -33,6 +33,7 @@
   output logic [7:0]  cfg_pass_order,
   output logic [3:0]  cfg_pass_dir,
   output logic [31:0] cfg_pass_cfg,
+  output logic [7:0]  cfg_beam_blank,
   output logic        cfg_stripe_start,
   output logic [3:0]  cfg_event_clear,
   output logic        cfg_render_clear,
@@ -82,6 +83,7 @@
   localparam logic [8:0]  INDEX_SEGMENTS      = 9'd14;
   localparam logic [8:0]  INDEX_RENDER_LAST   = 9'd15;
   localparam logic [8:0]  INDEX_RENDER_MAX    = 9'd16;
+  localparam logic [8:0]  INDEX_BEAM_BLANK    = 9'd17;
 
   localparam logic [31:0] ID_VALUE            = 32'h4B52_4153;
   localparam logic [7:0]  PASS_ORDER_RESET    = 8'hE4;
@@ -271,6 +273,7 @@
   logic [3:0]  pass_dir_q;
   logic [31:0] pass_cfg_q;
   logic [3:0]  irq_enable_q;
+  logic [7:0]  beam_blank_q;
 
   logic config_write;
   logic config_clk;
@@ -283,7 +286,8 @@
       INDEX_PASS_CFG1,
       INDEX_PASS_CFG2,
       INDEX_PASS_CFG3,
-      INDEX_IRQ_ENABLE: config_write = write_byte0;
+      INDEX_IRQ_ENABLE,
+      INDEX_BEAM_BLANK: config_write = write_byte0;
       default:          config_write = 1'b0;
     endcase
   end
@@ -305,6 +309,7 @@
       pass_dir_q   <= '0;
       pass_cfg_q   <= '0;
       irq_enable_q <= '0;
+      beam_blank_q <= '0;
     end else begin
       case (write_index)
         INDEX_PASS_ORDER: pass_order_q       <= w_data_q[7:0];
@@ -314,6 +319,7 @@
         INDEX_PASS_CFG2:  pass_cfg_q[23:16]  <= w_data_q[7:0];
         INDEX_PASS_CFG3:  pass_cfg_q[31:24]  <= w_data_q[7:0];
         INDEX_IRQ_ENABLE: irq_enable_q       <= w_data_q[3:0];
+        INDEX_BEAM_BLANK: beam_blank_q       <= w_data_q[7:0];
         default:          ;
       endcase
     end
@@ -322,6 +328,7 @@
   assign cfg_pass_order = pass_order_q;
   assign cfg_pass_dir   = pass_dir_q;
   assign cfg_pass_cfg   = pass_cfg_q;
+  assign cfg_beam_blank = beam_blank_q;
 
   // ------------------------------------------------------------------
   // Pulses to the core
@@ -420,6 +427,7 @@
       INDEX_SEGMENTS:      register_value[15:0]  = status_segments;
       INDEX_RENDER_LAST:   register_value[15:0]  = status_render_last;
       INDEX_RENDER_MAX:    register_value[15:0]  = status_render_max;
+      INDEX_BEAM_BLANK:    register_value[7:0]   = beam_blank_q;
       default:             ;
     endcase
   end
diff -ruN a/rtl/beam_lane.sv b/rtl/beam_lane.sv
--- a/rtl/beam_lane.sv
+++ b/rtl/beam_lane.sv
@@ -19,6 +19,8 @@
   input  logic [7:0] lane_cur,
   input  logic [7:0] lane_prev,
   input  logic [7:0] lane_gain,
+  input  logic       lane_first,
+  input  logic       lane_blank,
 
   output logic       beam_valid,
   output logic [5:0] beam_data
@@ -123,10 +125,24 @@
   logic [6:0] dithered;
   logic [5:0] code;
   logic [5:0] beam_data_q;
+  logic       blank;
+  logic       blank_9_q;
 
   assign dithered = 7'((12'(level_q) + 12'(threshold_8_q)) >> 4);
   assign code     = dithered[6] ? 6'd63 : dithered[5:0];
 
+  // Column 0 of a pass takes the sequencer's copy of its mask as it
+  // enters stage 9, and the rest of the pass takes this stage's copy.
+  assign blank = lane_first ? lane_blank : blank_9_q;
+
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      blank_9_q <= 1'b0;
+    end else if (lane_first) begin
+      blank_9_q <= lane_blank;
+    end
+  end
+
   // The output registers run on the free clock, so the word returns to
   // 0 in the cycle after the last column although the lane gate closes.
   // They take the port reset with beam_valid, so the word is 0 at once
@@ -134,7 +150,7 @@
   always_ff @(posedge clk or negedge rst_port_n) begin
     if (!rst_port_n) begin
       beam_data_q <= 6'd0;
-    end else if (valid_8_q) begin
+    end else if (valid_8_q && !blank) begin
       beam_data_q <= code;
     end else begin
       beam_data_q <= 6'd0;
diff -ruN a/rtl/kasolite_ras.sv b/rtl/kasolite_ras.sv
--- a/rtl/kasolite_ras.sv
+++ b/rtl/kasolite_ras.sv
@@ -293,6 +293,7 @@
   logic [7:0]  cfg_pass_order;
   logic [3:0]  cfg_pass_dir;
   logic [31:0] cfg_pass_cfg;
+  logic [7:0]  cfg_beam_blank;
   logic        cfg_stripe_start;
   logic [3:0]  cfg_event_clear;
   logic        cfg_render_clear;
@@ -340,6 +341,7 @@
     .cfg_pass_order       (cfg_pass_order),
     .cfg_pass_dir         (cfg_pass_dir),
     .cfg_pass_cfg         (cfg_pass_cfg),
+    .cfg_beam_blank       (cfg_beam_blank),
     .cfg_stripe_start     (cfg_stripe_start),
     .cfg_event_clear      (cfg_event_clear),
     .cfg_render_clear     (cfg_render_clear),
@@ -379,6 +381,7 @@
   logic [3:0]  play_offset;
   logic [1:0]  play_phase_x;
   logic [1:0]  play_phase_y;
+  logic [7:0]  play_blank;
   logic [7:0]  read_even_address;
   logic [7:0]  read_odd_address;
 
@@ -393,6 +396,7 @@
     .cfg_pass_order       (cfg_pass_order),
     .cfg_pass_dir         (cfg_pass_dir),
     .cfg_pass_cfg         (cfg_pass_cfg),
+    .cfg_beam_blank       (cfg_beam_blank),
     .cfg_event_clear      (cfg_event_clear),
     .cfg_render_clear     (cfg_render_clear),
     .render_active        (render_active),
@@ -408,6 +412,7 @@
     .play_offset          (play_offset),
     .play_phase_x         (play_phase_x),
     .play_phase_y         (play_phase_y),
+    .play_blank           (play_blank),
     .read_even_address    (read_even_address),
     .read_odd_address     (read_odd_address),
     .status_buffers       (status_buffers),
@@ -510,6 +515,7 @@
   logic [3:0]  lane_offset;
   logic [1:0]  lane_phase_x;
   logic [1:0]  lane_phase_y;
+  logic        lane_first;
   logic [63:0] lane_cur;
   logic [63:0] lane_prev;
   logic [63:0] lane_gain;
@@ -534,6 +540,7 @@
     .lane_offset        (lane_offset),
     .lane_phase_x       (lane_phase_x),
     .lane_phase_y       (lane_phase_y),
+    .lane_first         (lane_first),
     .lane_cur           (lane_cur),
     .lane_prev          (lane_prev)
   );
@@ -579,6 +586,8 @@
       .lane_cur     (lane_cur[8*lane +: 8]),
       .lane_prev    (lane_prev[8*lane +: 8]),
       .lane_gain    (lane_gain[8*lane +: 8]),
+      .lane_first   (lane_first),
+      .lane_blank   (play_blank[lane]),
       .beam_valid   (lane_beam_valid[lane]),
       .beam_data    (beam_data[6*lane +: 6])
     );
diff -ruN a/rtl/pass_reader.sv b/rtl/pass_reader.sv
--- a/rtl/pass_reader.sv
+++ b/rtl/pass_reader.sv
@@ -27,6 +27,7 @@
   output logic [3:0]       lane_offset,
   output logic [1:0]       lane_phase_x,
   output logic [1:0]       lane_phase_y,
+  output logic             lane_first,
   output logic [63:0]      lane_cur,
   output logic [63:0]      lane_prev
 );
@@ -207,6 +208,7 @@
   logic [1:0] phase_y_4_q;
 
   logic       valid_5_q;
+  logic       first_5_q;
   logic [1:0] column_5_q;
   logic [3:0] offset_5_q;
   logic [1:0] phase_x_5_q;
@@ -221,6 +223,7 @@
       phase_x_4_q <= 2'd0;
       phase_y_4_q <= 2'd0;
       valid_5_q   <= 1'b0;
+      first_5_q   <= 1'b0;
       column_5_q  <= 2'd0;
       offset_5_q  <= 4'd0;
       phase_x_5_q <= 2'd0;
@@ -236,6 +239,7 @@
       end
 
       valid_5_q  <= valid_4_q;
+      first_5_q  <= first_4_q;
       column_5_q <= column_4_q;
       if (first_4_q) begin
         offset_5_q  <= offset_4_q;
@@ -245,6 +249,23 @@
     end
   end
 
+  // Column 0 marker for the lanes' blanking copies, stages 6 to 8
+  logic first_6_q;
+  logic first_7_q;
+  logic first_8_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_6_q <= 1'b0;
+      first_7_q <= 1'b0;
+      first_8_q <= 1'b0;
+    end else begin
+      first_6_q <= first_5_q;
+      first_7_q <= first_6_q;
+      first_8_q <= first_7_q;
+    end
+  end
+
   // Taps only move while a pass is in stages 3 and 4
   logic        tap_clk;
   logic [63:0] cur_4_q;
@@ -278,6 +299,7 @@
   assign lane_offset  = offset_5_q;
   assign lane_phase_x = phase_x_5_q;
   assign lane_phase_y = phase_y_5_q;
+  assign lane_first   = first_8_q;
   assign lane_cur     = cur_5_q;
   assign lane_prev    = prev_5_q;
 
diff -ruN a/rtl/pass_sequencer.sv b/rtl/pass_sequencer.sv
--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -17,6 +17,7 @@
   input  logic [7:0]  cfg_pass_order,
   input  logic [3:0]  cfg_pass_dir,
   input  logic [31:0] cfg_pass_cfg,
+  input  logic [7:0]  cfg_beam_blank,
   input  logic [3:0]  cfg_event_clear,
   input  logic        cfg_render_clear,
 
@@ -34,6 +35,7 @@
   output logic [3:0]  play_offset,
   output logic [1:0]  play_phase_x,
   output logic [1:0]  play_phase_y,
+  output logic [7:0]  play_blank,
   output logic [7:0]  read_even_address,
   output logic [7:0]  read_odd_address,
 
@@ -82,6 +84,7 @@
   logic [3:0]  play_offset_q;
   logic [1:0]  play_phase_x_q;
   logic [1:0]  play_phase_y_q;
+  logic [7:0]  play_blank_q;
   logic [1:0]  position_q;
   logic [5:0]  order_q;
   logic [3:0]  direction_q;
@@ -332,6 +335,7 @@
       play_offset_q      <= 4'd0;
       play_phase_x_q     <= 2'd0;
       play_phase_y_q     <= 2'd0;
+      play_blank_q       <= 8'd0;
       position_q         <= 2'd0;
       order_q            <= 6'd0;
       direction_q        <= 4'd0;
@@ -347,6 +351,7 @@
       play_offset_q      <= start_config[3:0];
       play_phase_x_q     <= start_config[5:4];
       play_phase_y_q     <= start_config[7:6];
+      play_blank_q       <= cfg_beam_blank;
       position_q         <= start_position;
       if (!positions_left) begin
         order_q     <= cfg_pass_order[7:2];
@@ -377,6 +382,7 @@
   assign play_offset        = play_offset_q;
   assign play_phase_x       = play_phase_x_q;
   assign play_phase_y       = play_phase_y_q;
+  assign play_blank         = play_blank_q;
   assign read_even_address  = play_column_q[8:1];
   assign read_odd_address   = play_odd_address_q;
 
