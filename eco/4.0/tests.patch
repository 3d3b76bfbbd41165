Release 4.0 test change: the simulation model of the fakeram7_256x256 macro, with the pins of the
kit's Liberty and LEF views. It behaves as the other SRAM models do: a write replaces the word and
the read returns the word from before it, and without ce_in the output is unknown. The bench, its
cases and its file lists are those of release 2.0.

diff -ruN a/tb/models/fakeram7_256x256.sv b/tb/models/fakeram7_256x256.sv
--- a/tb/models/fakeram7_256x256.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/fakeram7_256x256.sv	2026-12-22 19:25:19.287586541 +0000
@@ -0,0 +1,26 @@
+// Simulation model of the 256 x 256 SRAM macro with the kit's pin names.
+module fakeram7_256x256 (
+  output logic [255:0] rd_out,
+  input  logic [7:0]   addr_in,
+  input  logic         we_in,
+  input  logic [255:0] wd_in,
+  input  logic         clk,
+  input  logic         ce_in
+);
+
+  logic [255:0] memory [0:255];
+
+  // A write replaces the word and the read returns the word from before it.
+  // Without ce_in the output is unknown, as in the macro.
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end
+      rd_out <= memory[addr_in];
+    end else begin
+      rd_out <= 'x;
+    end
+  end
+
+endmodule
