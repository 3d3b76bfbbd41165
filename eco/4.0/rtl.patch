Release 4.0 RTL change: the delay buffer in two fakeram7_256x256 macros instead of four
fakeram_256x128. The rows of port cycles 2p and 2p+1 form one 256-bit word (pair p) in bank p mod 2
at address (p >> 1) mod 256. The pair is written at edge 2p+4 from a first-row register and the
write register, and read at edge 2p+649 into one capture register behind a 2:1 bank select
(read_select). The output register takes the first row and then the second (row_select), so
der_data reaches the derotator in the same cycles as in release 2.0. Writes fall on even edges and
reads on odd ones, and each macro sees a clock edge every second cycle. The first-row and capture
registers load every other cycle behind clock gates of their own. The buffer holds 640 data flops
(write 256, capture 256, output 128) against 768. der_valid and the valid line are unchanged, and
der_data differs from release 2.0 only in cycles without der_valid after a reset. The
pdm_sram_256x128 wrapper is replaced by pdm_sram_256x256 in the sources and in design.json.

diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-22 19:21:10.993472456 +0000
+++ b/design.json	2026-12-22 19:24:58.661909322 +0000
@@ -16,7 +16,7 @@
     "rtl/pdm_solver.sv",
     "rtl/pdm_solver_iteration.sv",
     "rtl/pdm_solver_jones.sv",
-    "rtl/pdm_sram_256x128.sv",
+    "rtl/pdm_sram_256x256.sv",
     "rtl/pdm_sram_64x256.sv",
     "rtl/pdm_stokes.sv",
     "rtl/pdm_sync.sv",
@@ -77,7 +77,7 @@
   "spec": "doc/plan.rst",
   "model": "model/pdm_model.py",
   "macros": [
-    "fakeram_256x128",
+    "fakeram7_256x256",
     "fakeram7_64x256"
   ],
   "platform": "asap7",
diff -ruN a/rtl/pdm_delay_buffer.sv b/rtl/pdm_delay_buffer.sv
--- a/rtl/pdm_delay_buffer.sv	2026-12-22 19:21:10.992973922 +0000
+++ b/rtl/pdm_delay_buffer.sv	2026-12-22 19:21:49.505258318 +0000
@@ -1,4 +1,4 @@
-// Sample delay buffer of four interleaved SRAM banks with a flop valid line.
+// Sample delay buffer of two SRAM banks holding row pairs, with a flop valid line.
 module pdm_delay_buffer (
   input  logic         clk,
   input  logic         scan_en,
@@ -9,9 +9,11 @@
   output logic [127:0] der_data
 );
 
-  // The word of port cycle t is written at edge t + 3 and read at edge
-  // t + 649, so the read trails the write by 646 cycles, which is 2 mod 4.
-  // Reset values put the counters on the port-cycle scale.
+  // The rows of port cycles 2p and 2p + 1 form pair p, one word of bank
+  // p mod 2 at address (p >> 1) mod 256. The pair is written at edge 2p + 4
+  // and read at edge 2p + 649, so writes fall on even edges and reads on
+  // odd ones. Row t reaches der_data at edge t + 651, whichever row of its
+  // pair it is. Reset values put the counters on the port-cycle scale.
   localparam logic [9:0] WRITE_START = 10'd1022;
   localparam logic [9:0] READ_START  = 10'd376;
   localparam int         LINE_LENGTH = 649;
@@ -19,17 +21,19 @@
 
   logic [9:0]   write_count;
   logic [9:0]   read_count;
-  logic [3:0]   write_hit;
-  logic [3:0]   read_hit;
+  logic [1:0]   write_hit;
+  logic [1:0]   read_hit;
   logic [127:0] write_data;
-  logic [3:0]   bank_enable;
-  logic [3:0]   bank_write;
-  logic [7:0]   bank_address [4];
-  logic [127:0] bank_read_data [4];
-  logic [1:0]   read_bank;
-  logic [1:0]   capture_bank;
-  logic [127:0] capture_data [4];
-  logic [1:0]   read_select;     // bank-read select, copied by placement
+  logic [127:0] first_row;       // row 2p, held until the pair is written
+  logic         first_row_clk;
+  logic [1:0]   bank_enable;
+  logic [1:0]   bank_write;
+  logic [7:0]   bank_address [2];
+  logic [255:0] bank_read_data [2];
+  logic         read_select;     // bank-read select, copied by placement
+  logic         capture_clk;
+  logic [255:0] capture_data;
+  logic         row_select;      // second row of the pair to der_data
   logic [LINE_LENGTH-1:0] valid_line;
   logic         line_ready;
 
@@ -44,18 +48,20 @@
     end
   end
 
+  // A pair is written on the count of its second row and read on the count
+  // of its first.
   always_comb begin
-    for (int bank = 0; bank < 4; bank++) begin
-      write_hit[bank] = (write_count[1:0] == 2'(bank));
-      read_hit[bank]  = (read_count[1:0] == 2'(bank));
+    for (int bank = 0; bank < 2; bank++) begin
+      write_hit[bank] = write_count[0] & (write_count[1] == 1'(bank));
+      read_hit[bank]  = !read_count[0] & (read_count[1] == 1'(bank));
     end
   end
 
   // MACRO PINS
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      bank_enable <= 4'd0;
-      bank_write  <= 4'd0;
+      bank_enable <= 2'd0;
+      bank_write  <= 2'd0;
     end else begin
       bank_enable <= write_hit | read_hit;
       bank_write  <= write_hit;
@@ -63,7 +69,7 @@
   end
 
   always_ff @(posedge clk) begin
-    for (int bank = 0; bank < 4; bank++) begin
+    for (int bank = 0; bank < 2; bank++) begin
       if (write_hit[bank]) begin
         bank_address[bank] <= write_count[9:2];
       end else begin
@@ -76,37 +82,58 @@
     write_data <= buf_data;
   end
 
+  // FIRST ROW
+  pdm_clock_gate u_first_row_gate (
+    .clk         (clk),
+    .enable      (write_count[0]),
+    .test_enable (scan_en),
+    .gated_clk   (first_row_clk)
+  );
+
+  always_ff @(posedge first_row_clk) begin
+    first_row <= write_data;
+  end
+
   // BANKS
-  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
-    pdm_sram_256x128 u_sram (
+  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
+    pdm_sram_256x256 u_sram (
       .clk          (clk),
       .test_enable  (scan_en),
       .enable       (bank_enable[bank]),
       .write_enable (bank_write[bank]),
       .address      (bank_address[bank]),
-      .write_data   (write_data),
+      .write_data   ({write_data, first_row}),
       .read_data    (bank_read_data[bank])
     );
   end
 
   // READ CAPTURE
-  // Every capture register loads at every edge, but only the one of the
-  // bank read at the previous edge holds defined data, and only that one is
-  // selected in the next cycle.
+  // The pair read at one edge is captured at the next, while the bank's
+  // output holds until the bank's own next edge, two edges later. The
+  // capture register then holds the pair for two cycles: der_data takes
+  // the first row, and then the second as the next pair comes in.
   always_ff @(posedge clk) begin
-    read_bank    <= read_count[1:0];
-    capture_bank <= read_bank;
-    read_select  <= capture_bank;
+    read_select <= read_count[1];
+    row_select  <= read_count[0];
   end
 
-  always_ff @(posedge clk) begin
-    for (int bank = 0; bank < 4; bank++) begin
-      capture_data[bank] <= bank_read_data[bank];
-    end
+  pdm_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (row_select),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
+    capture_data <= bank_read_data[read_select];
   end
 
   always_ff @(posedge clk) begin
-    der_data <= capture_data[read_select];
+    if (row_select) begin
+      der_data <= capture_data[255:128];
+    end else begin
+      der_data <= capture_data[127:0];
+    end
   end
 
   // VALID LINE
@@ -137,7 +164,7 @@
   // A bank never sees a write and a read at one edge.
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert ((write_hit & read_hit) == 4'd0);
+      assert ((write_hit & read_hit) == 2'd0);
     end
   end
 
diff -ruN a/rtl/pdm_sram_256x128.sv b/rtl/pdm_sram_256x128.sv
--- a/rtl/pdm_sram_256x128.sv	2026-12-22 19:21:10.992189473 +0000
+++ b/rtl/pdm_sram_256x128.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,37 +0,0 @@
-// Single-port 256 x 128 delay buffer bank on the kit's fakeram macro.
-module pdm_sram_256x128 (
-  input  logic         clk,
-  input  logic         test_enable,
-  input  logic         enable,
-  input  logic         write_enable,
-  input  logic [7:0]   address,
-  input  logic [127:0] write_data,
-  output logic [127:0] read_data
-);
-
-  // The pins must be driven straight from flops and rd_out taken into a
-  // flop, because the macro clock runs early and its hold is long.
-  //
-  // The macro's clock pin draws its energy at every edge, whether the
-  // macro is enabled or not, so its clock is gated by the enable itself:
-  // the macro sees an edge only where it reads or writes. Without the
-  // enable its output is not used, and it now holds where it went unknown.
-  logic macro_clk;
-
-  pdm_clock_gate u_ram_gate (
-    .clk         (clk),
-    .enable      (enable),
-    .test_enable (test_enable),
-    .gated_clk   (macro_clk)
-  );
-
-  fakeram_256x128 u_macro (
-    .clk     (macro_clk),
-    .ce_in   (enable),
-    .we_in   (write_enable),
-    .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
-  );
-
-endmodule
diff -ruN a/rtl/pdm_sram_256x256.sv b/rtl/pdm_sram_256x256.sv
--- a/rtl/pdm_sram_256x256.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pdm_sram_256x256.sv	2026-12-22 19:21:28.135104197 +0000
@@ -0,0 +1,35 @@
+// Single-port 256 x 256 delay buffer bank on the kit's fakeram7 macro.
+module pdm_sram_256x256 (
+  input  logic         clk,
+  input  logic         test_enable,
+  input  logic         enable,
+  input  logic         write_enable,
+  input  logic [7:0]   address,
+  input  logic [255:0] write_data,
+  output logic [255:0] read_data
+);
+
+  // The pins must be driven straight from flops and rd_out taken into a
+  // flop, because the macro clock runs early and its hold is long.
+  //
+  // The macro's clock is gated by its own enable, so it sees an edge only
+  // where it reads or writes, and its output holds in between.
+  logic macro_clk;
+
+  pdm_clock_gate u_ram_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
+  fakeram7_256x256 u_macro (
+    .clk     (macro_clk),
+    .ce_in   (enable),
+    .we_in   (write_enable),
+    .addr_in (address),
+    .wd_in   (write_data),
+    .rd_out  (read_data)
+  );
+
+endmodule
