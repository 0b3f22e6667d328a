# ------------------------------------------------------------------
# exact_rtl.patch
# Exact pixel area: coverage units, walker and link input
# ------------------------------------------------------------------
diff -ruN a/rtl/coverage_unit.sv b/rtl/coverage_unit.sv
--- a/rtl/coverage_unit.sv
+++ b/rtl/coverage_unit.sv
@@ -13,18 +13,22 @@
   input  logic [TAG_WIDTH-1:0] in_tag,
   input  logic [2:0]           in_row,
   input  logic [8:0]           in_width,
-  input  logic [12:0]          in_bot_ya,
-  input  logic [12:0]          in_bot_yb,
-  input  logic [12:0]          in_bot_inv,
-  input  logic [12:0]          in_top_ya,
-  input  logic [12:0]          in_top_yb,
-  input  logic [12:0]          in_top_inv,
+  input  logic [31:0]          in_bot_start,
+  input  logic [31:0]          in_bot_end,
+  input  logic [19:0]          in_bot_slope,
+  input  logic [31:0]          in_top_start,
+  input  logic [31:0]          in_top_end,
+  input  logic [19:0]          in_top_slope,
+  input  logic [38:0]          in_scale,
   output logic                 out_valid,
   output logic [TAG_WIDTH-1:0] out_tag,
   output logic [7:0]           out_code
 );
 
-  localparam int LATENCY = 5;
+  localparam int LATENCY = 10;
+
+  // Row height, 2^23 in units of 2^-23 pixel
+  localparam logic signed [33:0] ROW_HEIGHT = 34'sd8388608;
 
   // ------------------------------------------------------------------
   // Clock gate and valid chain
@@ -63,241 +67,339 @@
   assign out_tag   = tag_q[LATENCY-1];
 
   // ------------------------------------------------------------------
-  // Span width
-  // ------------------------------------------------------------------
-
-  logic [8:0] width_s1_q;
-  logic [8:0] width_s2_q;
-
-  always_ff @(posedge pipe_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      width_s1_q <= '0;
-      width_s2_q <= '0;
-    end else begin
-      width_s1_q <= in_width;
-      width_s2_q <= width_s1_q;
-    end
-  end
-
-  // ------------------------------------------------------------------
-  // Stages 1 to 3: lengths of each edge in the row band
+  // Stages 1 and 2: twice the area below each edge, N / m
   // ------------------------------------------------------------------
 
   // Edge 0 is the bottom edge, edge 1 the top edge.
-  logic [12:0] edge_ya          [2];
-  logic [12:0] edge_yb          [2];
-  logic [12:0] edge_inv         [2];
-  logic [8:0]  edge_rise_length [2];
-  logic [8:0]  edge_full_length [2];
-  logic [9:0]  edge_height_sum  [2];
-
-  assign edge_ya[0]  = in_bot_ya;
-  assign edge_yb[0]  = in_bot_yb;
-  assign edge_inv[0] = in_bot_inv;
-  assign edge_ya[1]  = in_top_ya;
-  assign edge_yb[1]  = in_top_yb;
-  assign edge_inv[1] = in_top_inv;
-
-  logic [13:0] row_base;
-
-  assign row_base = {3'b000, in_row, 8'h00};
+  logic [31:0] edge_start [2];
+  logic [31:0] edge_end   [2];
+  logic [19:0] edge_slope [2];
+  logic [51:0] edge_area  [2];
+  logic [19:0] edge_scale [2];
+
+  assign edge_start[0] = in_bot_start;
+  assign edge_end[0]   = in_bot_end;
+  assign edge_slope[0] = in_bot_slope;
+  assign edge_start[1] = in_top_start;
+  assign edge_end[1]   = in_top_end;
+  assign edge_slope[1] = in_top_slope;
 
   for (genvar e = 0; e < 2; e++) begin : g_edge
 
-    // Stage 1: heights in the row band
-    logic signed [12:0] ya;
-    logic signed [12:0] yb;
-    logic signed [13:0] ua;
-    logic signed [13:0] ub;
-    logic signed [13:0] low;
-    logic [12:0]        low_negated;
-    logic [12:0]        low_to_top;
-    logic [12:0]        depth;
-    logic [8:0]         ua_clamped;
-    logic [8:0]         ub_clamped;
-
-    assign ya  = edge_ya[e];
-    assign yb  = edge_yb[e];
-    assign ua  = {ya[12], ya} - row_base;
-    assign ub  = {yb[12], yb} - row_base;
-    assign low = (ya < yb) ? ua : ub;
-
-    // One multiplier serves both d0*I and d1*I. Below the band d1 is
-    // d0 + 256, so t1 follows from t0 by an addition of I, and inside or
-    // above the band d0 and t0 are 0.
-    assign low_negated = 13'(-low);
-    assign low_to_top  = 13'(14'sd256 - low);
+    // Stage 1: ends of the edge in the row band, clamped heights and the
+    // length above the band
+    // The walk adds s * w, below 2^28 in size, at the end of each span, so
+    // the end in 34 bits is its low 32 bits, with the carry of that sum and
+    // the sign of s above them, whether or not the 32-bit walk wrapped.
+    logic signed [19:0] slope;
+    logic signed [33:0] start;
+    logic [31:0]        finish_low;
+    logic               carry;
+    logic signed [33:0] finish;
+    logic signed [33:0] low;
+    logic signed [33:0] high;
+    logic               flat;
+    logic [19:0]        magnitude;
+
+    assign slope     = edge_slope[e];
+    assign start      = {{2{edge_start[e][31]}}, edge_start[e]} - $signed({8'd0, in_row, 23'd0});
+    assign finish_low = edge_end[e] - {6'd0, in_row, 23'd0};
+    assign carry      = (finish_low < start[31:0]);
+    assign finish     = {start[33:32] + {2{slope[19]}} + {1'b0, carry}, finish_low};
+    assign low       = slope[19] ? finish : start;
+    assign high      = slope[19] ? start : finish;
+    assign flat      = (slope == 20'sd0);
+    assign magnitude = slope[19] ? 20'(-slope) : slope;
+
+    logic [23:0]        low_clamped;
+    logic [23:0]        high_clamped;
+    logic signed [33:0] above_from;
+    logic [27:0]        above_length;
+    logic [27:0]        above;
+    logic [23:0]        factor_a;
+    logic [24:0]        factor_b;
+    logic [19:0]        scale;
 
     always_comb begin
       if (low < 0) begin
-        depth = low_negated;
-      end else if (low < 14'sd256) begin
-        depth = low_to_top;
-      end else begin
-        depth = '0;
-      end
-    end
-
-    // p + q is the sum of both clamped heights in either order.
-    always_comb begin
-      if (ua < 0) begin
-        ua_clamped = '0;
-      end else if (ua > 14'sd256) begin
-        ua_clamped = 9'd256;
+        low_clamped = '0;
+      end else if (low > ROW_HEIGHT) begin
+        low_clamped = 24'h800000;
       end else begin
-        ua_clamped = ua[8:0];
+        low_clamped = low[23:0];
       end
     end
 
     always_comb begin
-      if (ub < 0) begin
-        ub_clamped = '0;
-      end else if (ub > 14'sd256) begin
-        ub_clamped = 9'd256;
+      if (high < 0) begin
+        high_clamped = '0;
+      end else if (high > ROW_HEIGHT) begin
+        high_clamped = 24'h800000;
       end else begin
-        ub_clamped = ub[8:0];
+        high_clamped = high[23:0];
       end
     end
 
-    logic [12:0] depth_q;
-    logic [12:0] inv_s1_q;
-    logic        below_s1_q;
-    logic [9:0]  height_sum_s1_q;
+    // high - max(low, H) lies within 0 to m * w < 2^28 when high > H, so
+    // 28 bits of the difference hold it.
+    assign above_from   = (low > ROW_HEIGHT) ? low : ROW_HEIGHT;
+    assign above_length = high[27:0] - above_from[27:0];
+    assign above        = (high > ROW_HEIGHT) ? above_length[27:0] : 28'd0;
+
+    // A flat edge has no crossing, so its area w * a takes the multiplier
+    // in place of (b - a)(b + a), with a scale of 1.
+    assign factor_a = flat ? {15'd0, in_width} : high_clamped - low_clamped;
+    assign factor_b = flat ? {low_clamped, 1'b0} : {1'b0, high_clamped} + {1'b0, low_clamped};
+    assign scale    = flat ? 20'd1 : magnitude;
+
+    logic [23:0] factor_a_s1_q;
+    logic [24:0] factor_b_s1_q;
+    logic [27:0] above_s1_q;
+    logic [19:0] scale_s1_q;
 
     always_ff @(posedge pipe_clk or negedge rst_n) begin
       if (!rst_n) begin
-        depth_q         <= '0;
-        inv_s1_q        <= '0;
-        below_s1_q      <= 1'b0;
-        height_sum_s1_q <= '0;
+        factor_a_s1_q <= '0;
+        factor_b_s1_q <= '0;
+        above_s1_q    <= '0;
+        scale_s1_q    <= '0;
       end else begin
-        depth_q         <= depth;
-        inv_s1_q        <= edge_inv[e];
-        below_s1_q      <= low[13];
-        height_sum_s1_q <= ua_clamped + ub_clamped;
+        factor_a_s1_q <= factor_a;
+        factor_b_s1_q <= factor_b;
+        above_s1_q    <= above;
+        scale_s1_q    <= scale;
       end
     end
 
-    // Stage 2: crossing point, min(w, (d*I) >> 8)
-    logic [25:0] product;
-    logic [17:0] reach;
-    logic [8:0]  crossing;
-    logic [8:0]  inv_limited;
-
-    assign product     = depth_q * inv_s1_q;
-    assign reach       = product[25:8];
-    assign crossing    = (reach < 18'(width_s1_q)) ? reach[8:0] : width_s1_q;
-    assign inv_limited = (inv_s1_q > 13'd256) ? 9'd256 : inv_s1_q[8:0];
-
-    logic [8:0] crossing_q;
-    logic [8:0] inv_s2_q;
-    logic       below_s2_q;
-    logic [9:0] height_sum_s2_q;
+    // Stage 2: N = (b - a)(b + a) + 2H * above, at most 2^51
+    logic [51:0] area;
+
+    assign area = 52'(factor_a_s1_q) * 52'(factor_b_s1_q) + {above_s1_q, 24'd0};
+
+    logic [51:0] area_s2_q;
+    logic [19:0] scale_s2_q;
 
     always_ff @(posedge pipe_clk or negedge rst_n) begin
       if (!rst_n) begin
-        crossing_q      <= '0;
-        inv_s2_q        <= '0;
-        below_s2_q      <= 1'b0;
-        height_sum_s2_q <= '0;
+        area_s2_q  <= '0;
+        scale_s2_q <= '0;
       end else begin
-        crossing_q      <= crossing;
-        inv_s2_q        <= inv_limited;
-        below_s2_q      <= below_s1_q;
-        height_sum_s2_q <= height_sum_s1_q;
+        area_s2_q  <= area;
+        scale_s2_q <= scale_s1_q;
       end
     end
 
-    // Stage 3: t1 - t0 and w - t1
-    // Below the band t1 is min(w, t0 + I), so t1 - t0 is min(w - t0, I).
-    // I is limited to 256 in stage 2, because no span is longer.
-    logic [8:0]        remaining;
-    logic signed [9:0] excess;
-    logic [8:0]        rise_length;
-    logic [8:0]        full_length;
-
-    assign remaining = width_s2_q - crossing_q;
-    assign excess    = {1'b0, remaining} - {1'b0, inv_s2_q};
+    assign edge_area[e]  = area_s2_q;
+    assign edge_scale[e] = scale_s2_q;
 
-    always_comb begin
-      if (!below_s2_q) begin
-        rise_length = crossing_q;
-        full_length = remaining;
-      end else if (excess < 0) begin
-        rise_length = remaining;
-        full_length = '0;
-      end else begin
-        rise_length = inv_s2_q;
-        full_length = excess[8:0];
-      end
-    end
+  end
 
-    logic [8:0] rise_length_q;
-    logic [8:0] full_length_q;
-    logic [9:0] height_sum_s3_q;
+  // The product of both scales comes with the pixel, once per trapezoid.
+  logic [38:0] denominator_s1_q;
+  logic [38:0] denominator_s2_q;
 
-    always_ff @(posedge pipe_clk or negedge rst_n) begin
-      if (!rst_n) begin
-        rise_length_q   <= '0;
-        full_length_q   <= '0;
-        height_sum_s3_q <= '0;
-      end else begin
-        rise_length_q   <= rise_length;
-        full_length_q   <= full_length;
-        height_sum_s3_q <= height_sum_s2_q;
-      end
+  always_ff @(posedge pipe_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      denominator_s1_q <= '0;
+      denominator_s2_q <= '0;
+    end else begin
+      denominator_s1_q <= in_scale;
+      denominator_s2_q <= denominator_s1_q;
     end
-
-    assign edge_rise_length[e] = rise_length_q;
-    assign edge_full_length[e] = full_length_q;
-    assign edge_height_sum[e]  = height_sum_s3_q;
-
   end
 
   // ------------------------------------------------------------------
-  // Stage 4: doubled pixel area, A2_top - A2_bot
+  // Stages 3 to 5: Ntop mbot - Nbot mtop in three parts
   // ------------------------------------------------------------------
 
-  logic [18:0] top_area;
-  logic [18:0] bottom_area;
-  logic [18:0] area_difference;
-  logic [17:0] covered;
-
-  assign top_area        = {edge_full_length[1], 9'd0}
-                           + 19'(edge_rise_length[1]) * 19'(edge_height_sum[1]);
-  assign bottom_area     = {edge_full_length[0], 9'd0}
-                           + 19'(edge_rise_length[0]) * 19'(edge_height_sum[0]);
-  assign area_difference = top_area - bottom_area;
-  assign covered         = area_difference[18] ? 18'd0 : area_difference[17:0];
+  // The products are split on bits 17:0, 34:18 and 51:35 of N, one part a
+  // stage, and stage 6 adds the parts into X, which keeps each stage to
+  // two products of at most 18 x 20 bits.
+  function automatic logic signed [38:0] part_difference(input logic [17:0] top_part,
+                                                         input logic [19:0] bottom_scale,
+                                                         input logic [17:0] bottom_part,
+                                                         input logic [19:0] top_scale);
+    return $signed({1'b0, 38'(top_part) * 38'(bottom_scale)}) - $signed({1'b0, 38'(bottom_part) * 38'(top_scale)});
+  endfunction
+
+  logic signed [38:0] part0_q;
+  logic [33:0]        area_rest_q [2];
+  logic [19:0]        scale_s3_q  [2];
+  logic [38:0]        denominator_s3_q;
+
+  always_ff @(posedge pipe_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      part0_q          <= '0;
+      area_rest_q[0]   <= '0;
+      area_rest_q[1]   <= '0;
+      scale_s3_q[0]    <= '0;
+      scale_s3_q[1]    <= '0;
+      denominator_s3_q <= '0;
+    end else begin
+      part0_q          <= part_difference(edge_area[1][17:0], edge_scale[0], edge_area[0][17:0], edge_scale[1]);
+      area_rest_q[0]   <= edge_area[0][51:18];
+      area_rest_q[1]   <= edge_area[1][51:18];
+      scale_s3_q[0]    <= edge_scale[0];
+      scale_s3_q[1]    <= edge_scale[1];
+      denominator_s3_q <= denominator_s2_q;
+    end
+  end
+
+  logic signed [38:0] part0_s4_q;
+  logic signed [38:0] part1_q;
+  logic [16:0]        area_top_q  [2];
+  logic [19:0]        scale_s4_q  [2];
+  logic [38:0]        denominator_s4_q;
+
+  always_ff @(posedge pipe_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      part0_s4_q       <= '0;
+      part1_q          <= '0;
+      area_top_q[0]    <= '0;
+      area_top_q[1]    <= '0;
+      scale_s4_q[0]    <= '0;
+      scale_s4_q[1]    <= '0;
+      denominator_s4_q <= '0;
+    end else begin
+      part0_s4_q       <= part0_q;
+      part1_q          <= part_difference({1'b0, area_rest_q[1][16:0]}, scale_s3_q[0],
+                                          {1'b0, area_rest_q[0][16:0]}, scale_s3_q[1]);
+      area_top_q[0]    <= area_rest_q[0][33:17];
+      area_top_q[1]    <= area_rest_q[1][33:17];
+      scale_s4_q[0]    <= scale_s3_q[0];
+      scale_s4_q[1]    <= scale_s3_q[1];
+      denominator_s4_q <= denominator_s3_q;
+    end
+  end
 
-  logic [17:0] covered_q;
+  logic signed [38:0] part0_s5_q;
+  logic signed [38:0] part1_s5_q;
+  logic signed [38:0] part2_q;
+  logic [38:0]        denominator_s5_q;
 
   always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
-      covered_q <= '0;
+      part0_s5_q       <= '0;
+      part1_s5_q       <= '0;
+      part2_q          <= '0;
+      denominator_s5_q <= '0;
     end else begin
-      covered_q <= covered;
+      part0_s5_q       <= part0_s4_q;
+      part1_s5_q       <= part1_q;
+      part2_q          <= part_difference({1'b0, area_top_q[1]}, scale_s4_q[0], {1'b0, area_top_q[0]}, scale_s4_q[1]);
+      denominator_s5_q <= denominator_s4_q;
     end
   end
 
   // ------------------------------------------------------------------
-  // Stage 5: code, (cov2 * 255 + 65536) >> 17
+  // Stage 6: D = Ntop mbot - Nbot mtop, |D| < 2^71, and X = 255 D + 2^31 M
   // ------------------------------------------------------------------
 
-  logic [25:0] scaled;
+  logic signed [71:0] difference;
+
+  assign difference = 72'(part0_s5_q) + $signed({part1_s5_q, 18'd0}) + $signed({part2_q, 35'd0});
 
-  assign scaled = {covered_q, 8'd0} - 26'(covered_q) + 26'd65536;
+  // code = floor(X / (2^32 M)) = floor((X >> 32) / M) for X >= 0, and
+  // X >> 32 < 256 M, so eight quotient bits suffice.
+  logic signed [80:0] scaled_sum;
 
-  logic [7:0] code_q;
+  assign scaled_sum = $signed({difference, 8'd0}) - 81'(difference) + $signed({11'd0, denominator_s5_q, 31'd0});
+
+  logic [46:0] dividend_q;
+  logic        negative_q;
+  logic [38:0] denominator_s6_q;
 
   always_ff @(posedge pipe_clk or negedge rst_n) begin
     if (!rst_n) begin
-      code_q <= '0;
+      dividend_q       <= '0;
+      negative_q       <= 1'b0;
+      denominator_s6_q <= '0;
     end else begin
-      code_q <= scaled[24:17];
+      dividend_q       <= scaled_sum[78:32];
+      negative_q       <= scaled_sum[80];
+      denominator_s6_q <= denominator_s5_q;
+    end
+  end
+
+  // ------------------------------------------------------------------
+  // Stages 7 to 10: restoring division, two quotient bits a stage
+  // ------------------------------------------------------------------
+
+  logic [46:0] remainder [4];
+  logic [38:0] divisor   [4];
+  logic [7:0]  quotient  [5];
+  logic        negative  [4];
+
+  assign remainder[0] = dividend_q;
+  assign divisor[0]   = denominator_s6_q;
+  assign quotient[0]  = '0;
+  assign negative[0]  = negative_q;
+
+  for (genvar step = 0; step < 4; step++) begin : g_divide
+    localparam int HIGH_BIT = 7 - 2 * step;
+
+    logic [47:0] trial_high;
+    logic [46:0] partial;
+    logic [47:0] trial_low;
+    logic        fits_high;
+    logic        fits_low;
+    logic [46:0] next_remainder;
+    logic [7:0]  next_quotient;
+
+    assign trial_high = {1'b0, remainder[step]} - ({9'd0, divisor[step]} << HIGH_BIT);
+    assign fits_high  = ~trial_high[47];
+    assign partial    = fits_high ? trial_high[46:0] : remainder[step];
+    assign trial_low  = {1'b0, partial} - ({9'd0, divisor[step]} << (HIGH_BIT - 1));
+    assign fits_low   = ~trial_low[47];
+
+    assign next_remainder = fits_low ? trial_low[46:0] : partial;
+    assign next_quotient  = quotient[step] | (8'(fits_high) << HIGH_BIT) | (8'(fits_low) << (HIGH_BIT - 1));
+
+    // The remainder stays below M << (HIGH_BIT - 1), so its top bits and
+    // the quotient bits still to come are left out of the registers.
+    if (step < 3) begin : g_carry
+      localparam int REMAINDER_BITS = 45 - 2 * step;
+      localparam int QUOTIENT_BITS  = 2 * step + 2;
+
+      logic [REMAINDER_BITS-1:0] remainder_q;
+      logic [QUOTIENT_BITS-1:0]  quotient_q;
+      logic [38:0]               divisor_q;
+      logic                      negative_q;
+
+      always_ff @(posedge pipe_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          remainder_q <= '0;
+          quotient_q  <= '0;
+          divisor_q   <= '0;
+          negative_q  <= 1'b0;
+        end else begin
+          remainder_q <= next_remainder[REMAINDER_BITS-1:0];
+          quotient_q  <= next_quotient[7 -: QUOTIENT_BITS];
+          divisor_q   <= divisor[step];
+          negative_q  <= negative[step];
+        end
+      end
+
+      assign remainder[step + 1] = 47'(remainder_q);
+      assign quotient[step + 1]  = {quotient_q, (8 - QUOTIENT_BITS)'(0)};
+      assign divisor[step + 1]   = divisor_q;
+      assign negative[step + 1]  = negative_q;
+    end else begin : g_last
+      // A pixel whose top edge lies below its bottom edge has no area.
+      logic [7:0] quotient_q;
+
+      always_ff @(posedge pipe_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          quotient_q <= '0;
+        end else begin
+          quotient_q <= negative[step] ? 8'd0 : next_quotient;
+        end
+      end
+
+      assign quotient[step + 1] = quotient_q;
     end
   end
 
-  assign out_code = code_q;
+  assign out_code = quotient[4];
 
 endmodule
diff -ruN a/rtl/edge_walker.sv b/rtl/edge_walker.sv
--- a/rtl/edge_walker.sv
+++ b/rtl/edge_walker.sv
@@ -23,12 +23,11 @@
   input  logic [31:0]                 command_bot_first_end,
   input  logic [19:0]                 command_bot_slope,
   input  logic [28:0]                 command_bot_last_step,
-  input  logic [12:0]                 command_bot_inverse,
   input  logic [11:0]                 command_top_y0,
   input  logic [31:0]                 command_top_first_end,
   input  logic [19:0]                 command_top_slope,
   input  logic [28:0]                 command_top_last_step,
-  input  logic [12:0]                 command_top_inverse,
+  input  logic [38:0]                 command_scale,
 
   output logic                        seg_request,
   input  logic                        render_active,
@@ -38,12 +37,13 @@
   output logic [COVERAGE_UNITS-1:0]    unit_valid,
   output logic [3*COVERAGE_UNITS-1:0]  unit_row,
   output logic [9*COVERAGE_UNITS-1:0]  unit_width,
-  output logic [13*COVERAGE_UNITS-1:0] unit_bot_ya,
-  output logic [13*COVERAGE_UNITS-1:0] unit_bot_yb,
-  output logic [13*COVERAGE_UNITS-1:0] unit_bot_inv,
-  output logic [13*COVERAGE_UNITS-1:0] unit_top_ya,
-  output logic [13*COVERAGE_UNITS-1:0] unit_top_yb,
-  output logic [13*COVERAGE_UNITS-1:0] unit_top_inv,
+  output logic [32*COVERAGE_UNITS-1:0] unit_bot_start,
+  output logic [32*COVERAGE_UNITS-1:0] unit_bot_end,
+  output logic [20*COVERAGE_UNITS-1:0] unit_bot_slope,
+  output logic [32*COVERAGE_UNITS-1:0] unit_top_start,
+  output logic [32*COVERAGE_UNITS-1:0] unit_top_end,
+  output logic [20*COVERAGE_UNITS-1:0] unit_top_slope,
+  output logic [39*COVERAGE_UNITS-1:0] unit_scale,
   output logic [10:0]                  unit_column_tag
 );
 
@@ -53,33 +53,19 @@
   localparam int CYCLES       = (32 + UNITS - 1) / UNITS;
   localparam int CYCLE_WIDTH  = (CYCLES > 1) ? $clog2(CYCLES) : 1;
 
-  // Height Y >>> 15 clamped to 13-bit y
-  function automatic logic [12:0] clamp_height(input logic [16:0] height);
-    if (height[16:12] == {5{height[16]}}) begin
-      clamp_height = height[12:0];
-    end else if (height[16]) begin
-      clamp_height = 13'h1000;
-    end else begin
-      clamp_height = 13'h0fff;
-    end
-  endfunction
-
   logic [11:0] command_y0        [2];
   logic [31:0] command_first_end [2];
   logic [19:0] command_slope     [2];
   logic [28:0] command_last_step [2];
-  logic [12:0] command_inverse   [2];
 
   assign command_y0[0]        = command_bot_y0;
   assign command_first_end[0] = command_bot_first_end;
   assign command_slope[0]     = command_bot_slope;
   assign command_last_step[0] = command_bot_last_step;
-  assign command_inverse[0]   = command_bot_inverse;
   assign command_y0[1]        = command_top_y0;
   assign command_first_end[1] = command_top_first_end;
   assign command_slope[1]     = command_top_slope;
   assign command_last_step[1] = command_top_last_step;
-  assign command_inverse[1]   = command_top_inverse;
 
   // ------------------------------------------------------------------
   // Stack assembly
@@ -95,7 +81,7 @@
   logic [31:0] bank_first_end [4][2];
   logic [19:0] bank_slope     [4][2];
   logic [28:0] bank_last_step [4][2];
-  logic [12:0] bank_inverse   [4][2];
+  logic [38:0] bank_scale     [4];
   logic        bank_empty;
   logic        bank_closed;
   logic        bank_start;
@@ -168,12 +154,23 @@
       .gated_clk   (slot_clk)
     );
 
+    logic [38:0] scale_q;
+
+    always_ff @(posedge slot_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        scale_q <= '0;
+      end else begin
+        scale_q <= command_scale;
+      end
+    end
+
+    assign bank_scale[slot] = scale_q;
+
     for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
       logic [11:0] y0_q;
       logic [31:0] first_end_q;
       logic [19:0] slope_q;
       logic [28:0] last_step_q;
-      logic [12:0] inverse_q;
 
       always_ff @(posedge slot_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -181,13 +178,11 @@
           first_end_q <= '0;
           slope_q     <= '0;
           last_step_q <= '0;
-          inverse_q   <= '0;
         end else begin
           y0_q        <= command_y0[edge_index];
           first_end_q <= command_first_end[edge_index];
           slope_q     <= command_slope[edge_index];
           last_step_q <= command_last_step[edge_index];
-          inverse_q   <= command_inverse[edge_index];
         end
       end
 
@@ -195,7 +190,6 @@
       assign bank_first_end[slot][edge_index] = first_end_q;
       assign bank_slope[slot][edge_index]     = slope_q;
       assign bank_last_step[slot][edge_index] = last_step_q;
-      assign bank_inverse[slot][edge_index]   = inverse_q;
     end
   end
 
@@ -210,12 +204,11 @@
   logic [8:0]  walk_last_column_q;
   logic [8:0]  walk_width_q;
   logic [8:0]  walk_last_width_q;
+  logic [31:0] walk_start_q     [4][2];
   logic [31:0] walk_position_q  [4][2];
-  logic [12:0] walk_ya_q        [4][2];
-  logic [12:0] walk_yb_q        [4][2];
   logic [19:0] walk_slope_q     [4][2];
   logic [28:0] walk_last_step_q [4][2];
-  logic [12:0] walk_inverse_q   [4][2];
+  logic [38:0] walk_scale_q     [4];
   logic        walk_last_q;
   logic        walk_next_last_q;
   logic        walk_continues;
@@ -293,6 +286,14 @@
   end
 
   for (genvar slot = 0; slot < 4; slot++) begin : g_walk
+    always_ff @(posedge walk_stack_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        walk_scale_q[slot] <= '0;
+      end else begin
+        walk_scale_q[slot] <= bank_scale[slot];
+      end
+    end
+
     for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
       logic [31:0] increment;
       logic [31:0] next_position;
@@ -303,17 +304,14 @@
 
       always_ff @(posedge walk_move_clk or negedge rst_n) begin
         if (!rst_n) begin
+          walk_start_q[slot][edge_index]    <= '0;
           walk_position_q[slot][edge_index] <= '0;
-          walk_ya_q[slot][edge_index]       <= '0;
-          walk_yb_q[slot][edge_index]       <= '0;
         end else if (walk_continues) begin
+          walk_start_q[slot][edge_index]    <= walk_position_q[slot][edge_index];
           walk_position_q[slot][edge_index] <= next_position;
-          walk_ya_q[slot][edge_index]       <= walk_yb_q[slot][edge_index];
-          walk_yb_q[slot][edge_index]       <= clamp_height(next_position[31:15]);
         end else begin
+          walk_start_q[slot][edge_index]    <= {5'd0, bank_y0[slot][edge_index], 15'd0};
           walk_position_q[slot][edge_index] <= bank_first_end[slot][edge_index];
-          walk_ya_q[slot][edge_index]       <= {1'b0, bank_y0[slot][edge_index]};
-          walk_yb_q[slot][edge_index]       <= clamp_height(bank_first_end[slot][edge_index][31:15]);
         end
       end
 
@@ -321,11 +319,9 @@
         if (!rst_n) begin
           walk_slope_q[slot][edge_index]     <= '0;
           walk_last_step_q[slot][edge_index] <= '0;
-          walk_inverse_q[slot][edge_index]   <= '0;
         end else begin
           walk_slope_q[slot][edge_index]     <= bank_slope[slot][edge_index];
           walk_last_step_q[slot][edge_index] <= bank_last_step[slot][edge_index];
-          walk_inverse_q[slot][edge_index]   <= bank_inverse[slot][edge_index];
         end
       end
     end
@@ -341,29 +337,38 @@
   logic [CYCLE_WIDTH-1:0] column_last_cycle;
 
   for (genvar slot = 0; slot < 4; slot++) begin : g_rows
-    logic signed [4:0] bottom_a;
-    logic signed [4:0] bottom_b;
-    logic signed [5:0] top_a;
-    logic signed [5:0] top_b;
-    logic signed [5:0] low;
-    logic signed [5:0] high;
-    logic signed [5:0] low_clamped;
-    logic signed [5:0] high_clamped;
+    logic [31:0]       bottom_start;
+    logic [31:0]       bottom_end;
+    logic [31:0]       top_start;
+    logic [31:0]       top_end;
+    logic signed [9:0] bottom_a;
+    logic signed [9:0] bottom_b;
+    logic signed [9:0] top_a;
+    logic signed [9:0] top_b;
+    logic signed [9:0] low;
+    logic signed [9:0] high;
+    logic signed [9:0] low_clamped;
+    logic signed [9:0] high_clamped;
     logic              touched;
 
-    // Rows from floor(min(ya, yb) / 256) to floor((max(ya, yb) - 1) / 256)
-    assign bottom_a = walk_ya_q[slot][0][12:8];
-    assign bottom_b = walk_yb_q[slot][0][12:8];
-    assign top_a    = {walk_ya_q[slot][1][12], walk_ya_q[slot][1][12:8]} - {5'd0, walk_ya_q[slot][1][7:0] == 8'd0};
-    assign top_b    = {walk_yb_q[slot][1][12], walk_yb_q[slot][1][12:8]} - {5'd0, walk_yb_q[slot][1][7:0] == 8'd0};
+    assign bottom_start = walk_start_q[slot][0];
+    assign bottom_end   = walk_position_q[slot][0];
+    assign top_start    = walk_start_q[slot][1];
+    assign top_end      = walk_position_q[slot][1];
+
+    // Rows from floor(min(Ya, Yb) / 2^23) to ceil(max(Ya, Yb) / 2^23) - 1
+    assign bottom_a = {bottom_start[31], bottom_start[31:23]};
+    assign bottom_b = {bottom_end[31], bottom_end[31:23]};
+    assign top_a    = {top_start[31], top_start[31:23]} - {9'd0, top_start[22:0] == 23'd0};
+    assign top_b    = {top_end[31], top_end[31:23]} - {9'd0, top_end[22:0] == 23'd0};
 
-    assign low          = (bottom_a < bottom_b) ? 6'(bottom_a) : 6'(bottom_b);
+    assign low          = (bottom_a < bottom_b) ? bottom_a : bottom_b;
     assign high         = (top_a > top_b) ? top_a : top_b;
-    assign low_clamped  = (low < 6'sd0) ? 6'sd0 : low;
-    assign high_clamped = (high > 6'sd7) ? 6'sd7 : high;
+    assign low_clamped  = (low < 10'sd0) ? 10'sd0 : low;
+    assign high_clamped = (high > 10'sd7) ? 10'sd7 : high;
     assign touched      = (slot < walk_count_q) & ~walk_marker_q & (low_clamped <= high_clamped);
 
-    assign slot_count[slot] = touched ? 4'(high_clamped - low_clamped + 6'sd1) : 4'd0;
+    assign slot_count[slot] = touched ? 4'(high_clamped - low_clamped + 10'sd1) : 4'd0;
     assign slot_low[slot]   = low_clamped[2:0];
   end
 
@@ -383,9 +388,10 @@
   logic                   pack_marker_q;
   logic [8:0]             pack_column_q;
   logic [8:0]             pack_width_q;
-  logic [12:0]            pack_ya_q      [4][2];
-  logic [12:0]            pack_yb_q      [4][2];
-  logic [12:0]            pack_inverse_q [4][2];
+  logic [31:0]            pack_start_q   [4][2];
+  logic [31:0]            pack_end_q     [4][2];
+  logic [19:0]            pack_slope_q   [4][2];
+  logic [38:0]            pack_scale_q   [4];
   logic [2:0]             pack_low_q     [4];
   logic [5:0]             pack_offset_q  [1:4];
   logic [CYCLE_WIDTH-1:0] pack_last_cycle_q;
@@ -438,22 +444,24 @@
       if (!rst_n) begin
         pack_low_q[slot]        <= '0;
         pack_offset_q[slot + 1] <= '0;
+        pack_scale_q[slot]      <= '0;
       end else begin
         pack_low_q[slot]        <= slot_low[slot];
         pack_offset_q[slot + 1] <= slot_offset[slot + 1];
+        pack_scale_q[slot]      <= walk_scale_q[slot];
       end
     end
 
     for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
       always_ff @(posedge pack_clk or negedge rst_n) begin
         if (!rst_n) begin
-          pack_ya_q[slot][edge_index]      <= '0;
-          pack_yb_q[slot][edge_index]      <= '0;
-          pack_inverse_q[slot][edge_index] <= '0;
+          pack_start_q[slot][edge_index] <= '0;
+          pack_end_q[slot][edge_index]   <= '0;
+          pack_slope_q[slot][edge_index] <= '0;
         end else begin
-          pack_ya_q[slot][edge_index]      <= walk_ya_q[slot][edge_index];
-          pack_yb_q[slot][edge_index]      <= walk_yb_q[slot][edge_index];
-          pack_inverse_q[slot][edge_index] <= walk_inverse_q[slot][edge_index];
+          pack_start_q[slot][edge_index] <= walk_start_q[slot][edge_index];
+          pack_end_q[slot][edge_index]   <= walk_position_q[slot][edge_index];
+          pack_slope_q[slot][edge_index] <= walk_slope_q[slot][edge_index];
         end
       end
     end
@@ -547,9 +555,10 @@
     logic [2:0]  row;
     logic        lane_clk;
     logic [2:0]  row_q;
-    logic [12:0] ya_q      [2];
-    logic [12:0] yb_q      [2];
-    logic [12:0] inverse_q [2];
+    logic [31:0] start_q [2];
+    logic [31:0] end_q   [2];
+    logic [19:0] slope_q [2];
+    logic [38:0] scale_q;
 
     // List entry lane + cycle * N, found in the slot whose range holds it
     assign entry     = 6'(pack_cycle_q) * 6'(UNITS) + 6'(lane);
@@ -577,34 +586,37 @@
 
     always_ff @(posedge lane_clk or negedge rst_n) begin
       if (!rst_n) begin
-        row_q <= '0;
+        row_q   <= '0;
+        scale_q <= '0;
       end else begin
-        row_q <= row;
+        row_q   <= row;
+        scale_q <= pack_scale_q[slot];
       end
     end
 
     for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
       always_ff @(posedge lane_clk or negedge rst_n) begin
         if (!rst_n) begin
-          ya_q[edge_index]      <= '0;
-          yb_q[edge_index]      <= '0;
-          inverse_q[edge_index] <= '0;
+          start_q[edge_index] <= '0;
+          end_q[edge_index]   <= '0;
+          slope_q[edge_index] <= '0;
         end else begin
-          ya_q[edge_index]      <= pack_ya_q[slot][edge_index];
-          yb_q[edge_index]      <= pack_yb_q[slot][edge_index];
-          inverse_q[edge_index] <= pack_inverse_q[slot][edge_index];
+          start_q[edge_index] <= pack_start_q[slot][edge_index];
+          end_q[edge_index]   <= pack_end_q[slot][edge_index];
+          slope_q[edge_index] <= pack_slope_q[slot][edge_index];
         end
       end
     end
 
-    assign unit_row[3*lane +: 3]       = row_q;
-    assign unit_width[9*lane +: 9]     = lane_width_q;
-    assign unit_bot_ya[13*lane +: 13]  = ya_q[0];
-    assign unit_bot_yb[13*lane +: 13]  = yb_q[0];
-    assign unit_bot_inv[13*lane +: 13] = inverse_q[0];
-    assign unit_top_ya[13*lane +: 13]  = ya_q[1];
-    assign unit_top_yb[13*lane +: 13]  = yb_q[1];
-    assign unit_top_inv[13*lane +: 13] = inverse_q[1];
+    assign unit_row[3*lane +: 3]         = row_q;
+    assign unit_width[9*lane +: 9]       = lane_width_q;
+    assign unit_bot_start[32*lane +: 32] = start_q[0];
+    assign unit_bot_end[32*lane +: 32]   = end_q[0];
+    assign unit_bot_slope[20*lane +: 20] = slope_q[0];
+    assign unit_top_start[32*lane +: 32] = start_q[1];
+    assign unit_top_end[32*lane +: 32]   = end_q[1];
+    assign unit_top_slope[20*lane +: 20] = slope_q[1];
+    assign unit_scale[39*lane +: 39]     = scale_q;
   end
 
   // Lane 0 carries every issued cycle, and the segment end alone as well.
diff -ruN a/rtl/kasolite_ras.sv b/rtl/kasolite_ras.sv
--- a/rtl/kasolite_ras.sv
+++ b/rtl/kasolite_ras.sv
@@ -46,7 +46,7 @@
 );
 
   localparam int UNITS         = COVERAGE_UNITS;
-  localparam int UNIT_LATENCY  = 5;
+  localparam int UNIT_LATENCY  = 10;
   localparam int ROW_TAG       = 3;
   localparam int LEAD_TAG      = ROW_TAG + 11;
 
@@ -98,12 +98,11 @@
   logic [31:0]  command_bot_first_end;
   logic [19:0]  command_bot_slope;
   logic [28:0]  command_bot_last_step;
-  logic [12:0]  command_bot_inverse;
   logic [11:0]  command_top_y0;
   logic [31:0]  command_top_first_end;
   logic [19:0]  command_top_slope;
   logic [28:0]  command_top_last_step;
-  logic [12:0]  command_top_inverse;
+  logic [38:0]  command_scale;
 
   trap_input u_trap_input (
     .clk                   (clk_core),
@@ -126,12 +125,11 @@
     .command_bot_first_end (command_bot_first_end),
     .command_bot_slope     (command_bot_slope),
     .command_bot_last_step (command_bot_last_step),
-    .command_bot_inverse   (command_bot_inverse),
     .command_top_y0        (command_top_y0),
     .command_top_first_end (command_top_first_end),
     .command_top_slope     (command_top_slope),
     .command_top_last_step (command_top_last_step),
-    .command_top_inverse   (command_top_inverse)
+    .command_scale         (command_scale)
   );
 
   // ==================================================================
@@ -146,12 +144,13 @@
   logic [UNITS-1:0]        unit_valid;
   logic [3*UNITS-1:0]      unit_row;
   logic [9*UNITS-1:0]      unit_width;
-  logic [13*UNITS-1:0]     unit_bot_ya;
-  logic [13*UNITS-1:0]     unit_bot_yb;
-  logic [13*UNITS-1:0]     unit_bot_inv;
-  logic [13*UNITS-1:0]     unit_top_ya;
-  logic [13*UNITS-1:0]     unit_top_yb;
-  logic [13*UNITS-1:0]     unit_top_inv;
+  logic [32*UNITS-1:0]     unit_bot_start;
+  logic [32*UNITS-1:0]     unit_bot_end;
+  logic [20*UNITS-1:0]     unit_bot_slope;
+  logic [32*UNITS-1:0]     unit_top_start;
+  logic [32*UNITS-1:0]     unit_top_end;
+  logic [20*UNITS-1:0]     unit_top_slope;
+  logic [39*UNITS-1:0]     unit_scale;
   logic [10:0]             unit_column_tag;
 
   edge_walker #(
@@ -173,12 +172,11 @@
     .command_bot_first_end (command_bot_first_end),
     .command_bot_slope     (command_bot_slope),
     .command_bot_last_step (command_bot_last_step),
-    .command_bot_inverse   (command_bot_inverse),
     .command_top_y0        (command_top_y0),
     .command_top_first_end (command_top_first_end),
     .command_top_slope     (command_top_slope),
     .command_top_last_step (command_top_last_step),
-    .command_top_inverse   (command_top_inverse),
+    .command_scale         (command_scale),
     .seg_request           (seg_request),
     .render_active         (render_active),
     .seg_done              (seg_done),
@@ -186,12 +184,13 @@
     .unit_valid            (unit_valid),
     .unit_row              (unit_row),
     .unit_width            (unit_width),
-    .unit_bot_ya           (unit_bot_ya),
-    .unit_bot_yb           (unit_bot_yb),
-    .unit_bot_inv          (unit_bot_inv),
-    .unit_top_ya           (unit_top_ya),
-    .unit_top_yb           (unit_top_yb),
-    .unit_top_inv          (unit_top_inv),
+    .unit_bot_start        (unit_bot_start),
+    .unit_bot_end          (unit_bot_end),
+    .unit_bot_slope        (unit_bot_slope),
+    .unit_top_start        (unit_top_start),
+    .unit_top_end          (unit_top_end),
+    .unit_top_slope        (unit_top_slope),
+    .unit_scale            (unit_scale),
     .unit_column_tag       (unit_column_tag)
   );
 
@@ -223,22 +222,23 @@
     coverage_unit #(
       .TAG_WIDTH (TAG)
     ) u_coverage (
-      .clk         (clk_core),
-      .rst_n       (rst_core_clocked_n),
-      .test_enable (dft_se),
-      .in_valid    (unit_valid[unit]),
-      .in_tag      (in_tag),
-      .in_row      (unit_row[3*unit +: 3]),
-      .in_width    (unit_width[9*unit +: 9]),
-      .in_bot_ya   (unit_bot_ya[13*unit +: 13]),
-      .in_bot_yb   (unit_bot_yb[13*unit +: 13]),
-      .in_bot_inv  (unit_bot_inv[13*unit +: 13]),
-      .in_top_ya   (unit_top_ya[13*unit +: 13]),
-      .in_top_yb   (unit_top_yb[13*unit +: 13]),
-      .in_top_inv  (unit_top_inv[13*unit +: 13]),
-      .out_valid   (unit_out_valid[unit]),
-      .out_tag     (out_tag),
-      .out_code    (unit_out_code[8*unit +: 8])
+      .clk          (clk_core),
+      .rst_n        (rst_core_clocked_n),
+      .test_enable  (dft_se),
+      .in_valid     (unit_valid[unit]),
+      .in_tag       (in_tag),
+      .in_row       (unit_row[3*unit +: 3]),
+      .in_width     (unit_width[9*unit +: 9]),
+      .in_bot_start (unit_bot_start[32*unit +: 32]),
+      .in_bot_end   (unit_bot_end[32*unit +: 32]),
+      .in_bot_slope (unit_bot_slope[20*unit +: 20]),
+      .in_top_start (unit_top_start[32*unit +: 32]),
+      .in_top_end   (unit_top_end[32*unit +: 32]),
+      .in_top_slope (unit_top_slope[20*unit +: 20]),
+      .in_scale     (unit_scale[39*unit +: 39]),
+      .out_valid    (unit_out_valid[unit]),
+      .out_tag      (out_tag),
+      .out_code     (unit_out_code[8*unit +: 8])
     );
   end
 
diff -ruN a/rtl/trap_input.sv b/rtl/trap_input.sv
--- a/rtl/trap_input.sv
+++ b/rtl/trap_input.sv
@@ -27,12 +27,11 @@
   output logic [31:0]  command_bot_first_end,
   output logic [19:0]  command_bot_slope,
   output logic [28:0]  command_bot_last_step,
-  output logic [12:0]  command_bot_inverse,
   output logic [11:0]  command_top_y0,
   output logic [31:0]  command_top_first_end,
   output logic [19:0]  command_top_slope,
   output logic [28:0]  command_top_last_step,
-  output logic [12:0]  command_top_inverse
+  output logic [38:0]  command_scale
 );
 
   // ------------------------------------------------------------------
@@ -194,7 +193,6 @@
   logic [8:0]   decode_last_width_q;
   logic [11:0]  decode_y0_q      [2];
   logic [19:0]  decode_slope_q   [2];
-  logic [12:0]  decode_inverse_q [2];
   logic         decode_load;
   logic         decode_clk;
   logic         product_ready;
@@ -240,10 +238,8 @@
       decode_last_width_q   <= '0;
       decode_y0_q[0]        <= '0;
       decode_slope_q[0]     <= '0;
-      decode_inverse_q[0]   <= '0;
       decode_y0_q[1]        <= '0;
       decode_slope_q[1]     <= '0;
-      decode_inverse_q[1]   <= '0;
     end else begin
       decode_end_q          <= word_end;
       decode_same_q         <= (word_left == last_left_q) & (word_right == last_right_q);
@@ -253,10 +249,8 @@
       decode_last_width_q   <= word_last_width;
       decode_y0_q[0]        <= word[49:38];
       decode_slope_q[0]     <= word[69:50];
-      decode_inverse_q[0]   <= word[82:70];
       decode_y0_q[1]        <= word[94:83];
       decode_slope_q[1]     <= word[114:95];
-      decode_inverse_q[1]   <= word[127:115];
     end
   end
 
@@ -275,7 +269,9 @@
   logic [31:0]  product_first_end_q [2];
   logic [19:0]  product_slope_q     [2];
   logic [28:0]  product_last_step_q [2];
-  logic [12:0]  product_inverse_q   [2];
+  logic [38:0]  product_scale_q;
+  logic [19:0]  scale               [2];
+  logic [38:0]  scale_product;
   logic [31:0]  first_end           [2];
   logic [29:0]  last_step           [2];
   logic         product_clk;
@@ -290,8 +286,21 @@
     assign first_product = $signed(decode_slope_q[edge_index]) * $signed({1'b0, decode_first_width_q});
     assign last_step[edge_index] = $signed(decode_slope_q[edge_index]) * $signed({1'b0, decode_last_width_q});
     assign first_end[edge_index] = {5'd0, decode_y0_q[edge_index], 15'd0} + {{2{first_product[29]}}, first_product};
+
+    // Slope magnitude, 1 for a flat edge
+    always_comb begin
+      if (decode_slope_q[edge_index] == 20'd0) begin
+        scale[edge_index] = 20'd1;
+      end else if (decode_slope_q[edge_index][19]) begin
+        scale[edge_index] = -decode_slope_q[edge_index];
+      end else begin
+        scale[edge_index] = decode_slope_q[edge_index];
+      end
+    end
   end
 
+  assign scale_product = 39'(scale[0]) * 39'(scale[1]);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       product_valid_q <= 1'b0;
@@ -319,12 +328,11 @@
       product_first_end_q[0] <= '0;
       product_slope_q[0]     <= '0;
       product_last_step_q[0] <= '0;
-      product_inverse_q[0]   <= '0;
       product_y0_q[1]        <= '0;
       product_first_end_q[1] <= '0;
       product_slope_q[1]     <= '0;
       product_last_step_q[1] <= '0;
-      product_inverse_q[1]   <= '0;
+      product_scale_q        <= '0;
     end else begin
       product_end_q          <= decode_end_q;
       product_same_q         <= decode_same_q;
@@ -336,12 +344,11 @@
       product_first_end_q[0] <= first_end[0];
       product_slope_q[0]     <= decode_slope_q[0];
       product_last_step_q[0] <= last_step[0][28:0];
-      product_inverse_q[0]   <= decode_inverse_q[0];
       product_y0_q[1]        <= decode_y0_q[1];
       product_first_end_q[1] <= first_end[1];
       product_slope_q[1]     <= decode_slope_q[1];
       product_last_step_q[1] <= last_step[1][28:0];
-      product_inverse_q[1]   <= decode_inverse_q[1];
+      product_scale_q        <= scale_product;
     end
   end
 
@@ -360,11 +367,10 @@
   assign command_bot_first_end = product_first_end_q[0];
   assign command_bot_slope     = product_slope_q[0];
   assign command_bot_last_step = product_last_step_q[0];
-  assign command_bot_inverse   = product_inverse_q[0];
   assign command_top_y0        = product_y0_q[1];
   assign command_top_first_end = product_first_end_q[1];
   assign command_top_slope     = product_slope_q[1];
   assign command_top_last_step = product_last_step_q[1];
-  assign command_top_inverse   = product_inverse_q[1];
+  assign command_scale         = product_scale_q;
 
 endmodule
