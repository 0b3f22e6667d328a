# ------------------------------------------------------------------
# exact_bench.patch
# Exact-area testbench: pixel codes of the exact area
# ------------------------------------------------------------------
diff -ruN a/tb/bench_local.f b/tb/bench_local.f
--- a/tb/bench_local.f
+++ b/tb/bench_local.f
@@ -3,23 +3,23 @@
 // RTL, kit models and testbench for local runs
 // ------------------------------------------------------------------
 +define+FUNCTIONAL
-build/metal/src/tb/kasolite_ras_tb_pkg.sv
-build/metal/src/tb/sram_macro_model.sv
+build/exact/src/tb/kasolite_ras_tb_pkg.sv
+build/exact/src/tb/sram_macro_model.sv
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
 ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-build/metal/src/rtl/clock_gate.sv
-build/metal/src/rtl/reset_sync.sv
-build/metal/src/rtl/sram_256x64.sv
-build/metal/src/rtl/coverage_unit.sv
-build/metal/src/rtl/trap_input.sv
-build/metal/src/rtl/edge_walker.sv
-build/metal/src/rtl/accumulator.sv
-build/metal/src/rtl/segment_buffer.sv
-build/metal/src/rtl/pass_sequencer.sv
-build/metal/src/rtl/pass_reader.sv
-build/metal/src/rtl/beam_lane.sv
-build/metal/src/rtl/gain_store.sv
-build/metal/src/rtl/axi_regs.sv
-build/metal/src/rtl/kasolite_ras.sv
-build/metal/src/tb/kasolite_ras_tb.sv
+build/exact/src/rtl/clock_gate.sv
+build/exact/src/rtl/reset_sync.sv
+build/exact/src/rtl/sram_256x64.sv
+build/exact/src/rtl/coverage_unit.sv
+build/exact/src/rtl/trap_input.sv
+build/exact/src/rtl/edge_walker.sv
+build/exact/src/rtl/accumulator.sv
+build/exact/src/rtl/segment_buffer.sv
+build/exact/src/rtl/pass_sequencer.sv
+build/exact/src/rtl/pass_reader.sv
+build/exact/src/rtl/beam_lane.sv
+build/exact/src/rtl/gain_store.sv
+build/exact/src/rtl/axi_regs.sv
+build/exact/src/rtl/kasolite_ras.sv
+build/exact/src/tb/kasolite_ras_tb.sv
diff -ruN a/tb/kasolite_ras_tb_pkg.sv b/tb/kasolite_ras_tb_pkg.sv
--- a/tb/kasolite_ras_tb_pkg.sv
+++ b/tb/kasolite_ras_tb_pkg.sv
@@ -78,12 +78,8 @@
     return (a > b) ? a : b;
   endfunction
 
-  function automatic int clamp_int(int value, int low, int high);
-    return min_int(high, max_int(low, value));
-  endfunction
-
-  function automatic int floor_div_256(int value);
-    return value >>> 8;
+  function automatic longint clamp_long(longint value, longint low, longint high);
+    return (value < low) ? low : (value > high) ? high : value;
   endfunction
 
   // ==================================================================
@@ -136,64 +132,77 @@
   // Pixel area
   // ==================================================================
 
-  // Twice the area below one edge inside row band k, in (1/256 px)^2.
-  function automatic int edge_area2(int ya, int yb, int inverse, int width, int row);
-    int ua;
-    int ub;
-    int low;
-    int high;
-    int d0;
-    int d1;
-    int t0;
-    int t1;
-    int p;
-    int q;
-    ua   = ya - 256 * row;
-    ub   = yb - 256 * row;
-    low  = min_int(ua, ub);
-    high = max_int(ua, ub);
-    d0   = max_int(0, -low);
-    d1   = max_int(0, 256 - low);
-    t0   = min_int(width, (d0 * inverse) >>> 8);
-    t1   = min_int(width, (d1 * inverse) >>> 8);
-    p    = clamp_int(low, 0, 256);
-    q    = clamp_int(high, 0, 256);
-    return 512 * (width - t1) + (t1 - t0) * (p + q);
-  endfunction
+  localparam int     ROW_SHIFT  = 23;
+  localparam longint ROW_HEIGHT = 64'sd1 <<< ROW_SHIFT;
 
-  function automatic int edge_height(int walked);
-    return clamp_int(walked >>> 15, -4096, 4095);
+  // The code's cross products need about 80 bits.
+  typedef logic signed [127:0] wide_t;
+
+  // Area below one edge inside row band k, as area / (2 * divisor) in
+  // 2^-31 px^2. The edge is the straight line through ya, which is not
+  // wrapped.
+  function automatic void edge_area(input int ya, input int slope, input int width, input int row,
+                                    output longint area, output longint divisor);
+    longint ua;
+    longint ub;
+    longint low;
+    longint high;
+    longint a;
+    longint b;
+    longint above;
+    ua = longint'(ya) - (longint'(row) <<< ROW_SHIFT);
+    if (slope == 0) begin
+      area    = 2 * longint'(width) * clamp_long(ua, 0, ROW_HEIGHT);
+      divisor = 1;
+      return;
+    end
+    ub      = ua + longint'(slope) * longint'(width);
+    low     = (ua < ub) ? ua : ub;
+    high    = (ua < ub) ? ub : ua;
+    a       = clamp_long(low, 0, ROW_HEIGHT);
+    b       = clamp_long(high, 0, ROW_HEIGHT);
+    above   = (high > ROW_HEIGHT) ? high - ((low > ROW_HEIGHT) ? low : ROW_HEIGHT) : 0;
+    area    = (b - a) * (b + a) + 2 * ROW_HEIGHT * above;
+    divisor = (slope < 0) ? -(longint'(slope)) : longint'(slope);
+  endfunction
+
+  // Area between the edges, rounded half up to 8 bits, 0 where the
+  // bottom edge lies above the top edge.
+  function automatic int pixel_code(longint bottom_area, longint bottom_divisor,
+                                    longint top_area, longint top_divisor);
+    wide_t scale;
+    wide_t rounded;
+    scale   = wide_t'(top_divisor) * wide_t'(bottom_divisor);
+    rounded = 255 * (wide_t'(top_area) * wide_t'(bottom_divisor) - wide_t'(bottom_area) * wide_t'(top_divisor))
+              + (scale <<< 31);
+    if (rounded < 0) return 0;
+    return int'(rounded / (scale <<< 32));
   endfunction
 
   // Touched rows and codes of one trapezoid word in the columns it
   // covers. A word that renders nothing gives first > last.
   function automatic void trapezoid_pixels(input logic [127:0] word, output int first, output int last,
                                            ref logic [7:0] rows [COLUMNS], ref logic [63:0] codes [COLUMNS]);
-    int xl;
-    int xr;
-    int y0_bot;
-    int y0_top;
-    int s_bot;
-    int s_top;
-    int i_bot;
-    int i_top;
-    int walk_bot;
-    int walk_top;
-    int next_bot;
-    int next_top;
-    int x0;
-    int x1;
-    int width;
-    int ya_bot;
-    int yb_bot;
-    int ya_top;
-    int yb_top;
-    int row_low;
-    int row_high;
-    int area_top;
-    int area_bot;
-    int cov2;
-    int code;
+    int     xl;
+    int     xr;
+    int     y0_bot;
+    int     y0_top;
+    int     s_bot;
+    int     s_top;
+    int     walk_bot;
+    int     walk_top;
+    int     next_bot;
+    int     next_top;
+    int     x0;
+    int     x1;
+    int     width;
+    int     row_low;
+    int     row_high;
+    longint area_top;
+    longint area_bot;
+    longint divisor_top;
+    longint divisor_bot;
+    int     code;
 
     first = 1;
     last  = 0;
@@ -203,13 +212,12 @@
     if (!(xl < xr && xr <= SEGMENT_WIDTH)) return;
     y0_bot = int'(word[49:38]);
     s_bot  = int'($signed(word[69:50]));
-    i_bot  = int'(word[82:70]);
     y0_top = int'(word[94:83]);
     s_top  = int'($signed(word[114:95]));
-    i_top  = int'(word[127:115]);
     first  = xl >> 8;
     last   = (xr - 1) >> 8;
 
+    // The walk wraps in 32 bits, as the design's does.
     walk_bot = y0_bot <<< 15;
     walk_top = y0_top <<< 15;
     for (int column = first; column <= last; column++) begin
@@ -218,19 +226,14 @@
       width    = x1 - x0;
       next_bot = walk_bot + s_bot * width;
       next_top = walk_top + s_top * width;
-      ya_bot   = edge_height(walk_bot);
-      yb_bot   = edge_height(next_bot);
-      ya_top   = edge_height(walk_top);
-      yb_top   = edge_height(next_top);
-      row_low  = max_int(0, floor_div_256(min_int(ya_bot, yb_bot)));
-      row_high = min_int(7, floor_div_256(max_int(ya_top, yb_top) - 1));
+      row_low  = max_int(0, min_int(walk_bot, next_bot) >>> ROW_SHIFT);
+      row_high = min_int(7, int'((longint'(max_int(walk_top, next_top)) - 1) >>> ROW_SHIFT));
       rows[column]  = 8'd0;
       codes[column] = 64'd0;
       for (int row = row_low; row <= row_high; row++) begin
-        area_top = edge_area2(ya_top, yb_top, i_top, width, row);
-        area_bot = edge_area2(ya_bot, yb_bot, i_bot, width, row);
-        cov2     = max_int(0, area_top - area_bot);
-        code     = (cov2 * 255 + 65536) >>> 17;
+        edge_area(walk_top, s_top, width, row, area_top, divisor_top);
+        edge_area(walk_bot, s_bot, width, row, area_bot, divisor_bot);
+        code = pixel_code(area_bot, divisor_bot, area_top, divisor_top);
         rows[column][row]         = 1'b1;
         codes[column][8*row +: 8] = code[7:0];
       end
