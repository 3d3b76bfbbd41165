Release 1.1 RTL change: the derotator's clip flag a lane, the clip count (pdm_clip_count) and
its decode and read multiplexer in pdm_regs, with the new file in the design's file list.

diff --git a/design.json b/design.json
index 4ea3b3f..3b070bc 100644
--- a/design.json
+++ b/design.json
@@ -1,6 +1,7 @@
 {
   "top": "curassow_pdm",
   "files": [
+    "rtl/pdm_clip_count.sv",
     "rtl/pdm_clock_gate.sv",
     "rtl/pdm_coeff.sv",
     "rtl/pdm_cordic.sv",
diff --git a/rtl/curassow_pdm.sv b/rtl/curassow_pdm.sv
index 0c119ec..e7921fa 100644
--- a/rtl/curassow_pdm.sv
+++ b/rtl/curassow_pdm.sv
@@ -107,6 +107,8 @@ module curassow_pdm #(
   logic         result_turn;
   logic [19:0]  result_a;
   logic [19:0]  result_b;
+  logic         clip_clear;
+  logic [31:0]  clip_count;
 
   pdm_reg_port u_reg_port (
     .cfg_clk    (cfg_clk),
@@ -149,7 +151,9 @@ module curassow_pdm #(
     .restart_req       (restart_req),
     .ovr_en            (ovr_en),
     .ovr_a             (ovr_a),
-    .ovr_b             (ovr_b)
+    .ovr_b             (ovr_b),
+    .clip_clear        (clip_clear),
+    .clip_count        (clip_count)
   );
 
   // ESTIMATOR
@@ -289,15 +293,29 @@ module curassow_pdm #(
     .coef_b       (coef_b)
   );
 
+  logic [3:0] clip_lanes;
+
   pdm_derotator u_derotator (
-    .clk       (core_clk),
-    .rst_n     (core_rst_sync_n),
-    .der_valid (der_valid),
-    .der_data  (der_data),
-    .coef_a    (coef_a),
-    .coef_b    (coef_b),
-    .out_valid (out_valid),
-    .out_data  (out_data)
+    .clk        (core_clk),
+    .rst_n      (core_rst_sync_n),
+    .der_valid  (der_valid),
+    .der_data   (der_data),
+    .coef_a     (coef_a),
+    .coef_b     (coef_b),
+    .out_valid  (out_valid),
+    .out_data   (out_data),
+    .clip_lanes (clip_lanes)
+  );
+
+  // CLIP COUNT
+  pdm_clip_count #(
+    .CLIP_WIDTH (32)
+  ) u_clip_count (
+    .clk        (core_clk),
+    .rst_n      (core_rst_sync_n),
+    .clip_lanes (clip_lanes),
+    .clear      (clip_clear),
+    .count      (clip_count)
   );
 
   // SCAN
diff --git a/rtl/pdm_clip_count.sv b/rtl/pdm_clip_count.sv
new file mode 100644
index 0000000..2092eac
--- /dev/null
+++ b/rtl/pdm_clip_count.sv
@@ -0,0 +1,33 @@
+// Count of clipped output samples, stopping at all ones.
+module pdm_clip_count #(
+  parameter int CLIP_WIDTH = 32
+) (
+  input  logic                  clk,
+  input  logic                  rst_n,
+  input  logic [3:0]            clip_lanes,
+  input  logic                  clear,
+  output logic [CLIP_WIDTH-1:0] count
+);
+
+  localparam logic [CLIP_WIDTH-1:0] FULL = '1;
+
+  logic [2:0]            clipped;
+  logic [CLIP_WIDTH-1:0] base;
+  logic [CLIP_WIDTH:0]   sum;
+
+  assign clipped = 3'(clip_lanes[0]) + 3'(clip_lanes[1]) + 3'(clip_lanes[2]) + 3'(clip_lanes[3]);
+
+  // A clear drops the old count but keeps the samples of its own edge.
+  assign base = clear ? '0 : count;
+  assign sum = {1'b0, base} + (CLIP_WIDTH + 1)'(clipped);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      count <= '0;
+    else if (sum[CLIP_WIDTH])
+      count <= FULL;
+    else
+      count <= sum[CLIP_WIDTH-1:0];
+  end
+
+endmodule
diff --git a/rtl/pdm_derotator.sv b/rtl/pdm_derotator.sv
index d626da4..03da2d6 100644
--- a/rtl/pdm_derotator.sv
+++ b/rtl/pdm_derotator.sv
@@ -7,7 +7,8 @@ module pdm_derotator (
   input  logic [19:0]  coef_a,
   input  logic [19:0]  coef_b,
   output logic         out_valid,
-  output logic [127:0] out_data
+  output logic [127:0] out_data,
+  output logic [3:0]   clip_lanes
 );
 
   logic signed [9:0] a_real;
@@ -50,6 +51,10 @@ module pdm_derotator (
     return value[7:0];
   endfunction
 
+  function automatic logic clipped(input logic signed [11:0] value);
+    return value[11] ? (value[10:7] != 4'b1111) : (value[10:7] != 4'b0000);
+  endfunction
+
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     logic signed [7:0]  x_real;
     logic signed [7:0]  x_imag;
@@ -59,6 +64,8 @@ module pdm_derotator (
     logic signed [11:0] rounded [4];
     logic [7:0]         part [4];
     logic [7:0]         held [4];
+    logic               part_clip;
+    logic               held_clip;
 
     assign x_real = der_data[32*lane+7:32*lane];
     assign x_imag = der_data[32*lane+15:32*lane+8];
@@ -85,12 +92,21 @@ module pdm_derotator (
       end
     end
 
+    // CLIP FLAG
+    always_ff @(posedge clk) begin
+      part_clip <= clipped(rounded[0]) | clipped(rounded[1]) | clipped(rounded[2]) | clipped(rounded[3]);
+    end
+
     // The parts are ready one stage early and wait here, so the sample
     // latency and the cycle of the coefficient switch stay as scheduled.
     always_ff @(posedge clk) begin
       held <= part;
+      held_clip <= part_clip;
     end
 
+    // The flag goes with the sample that the next edge loads.
+    assign clip_lanes[lane] = held_valid & held_clip;
+
     // OUTPUT
     always_ff @(posedge clk) begin
       if (!rst_n) begin
diff --git a/rtl/pdm_regs.sv b/rtl/pdm_regs.sv
index 8169a58..79052ce 100644
--- a/rtl/pdm_regs.sv
+++ b/rtl/pdm_regs.sv
@@ -22,7 +22,9 @@ module pdm_regs (
   output logic        restart_req,
   output logic        ovr_en,
   output logic [19:0] ovr_a,
-  output logic [19:0] ovr_b
+  output logic [19:0] ovr_b,
+  output logic        clip_clear,
+  input  logic [31:0] clip_count
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h5044_4D01;
@@ -37,6 +39,8 @@ module pdm_regs (
   localparam logic [13:0] WORD_RETARDER = 14'h0A;
   localparam logic [13:0] WORD_MATRIX_A = 14'h0B;
   localparam logic [13:0] WORD_MATRIX_B = 14'h0C;
+  localparam logic [13:0] WORD_CLIP_COUNT = 14'h0D;
+  localparam logic [13:0] WORD_CLIP_CONTROL = 14'h0E;
 
   localparam logic [19:0] UNITY = 20'h00100;  // a = 256 + j0
 
@@ -73,6 +77,7 @@ module pdm_regs (
   assign write_override_a = acc_valid & acc_write & (word == WORD_OVERRIDE_A);
   assign write_override_b = acc_valid & acc_write & (word == WORD_OVERRIDE_B);
   assign read_normal_xy = acc_valid & ~acc_write & (word == WORD_NORMAL_XY);
+  assign clip_clear = acc_valid & acc_write & (word == WORD_CLIP_CONTROL) & acc_wdata[0];
 
   // Window length clamp
   always_comb begin
@@ -197,6 +202,7 @@ module pdm_regs (
       WORD_RETARDER:   acc_rdata = {15'd0, snap_turn, snap_delta};
       WORD_MATRIX_A:   acc_rdata = {6'd0, snap_a[19:10], 6'd0, snap_a[9:0]};
       WORD_MATRIX_B:   acc_rdata = {6'd0, snap_b[19:10], 6'd0, snap_b[9:0]};
+      WORD_CLIP_COUNT: acc_rdata = clip_count;
       default:         acc_rdata = 32'd0;
     endcase
   end
