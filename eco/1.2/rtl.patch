Release 1.2 RTL change: READ_CLEAR, CLIP_CONTROL bit 1, in pdm_regs. A read of CLIP_COUNT with it
set clears the count in the cycle in which the read data flops take it, and CLIP_CONTROL reads it
back in bit 1.

diff --git a/rtl/pdm_regs.sv b/rtl/pdm_regs.sv
index 79052ce..00eaa3c 100644
--- a/rtl/pdm_regs.sv
+++ b/rtl/pdm_regs.sv
@@ -49,6 +49,9 @@ module pdm_regs (
   logic        write_override_a;
   logic        write_override_b;
   logic        read_normal_xy;
+  logic        write_clip_control;
+  logic        read_clip_count;
+  logic        read_clear;  // CLIP_CONTROL[1]
   logic [6:0]  written_len;
   logic        freeze_next;
 
@@ -77,7 +80,12 @@ module pdm_regs (
   assign write_override_a = acc_valid & acc_write & (word == WORD_OVERRIDE_A);
   assign write_override_b = acc_valid & acc_write & (word == WORD_OVERRIDE_B);
   assign read_normal_xy = acc_valid & ~acc_write & (word == WORD_NORMAL_XY);
-  assign clip_clear = acc_valid & acc_write & (word == WORD_CLIP_CONTROL) & acc_wdata[0];
+  assign write_clip_control = acc_valid & acc_write & (word == WORD_CLIP_CONTROL);
+  assign read_clip_count = acc_valid & ~acc_write & (word == WORD_CLIP_COUNT);
+
+  // A read with READ_CLEAR set clears the count in the cycle in which the
+  // read data flops take it, so no clipped sample falls between the two.
+  assign clip_clear = (write_clip_control & acc_wdata[0]) | (read_clear & read_clip_count);
 
   // Window length clamp
   always_comb begin
@@ -110,6 +118,14 @@ module pdm_regs (
     end
   end
 
+  // CLIP CONTROL
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      read_clear <= 1'b0;
+    else if (write_clip_control)
+      read_clear <= acc_wdata[1];
+  end
+
   // OVERRIDE STAGING
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -203,6 +219,7 @@ module pdm_regs (
       WORD_MATRIX_A:   acc_rdata = {6'd0, snap_a[19:10], 6'd0, snap_a[9:0]};
       WORD_MATRIX_B:   acc_rdata = {6'd0, snap_b[19:10], 6'd0, snap_b[9:0]};
       WORD_CLIP_COUNT: acc_rdata = clip_count;
+      WORD_CLIP_CONTROL: acc_rdata = {30'd0, read_clear, 1'b0};
       default:         acc_rdata = 32'd0;
     endcase
   end
