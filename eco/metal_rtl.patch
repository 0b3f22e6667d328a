# ------------------------------------------------------------------
# metal_rtl.patch
# Release 1.3 RTL change: BEAM_BLANK resets to 0xFF
# ------------------------------------------------------------------
diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -274,6 +274,7 @@
   logic [31:0] pass_cfg_q;
   logic [3:0]  irq_enable_q;
   logic [7:0]  beam_blank_q;
+  logic [7:0]  beam_blank;
 
   logic config_write;
   logic config_clk;
@@ -319,7 +320,7 @@
         INDEX_PASS_CFG2:  pass_cfg_q[23:16]  <= w_data_q[7:0];
         INDEX_PASS_CFG3:  pass_cfg_q[31:24]  <= w_data_q[7:0];
         INDEX_IRQ_ENABLE: irq_enable_q       <= w_data_q[3:0];
-        INDEX_BEAM_BLANK: beam_blank_q       <= w_data_q[7:0];
+        INDEX_BEAM_BLANK: beam_blank_q       <= ~w_data_q[7:0];
         default:          ;
       endcase
     end
@@ -328,7 +329,11 @@
   assign cfg_pass_order = pass_order_q;
   assign cfg_pass_dir   = pass_dir_q;
   assign cfg_pass_cfg   = pass_cfg_q;
-  assign cfg_beam_blank = beam_blank_q;
+  // beam_blank_q holds the complement of BEAM_BLANK, so that the register
+  // reads 0xFF from reset while its flip-flops still reset low. The new
+  // reset value was made in the metal layers alone, with no new cell.
+  assign beam_blank     = ~beam_blank_q;
+  assign cfg_beam_blank = beam_blank;
 
   // ------------------------------------------------------------------
   // Pulses to the core
@@ -427,7 +432,7 @@
       INDEX_SEGMENTS:      register_value[15:0]  = status_segments;
       INDEX_RENDER_LAST:   register_value[15:0]  = status_render_last;
       INDEX_RENDER_MAX:    register_value[15:0]  = status_render_max;
-      INDEX_BEAM_BLANK:    register_value[7:0]   = beam_blank_q;
+      INDEX_BEAM_BLANK:    register_value[7:0]   = beam_blank;
       default:             ;
     endcase
   end
