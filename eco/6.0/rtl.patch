Solver start change of releases 3.0 and 6.0: each solve starts its power iteration from the
warm-start normal with 16 added to one component, n3, n2 and n1 in turn by the count of started
solves (Solver, step 3, of the specification). From the warm start alone the iteration never
grew a component that the start lacked, so a clean signal whose normal stood at right angles to
the warm start was never demultiplexed: after reset, a DP-QPSK stream through a 90 degree
rotation about S2 kept the normal on [1, 0, 0] and the identity matrix for as long as it ran.
The counter steps on solve_start, as the STATUS solve count does, and resets with the core.
The sum is formed between the warm-start register and the iterate register's load, so no
stage, budget or latency changes.
--- a/rtl/pdm_solver.sv
+++ b/rtl/pdm_solver.sv
@@ -18,11 +18,13 @@
 
   localparam logic [47:0] NORMAL_RESET = {16'd0, 16'd0, 16'd8192};
   localparam logic [19:0] A_RESET = {10'd0, 10'd256};
+  localparam logic [15:0] START_DITHER = 16'd16;
 
   // FRONT END
   logic        front_busy;
   logic        front_done;
   logic [47:0] warm_normal;
+  logic [47:0] start_normal;
   logic [47:0] iterate;
   logic [47:0] pilot_vector;
   logic        sign_negative;
@@ -36,7 +38,7 @@
     .cancel(freeze),
     .moment_sums(moment_sums),
     .pilot_sums(pilot_sums),
-    .warm_normal(warm_normal),
+    .warm_normal(start_normal),
     .busy(front_busy),
     .done(front_done),
     .iterate(iterate),
@@ -91,6 +93,26 @@
     end
   end
 
+  // START
+  // Each solve starts from the warm-start normal with START_DITHER added to
+  // one component, n3, n2 and n1 in turn, counted by started solves, so that
+  // among any three solves in a row one starts with a part along the normal.
+  logic [1:0] start_axis;  // component index 2, 1, 0, 2, ...
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      start_axis <= 2'd2;
+    end else if (solve_start) begin
+      start_axis <= start_axis == 2'd0 ? 2'd2 : start_axis - 2'd1;
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < 3; k++) begin
+      start_normal[16*k +: 16] = warm_normal[16*k +: 16] + (start_axis == 2'(k) ? START_DITHER : 16'd0);
+    end
+  end
+
   // RESULT
   always_ff @(posedge clk) begin
     if (!rst_n) begin
