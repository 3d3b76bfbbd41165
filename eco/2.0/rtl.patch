Release 2.0 RTL change for power: each SRAM macro's clock is gated by the macro's own enable
(ce_in), with scan_en as the gate's test enable. In release 1.2 the six clock pins drew 18.2 of
the 57.1 mW on the workload at every edge, while a delay-buffer bank is enabled in half of the
cycles and a window macro in 2 of 64 (runs/power.rst). No port changes in any cycle: a macro's
output is only used after an enabled edge, and it now holds where it went unknown.

diff -ru a/rtl/curassow_pdm.sv b/rtl/curassow_pdm.sv
--- a/rtl/curassow_pdm.sv
+++ b/rtl/curassow_pdm.sv
@@ -79,6 +79,7 @@
 
   pdm_delay_buffer u_delay_buffer (
     .clk       (core_clk),
+    .scan_en   (scan_en),
     .rst_n     (core_rst_sync_n),
     .buf_valid (buf_valid),
     .buf_data  (buf_data),
@@ -211,6 +212,7 @@
     .ESTIMATOR_LANES (ESTIMATOR_LANES)
   ) u_moments (
     .clk         (est_clk),
+    .scan_en     (scan_en),
     .rst_n       (core_rst_sync_n),
     .freeze      (freeze),
     .est_valid   (est_valid),
@@ -228,6 +230,7 @@
 
   pdm_pilot_sums u_pilot_sums (
     .clk         (est_clk),
+    .scan_en     (scan_en),
     .rst_n       (core_rst_sync_n),
     .freeze      (freeze),
     .pilot_valid (pilot_valid),
diff -ru a/rtl/pdm_delay_buffer.sv b/rtl/pdm_delay_buffer.sv
--- a/rtl/pdm_delay_buffer.sv
+++ b/rtl/pdm_delay_buffer.sv
@@ -1,6 +1,7 @@
 // Sample delay buffer of four interleaved SRAM banks with a flop valid line.
 module pdm_delay_buffer (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         rst_n,
   input  logic         buf_valid,
   input  logic [127:0] buf_data,
@@ -79,6 +80,7 @@
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank
     pdm_sram_256x128 u_sram (
       .clk          (clk),
+      .test_enable  (scan_en),
       .enable       (bank_enable[bank]),
       .write_enable (bank_write[bank]),
       .address      (bank_address[bank]),
diff -ru a/rtl/pdm_moments.sv b/rtl/pdm_moments.sv
--- a/rtl/pdm_moments.sv
+++ b/rtl/pdm_moments.sv
@@ -3,6 +3,7 @@
   parameter int ESTIMATOR_LANES = 2
 ) (
   input  logic                          clk,
+  input  logic                          scan_en,
   input  logic                          rst_n,
   input  logic                          freeze,
   input  logic                          est_valid,
@@ -127,6 +128,7 @@
 
   pdm_sram_64x256 u_window (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (ram_enable),
     .write_enable (ram_write),
     .address      (ram_address),
diff -ru a/rtl/pdm_pilot_sums.sv b/rtl/pdm_pilot_sums.sv
--- a/rtl/pdm_pilot_sums.sv
+++ b/rtl/pdm_pilot_sums.sv
@@ -1,6 +1,7 @@
 // Exact pilot Stokes vectors summed per category, per sub-block and over the window.
 module pdm_pilot_sums (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         rst_n,
   input  logic         freeze,
   input  logic         pilot_valid,
@@ -100,6 +101,7 @@
 
   pdm_sram_64x256 u_window (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (ram_enable),
     .write_enable (ram_write),
     .address      (ram_address),
diff -ru a/rtl/pdm_sram_256x128.sv b/rtl/pdm_sram_256x128.sv
--- a/rtl/pdm_sram_256x128.sv
+++ b/rtl/pdm_sram_256x128.sv
@@ -1,6 +1,7 @@
 // Single-port 256 x 128 delay buffer bank on the kit's fakeram macro.
 module pdm_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [7:0]   address,
@@ -10,8 +11,22 @@
 
   // The pins must be driven straight from flops and rd_out taken into a
   // flop, because the macro clock runs early and its hold is long.
+  //
+  // The macro's clock pin draws its energy at every edge, whether the
+  // macro is enabled or not, so its clock is gated by the enable itself:
+  // the macro sees an edge only where it reads or writes. Without the
+  // enable its output is not used, and it now holds where it went unknown.
+  logic macro_clk;
+
+  pdm_clock_gate u_ram_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
diff -ru a/rtl/pdm_sram_64x256.sv b/rtl/pdm_sram_64x256.sv
--- a/rtl/pdm_sram_64x256.sv
+++ b/rtl/pdm_sram_64x256.sv
@@ -1,6 +1,7 @@
 // Single-port 64 x 256 window bank on the kit's fakeram7 macro.
 module pdm_sram_64x256 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write_enable,
   input  logic [5:0]   address,
@@ -10,8 +11,22 @@
 
   // The pins must be driven straight from flops and rd_out taken into a
   // flop, because the macro clock runs early and its hold is long.
+  //
+  // The macro's clock pin draws its energy at every edge, whether the
+  // macro is enabled or not, so its clock is gated by the enable itself:
+  // the macro sees an edge only where it reads or writes. Without the
+  // enable its output is not used, and it now holds where it went unknown.
+  logic macro_clk;
+
+  pdm_clock_gate u_ram_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
