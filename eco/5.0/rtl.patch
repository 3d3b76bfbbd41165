Release 5.0 RTL change: the moment and pilot windows share one fakeram_256x128 in place of two
fakeram7_64x256. Slot s holds words 4s to 4s+3: moment terms 0 to 2, moment terms 3 to 5, pilot
sums 0 to 5 and pilot sums 6 to 11. The window control holds the macro (u_window_ctrl.u_window),
whose gate takes core_clk with the estimator clock's enable in its own, so that the macro clock
passes one gate and can lead the registers as the delay macros do; it sees an edge exactly where
the estimator clock would pass one. The control makes one access a cycle. It reads the oldest slot's first pilot, second
pilot and first moment words at phases 1 to 3 and writes the first pilot and moment words straight
from the partials at their closes (4 and 5). It reads the second moment word at 6 and writes the
second pilot and moment words at 7 and 8 from a 207-bit hold register, which loads at the closes
behind clock gates of its own. Moment terms 3 to 5 close from the hold register at 8. The pilot
sums are exact from phase 5 and the moment sums from phase 9, so the solver reads the sums of
release 4.0, and solve_start, fill and est_clk_en are unchanged. A freeze after the first moment
update also drops the second word's update and close, so that the sums stay clear. The
pdm_sram_64x256 wrapper is replaced by pdm_sram_256x128 in the sources and in design.json.


diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 04:13:42.148210467 +0000
+++ b/design.json	2026-12-23 04:13:44.853359068 +0000
@@ -16,8 +16,8 @@
     "rtl/pdm_solver.sv",
     "rtl/pdm_solver_iteration.sv",
     "rtl/pdm_solver_jones.sv",
+    "rtl/pdm_sram_256x128.sv",
     "rtl/pdm_sram_256x256.sv",
-    "rtl/pdm_sram_64x256.sv",
     "rtl/pdm_stokes.sv",
     "rtl/pdm_sync.sv",
     "rtl/pdm_window_ctrl.sv",
@@ -77,8 +77,8 @@
   "spec": "doc/plan.rst",
   "model": "model/pdm_model.py",
   "macros": [
-    "fakeram7_256x256",
-    "fakeram7_64x256"
+    "fakeram_256x128",
+    "fakeram7_256x256"
   ],
   "platform": "asap7",
   "flow": {
diff -ruN a/rtl/curassow_pdm.sv b/rtl/curassow_pdm.sv
--- a/rtl/curassow_pdm.sv	2026-12-23 04:13:42.148079723 +0000
+++ b/rtl/curassow_pdm.sv	2026-12-23 04:24:14.516778292 +0000
@@ -173,78 +173,86 @@
   logic         win_add;
   logic         win_sub;
   logic         win_keep;
-  logic         moment_close;
-  logic         moment_update;
-  logic         moment_ram_enable;
-  logic         moment_ram_write;
-  logic [5:0]   moment_ram_address;
+  logic         moment_update_first;
+  logic         moment_close_first;
+  logic         moment_update_second;
+  logic         moment_close_second;
+  logic [80:0]  moment_first_word;
+  logic [80:0]  moment_second_word;
+  logic         pilot_update_first;
+  logic         pilot_update_second;
   logic         pilot_close;
-  logic         pilot_update;
-  logic         pilot_ram_enable;
-  logic         pilot_ram_write;
-  logic [5:0]   pilot_ram_address;
+  logic [125:0] pilot_first_word;
+  logic [125:0] pilot_second_word;
+  logic [127:0] window_word;
 
   pdm_window_ctrl u_window_ctrl (
-    .clk                (core_clk),
-    .rst_n              (core_rst_sync_n),
-    .window_len         (window_len),
-    .freeze             (freeze),
-    .restart_req        (restart_req),
-    .est_clk_en         (est_clk_en),
-    .solve_start        (solve_start),
-    .fill               (fill),
-    .win_add            (win_add),
-    .win_sub            (win_sub),
-    .win_keep           (win_keep),
-    .moment_close       (moment_close),
-    .moment_update      (moment_update),
-    .moment_ram_enable  (moment_ram_enable),
-    .moment_ram_write   (moment_ram_write),
-    .moment_ram_address (moment_ram_address),
-    .pilot_close        (pilot_close),
-    .pilot_update       (pilot_update),
-    .pilot_ram_enable   (pilot_ram_enable),
-    .pilot_ram_write    (pilot_ram_write),
-    .pilot_ram_address  (pilot_ram_address)
+    .clk                  (core_clk),
+    .scan_en              (scan_en),
+    .rst_n                (core_rst_sync_n),
+    .window_len           (window_len),
+    .freeze               (freeze),
+    .restart_req          (restart_req),
+    .est_clk_en           (est_clk_en),
+    .solve_start          (solve_start),
+    .fill                 (fill),
+    .win_add              (win_add),
+    .win_sub              (win_sub),
+    .win_keep             (win_keep),
+    .moment_update_first  (moment_update_first),
+    .moment_close_first   (moment_close_first),
+    .moment_update_second (moment_update_second),
+    .moment_close_second  (moment_close_second),
+    .moment_first_word    (moment_first_word),
+    .moment_second_word   (moment_second_word),
+    .pilot_update_first   (pilot_update_first),
+    .pilot_update_second  (pilot_update_second),
+    .pilot_close          (pilot_close),
+    .pilot_first_word     (pilot_first_word),
+    .pilot_second_word    (pilot_second_word),
+    .window_word          (window_word)
   );
 
   pdm_moments #(
     .ESTIMATOR_LANES (ESTIMATOR_LANES)
   ) u_moments (
-    .clk         (est_clk),
-    .scan_en     (scan_en),
-    .rst_n       (core_rst_sync_n),
-    .freeze      (freeze),
-    .est_valid   (est_valid),
-    .est_data    (est_data),
-    .close       (moment_close),
-    .update      (moment_update),
-    .win_add     (win_add),
-    .win_sub     (win_sub),
-    .win_keep    (win_keep),
-    .ram_enable  (moment_ram_enable),
-    .ram_write   (moment_ram_write),
-    .ram_address (moment_ram_address),
-    .moment_sums (moment_sums)
+    .clk           (est_clk),
+    .scan_en       (scan_en),
+    .rst_n         (core_rst_sync_n),
+    .freeze        (freeze),
+    .est_valid     (est_valid),
+    .est_data      (est_data),
+    .update_first  (moment_update_first),
+    .close_first   (moment_close_first),
+    .update_second (moment_update_second),
+    .close_second  (moment_close_second),
+    .win_add       (win_add),
+    .win_sub       (win_sub),
+    .win_keep      (win_keep),
+    .window_first  (moment_first_word),
+    .window_second (moment_second_word),
+    .window_word   (window_word),
+    .moment_sums   (moment_sums)
   );
 
   pdm_pilot_sums u_pilot_sums (
-    .clk         (est_clk),
-    .scan_en     (scan_en),
-    .rst_n       (core_rst_sync_n),
-    .freeze      (freeze),
-    .pilot_valid (pilot_valid),
-    .pilot_cat   (pilot_cat),
-    .pilot_data  (pilot_data),
-    .close       (pilot_close),
-    .update      (pilot_update),
-    .win_add     (win_add),
-    .win_sub     (win_sub),
-    .win_keep    (win_keep),
-    .ram_enable  (pilot_ram_enable),
-    .ram_write   (pilot_ram_write),
-    .ram_address (pilot_ram_address),
-    .pilot_sums  (pilot_sums)
+    .clk           (est_clk),
+    .scan_en       (scan_en),
+    .rst_n         (core_rst_sync_n),
+    .freeze        (freeze),
+    .pilot_valid   (pilot_valid),
+    .pilot_cat     (pilot_cat),
+    .pilot_data    (pilot_data),
+    .update_first  (pilot_update_first),
+    .update_second (pilot_update_second),
+    .close         (pilot_close),
+    .win_add       (win_add),
+    .win_sub       (win_sub),
+    .win_keep      (win_keep),
+    .window_first  (pilot_first_word),
+    .window_second (pilot_second_word),
+    .window_word   (window_word),
+    .pilot_sums    (pilot_sums)
   );
 
   // SOLVER
diff -ruN a/rtl/pdm_moments.sv b/rtl/pdm_moments.sv
--- a/rtl/pdm_moments.sv	2026-12-23 04:13:42.147196529 +0000
+++ b/rtl/pdm_moments.sv	2026-12-23 04:14:39.888897083 +0000
@@ -8,18 +8,21 @@
   input  logic                          freeze,
   input  logic                          est_valid,
   input  logic [32*ESTIMATOR_LANES-1:0] est_data,
-  input  logic                          close,        // partial complete, sums add it
-  input  logic                          update,       // oldest partial on the macro output
+  input  logic                          update_first,  // oldest terms 0 to 2 on the macro output
+  input  logic                          close_first,   // partial complete, terms 0 to 2 add it
+  input  logic                          update_second, // oldest terms 3 to 5 on the macro output
+  input  logic                          close_second,  // terms 3 to 5 add the hold register
   input  logic                          win_add,
   input  logic                          win_sub,
   input  logic                          win_keep,
-  input  logic                          ram_enable,
-  input  logic                          ram_write,
-  input  logic [5:0]                    ram_address,
+  output logic [80:0]                   window_first,
+  output logic [80:0]                   window_second,
+  input  logic [127:0]                  window_word,
   output logic [197:0]                  moment_sums
 );
 
   localparam int TERMS = 6;
+  localparam int WORD_TERMS = 3;
 
   logic signed [17:0]         lane_product [ESTIMATOR_LANES][TERMS];
   logic                       stokes_product_valid;
@@ -27,14 +30,18 @@
   logic                       product_valid;
   logic signed [18:0]         lane_total [TERMS];
   logic signed [26:0]         partial [TERMS];
-  logic signed [26:0]         oldest [TERMS];
-  logic signed [28:0]         low_difference [TERMS];
+  logic                       hold_clk;
+  logic signed [26:0]         hold [WORD_TERMS];    // terms 3 to 5 of the closed partial
+  logic                       second_live;          // no freeze since the first update
+  logic                       term_update [TERMS];
+  logic                       term_close [TERMS];
+  logic signed [26:0]         oldest [WORD_TERMS];
+  logic signed [26:0]         low_sum [WORD_TERMS];
+  logic signed [28:0]         low_difference [WORD_TERMS];
   (* keep *)
   logic signed [32:0]         close_sum [TERMS];
   logic signed [1:0]          borrow [TERMS];       // pending carry into bit 27
   logic signed [32:0]         window_sum [TERMS];
-  logic [255:0]               write_word;
-  logic [255:0]               read_word;
 
   // STOKES VECTORS AND PRODUCTS
   // Term order: t1 t1, t2 t2, t3 t3, t1 t2, t1 t3, t2 t3.
@@ -109,7 +116,7 @@
     for (int term = 0; term < TERMS; term++) begin
       if (!rst_n || freeze) begin
         partial[term] <= 27'sd0;
-      end else if (close) begin
+      end else if (close_first) begin
         partial[term] <= product_valid ? 27'(lane_total[term]) : 27'sd0;
       end else if (product_valid) begin
         partial[term] <= partial[term] + 27'(lane_total[term]);
@@ -117,39 +124,80 @@
     end
   end
 
-  // WINDOW MACRO
+  // HOLD REGISTER
+  // Terms 3 to 5 wait here for their write and close, three cycles after
+  // the first word's. A freeze pulse leaves them in place, because the
+  // word is still written.
+  pdm_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (close_first),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    for (int term = 0; term < WORD_TERMS; term++) begin
+      hold[term] <= partial[WORD_TERMS + term];
+    end
+  end
+
+  // WINDOW WORDS
   always_comb begin
-    write_word = '0;
-    for (int term = 0; term < TERMS; term++) begin
-      write_word[27*term +: 27] = partial[term];
-      oldest[term] = read_word[27*term +: 27];
+    for (int term = 0; term < WORD_TERMS; term++) begin
+      window_first[27*term +: 27]  = partial[term];
+      window_second[27*term +: 27] = hold[term];
+      oldest[term] = window_word[27*term +: 27];
     end
   end
 
-  pdm_sram_64x256 u_window (
-    .clk          (clk),
-    .test_enable  (scan_en),
-    .enable       (ram_enable),
-    .write_enable (ram_write),
-    .address      (ram_address),
-    .write_data   (write_word),
-    .read_data    (read_word)
-  );
+  // SECOND WORD STEPS
+  // A freeze clears the sums. The second word's update and close count only
+  // if none has come since the first update, so that a freeze during the
+  // schedule leaves all six sums clear and not three.
+  always_ff @(posedge clk) begin
+    if (!rst_n || freeze) begin
+      second_live <= 1'b0;
+    end else if (update_first) begin
+      second_live <= 1'b1;
+    end
+  end
+
+  always_comb begin
+    for (int term = 0; term < TERMS; term++) begin
+      if (term < WORD_TERMS) begin
+        term_update[term] = update_first && win_sub;
+        term_close[term]  = close_first && win_add;
+      end else begin
+        term_update[term] = update_second && second_live && win_sub;
+        term_close[term]  = close_second && second_live && win_add;
+      end
+    end
+  end
 
   // WINDOW SUMS
   // The macro output has the least slack of the block, so it feeds only an
-  // adder as wide as the partial. The update cycle takes the oldest partial
-  // from the low 27 bits of each sum and holds the borrow, and the close
-  // cycle adds the borrow and the closing partial to the whole sum. The close
-  // sum is kept as a net of its own, because synthesis would otherwise share
-  // one carry network between the two adders and put a multiplexer and all
-  // 33 bits behind the macro output. The sums are exact from the cycle after
-  // the close up to the next update, which covers the solve start cycle and
-  // the 56 cycles after it.
+  // adder as wide as the partial, one for each term of a word. The update
+  // cycle takes the oldest partial from the low 27 bits of each sum and
+  // holds the borrow, and the close cycle adds the borrow and the closing
+  // partial to the whole sum. The close sum is kept as a net of its own,
+  // because synthesis would otherwise share one carry network between the
+  // two adders and put a multiplexer and all 33 bits behind the macro
+  // output. Terms 3 to 5 close from the hold register. The sums are exact
+  // from the cycle after the second close up to the next first update.
+  always_comb begin
+    for (int term = 0; term < WORD_TERMS; term++) begin
+      low_sum[term] = update_second ? window_sum[WORD_TERMS + term][26:0] : window_sum[term][26:0];
+      low_difference[term] = 29'({1'b0, low_sum[term]}) - 29'(oldest[term]);
+    end
+  end
+
   always_comb begin
     for (int term = 0; term < TERMS; term++) begin
-      low_difference[term] = 29'({1'b0, window_sum[term][26:0]}) - 29'(oldest[term]);
-      close_sum[term] = window_sum[term] + (33'(borrow[term]) <<< 27) + 33'(partial[term]);
+      if (term < WORD_TERMS) begin
+        close_sum[term] = window_sum[term] + (33'(borrow[term]) <<< 27) + 33'(partial[term]);
+      end else begin
+        close_sum[term] = window_sum[term] + (33'(borrow[term]) <<< 27) + 33'(hold[term - WORD_TERMS]);
+      end
     end
   end
 
@@ -158,13 +206,13 @@
       if (!rst_n || freeze) begin
         window_sum[term] <= 33'sd0;
         borrow[term]     <= 2'sd0;
-      end else if (update && !win_keep) begin
+      end else if (update_first && !win_keep) begin
         window_sum[term] <= 33'sd0;
         borrow[term]     <= 2'sd0;
-      end else if (update && win_sub) begin
-        window_sum[term][26:0] <= low_difference[term][26:0];
-        borrow[term]           <= low_difference[term][28:27];
-      end else if (close && win_add) begin
+      end else if (term_update[term]) begin
+        window_sum[term][26:0] <= low_difference[term % WORD_TERMS][26:0];
+        borrow[term]           <= low_difference[term % WORD_TERMS][28:27];
+      end else if (term_close[term]) begin
         window_sum[term] <= close_sum[term];
         borrow[term]     <= 2'sd0;
       end
diff -ruN a/rtl/pdm_pilot_sums.sv b/rtl/pdm_pilot_sums.sv
--- a/rtl/pdm_pilot_sums.sv	2026-12-23 04:13:42.147303178 +0000
+++ b/rtl/pdm_pilot_sums.sv	2026-12-23 04:14:39.889106175 +0000
@@ -7,19 +7,21 @@
   input  logic         pilot_valid,
   input  logic [1:0]   pilot_cat,
   input  logic [31:0]  pilot_data,
-  input  logic         close,        // partial complete, sums add it
-  input  logic         update,       // oldest partial on the macro output
+  input  logic         update_first,   // oldest sums 0 to 5 on the macro output
+  input  logic         update_second,  // oldest sums 6 to 11 on the macro output
+  input  logic         close,          // partial complete, sums add it
   input  logic         win_add,
   input  logic         win_sub,
   input  logic         win_keep,
-  input  logic         ram_enable,
-  input  logic         ram_write,
-  input  logic [5:0]   ram_address,
+  output logic [125:0] window_first,
+  output logic [125:0] window_second,
+  input  logic [127:0] window_word,
   output logic [323:0] pilot_sums
 );
 
   // Component index is 3 * category + m, with m = 0 for s1.
   localparam int COMPONENTS = 12;
+  localparam int WORD_COMPONENTS = 6;
 
   logic               product_valid;
   logic               vector_valid;
@@ -29,14 +31,16 @@
   logic signed [20:0] selected [3];
   logic signed [20:0] total [3];
   logic signed [20:0] partial [COMPONENTS];
-  logic signed [20:0] oldest [COMPONENTS];
-  logic signed [22:0] low_difference [COMPONENTS];
+  logic               hold_clk;
+  logic signed [20:0] hold [WORD_COMPONENTS];   // sums 6 to 11 of the closed partial
+  logic               component_update [COMPONENTS];
+  logic signed [20:0] oldest [WORD_COMPONENTS];
+  logic signed [20:0] low_sum [WORD_COMPONENTS];
+  logic signed [22:0] low_difference [WORD_COMPONENTS];
   (* keep *)
   logic signed [26:0] close_sum [COMPONENTS];
   logic signed [1:0]  borrow [COMPONENTS];      // pending carry into bit 21
   logic signed [26:0] window_sum [COMPONENTS];
-  logic [255:0]       write_word;
-  logic [255:0]       read_word;
 
   // STOKES VECTOR
   pdm_stokes u_stokes (
@@ -90,34 +94,58 @@
     end
   end
 
-  // WINDOW MACRO
-  always_comb begin
-    write_word = '0;
-    for (int j = 0; j < COMPONENTS; j++) begin
-      write_word[21*j +: 21] = partial[j];
-      oldest[j] = read_word[21*j +: 21];
+  // HOLD REGISTER
+  // Sums 6 to 11 wait here for their write, three cycles after the first
+  // word's. A freeze pulse leaves them in place, because the word is still
+  // written.
+  pdm_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (close),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    for (int j = 0; j < WORD_COMPONENTS; j++) begin
+      hold[j] <= partial[WORD_COMPONENTS + j];
     end
   end
 
-  pdm_sram_64x256 u_window (
-    .clk          (clk),
-    .test_enable  (scan_en),
-    .enable       (ram_enable),
-    .write_enable (ram_write),
-    .address      (ram_address),
-    .write_data   (write_word),
-    .read_data    (read_word)
-  );
+  // WINDOW WORDS
+  always_comb begin
+    for (int j = 0; j < WORD_COMPONENTS; j++) begin
+      window_first[21*j +: 21]  = partial[j];
+      window_second[21*j +: 21] = hold[j];
+      oldest[j] = window_word[21*j +: 21];
+    end
+  end
 
   // WINDOW SUMS
   // As in the moment sums, the macro output feeds only an adder as wide as
-  // the partial, and the close sum is kept apart from it. The update cycle
-  // takes the oldest partial from the low 21 bits of each sum and holds the
-  // borrow, and the close cycle adds the borrow and the closing partial. The
-  // sums are exact in the solve start cycle and the 56 cycles after it.
+  // the partial, one for each sum of a word, and the close sum is kept apart
+  // from it. The update cycle of a word takes the oldest partial from the
+  // low 21 bits of its sums and holds the borrow, and the close cycle adds
+  // the borrows and the closing partial to all twelve. The sums are exact
+  // from the cycle after the close up to the next first update.
+  always_comb begin
+    for (int j = 0; j < COMPONENTS; j++) begin
+      if (j < WORD_COMPONENTS) begin
+        component_update[j] = update_first && win_sub;
+      end else begin
+        component_update[j] = update_second && win_sub;
+      end
+    end
+  end
+
+  always_comb begin
+    for (int j = 0; j < WORD_COMPONENTS; j++) begin
+      low_sum[j] = update_second ? window_sum[WORD_COMPONENTS + j][20:0] : window_sum[j][20:0];
+      low_difference[j] = 23'({1'b0, low_sum[j]}) - 23'(oldest[j]);
+    end
+  end
+
   always_comb begin
     for (int j = 0; j < COMPONENTS; j++) begin
-      low_difference[j] = 23'({1'b0, window_sum[j][20:0]}) - 23'(oldest[j]);
       close_sum[j] = window_sum[j] + (27'(borrow[j]) <<< 21) + 27'(partial[j]);
     end
   end
@@ -127,12 +155,12 @@
       if (!rst_n || freeze) begin
         window_sum[j] <= 27'sd0;
         borrow[j]     <= 2'sd0;
-      end else if (update && !win_keep) begin
+      end else if (update_first && !win_keep) begin
         window_sum[j] <= 27'sd0;
         borrow[j]     <= 2'sd0;
-      end else if (update && win_sub) begin
-        window_sum[j][20:0] <= low_difference[j][20:0];
-        borrow[j]           <= low_difference[j][22:21];
+      end else if (component_update[j]) begin
+        window_sum[j][20:0] <= low_difference[j % WORD_COMPONENTS][20:0];
+        borrow[j]           <= low_difference[j % WORD_COMPONENTS][22:21];
       end else if (close && win_add) begin
         window_sum[j] <= close_sum[j];
         borrow[j]     <= 2'sd0;
diff -ruN a/rtl/pdm_sram_256x128.sv b/rtl/pdm_sram_256x128.sv
--- a/rtl/pdm_sram_256x128.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pdm_sram_256x128.sv	2026-12-23 04:13:50.032011879 +0000
@@ -0,0 +1,37 @@
+// Single-port 256 x 128 window macro for the moment and pilot partials, on the kit's fakeram macro.
+module pdm_sram_256x128 (
+  input  logic         clk,
+  input  logic         test_enable,
+  input  logic         enable,
+  input  logic         write_enable,
+  input  logic [7:0]   address,
+  input  logic [127:0] write_data,
+  output logic [127:0] read_data
+);
+
+  // The pins must be driven from flops, because the macro clock runs early
+  // and its hold is long.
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
+  fakeram_256x128 u_macro (
+    .clk     (macro_clk),
+    .ce_in   (enable),
+    .we_in   (write_enable),
+    .addr_in (address),
+    .wd_in   (write_data),
+    .rd_out  (read_data)
+  );
+
+endmodule
diff -ruN a/rtl/pdm_sram_64x256.sv b/rtl/pdm_sram_64x256.sv
--- a/rtl/pdm_sram_64x256.sv	2026-12-23 04:13:42.147665667 +0000
+++ b/rtl/pdm_sram_64x256.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,37 +0,0 @@
-// Single-port 64 x 256 window bank on the kit's fakeram7 macro.
-module pdm_sram_64x256 (
-  input  logic         clk,
-  input  logic         test_enable,
-  input  logic         enable,
-  input  logic         write_enable,
-  input  logic [5:0]   address,
-  input  logic [255:0] write_data,
-  output logic [255:0] read_data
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
-  fakeram7_64x256 u_macro (
-    .clk     (macro_clk),
-    .ce_in   (enable),
-    .we_in   (write_enable),
-    .addr_in (address),
-    .wd_in   (write_data),
-    .rd_out  (read_data)
-  );
-
-endmodule
diff -ruN a/rtl/pdm_window_ctrl.sv b/rtl/pdm_window_ctrl.sv
--- a/rtl/pdm_window_ctrl.sv	2026-12-23 04:13:42.147813684 +0000
+++ b/rtl/pdm_window_ctrl.sv	2026-12-23 04:24:14.516218814 +0000
@@ -1,61 +1,89 @@
-// Sub-block timing, window length and fill, window macro addressing and solve start.
+// Sub-block timing, window length and fill, the shared window macro and solve start.
 module pdm_window_ctrl (
-  input  logic       clk,
-  input  logic       rst_n,
-  input  logic [6:0] window_len,
-  input  logic       freeze,
-  input  logic       restart_req,
-  output logic       est_clk_en,
-  output logic       solve_start,
-  output logic [6:0] fill,
-  output logic       win_add,
-  output logic       win_sub,
-  output logic       win_keep,
-  output logic       moment_close,
-  output logic       moment_update,
-  output logic       moment_ram_enable,
-  output logic       moment_ram_write,
-  output logic [5:0] moment_ram_address,
-  output logic       pilot_close,
-  output logic       pilot_update,
-  output logic       pilot_ram_enable,
-  output logic       pilot_ram_write,
-  output logic [5:0] pilot_ram_address
+  input  logic         clk,
+  input  logic         scan_en,
+  input  logic         rst_n,
+  input  logic [6:0]   window_len,
+  input  logic         freeze,
+  input  logic         restart_req,
+  output logic         est_clk_en,
+  output logic         solve_start,
+  output logic [6:0]   fill,
+  output logic         win_add,
+  output logic         win_sub,
+  output logic         win_keep,
+  output logic         moment_update_first,
+  output logic         moment_close_first,
+  output logic         moment_update_second,
+  output logic         moment_close_second,
+  input  logic [80:0]  moment_first_word,
+  input  logic [80:0]  moment_second_word,
+  output logic         pilot_update_first,
+  output logic         pilot_update_second,
+  output logic         pilot_close,
+  input  logic [125:0] pilot_first_word,
+  input  logic [125:0] pilot_second_word,
+  output logic [127:0] window_word      // oldest word, in its update cycle
 );
 
   // Phases of the cycles in which each step runs, counted in the sub-block
-  // after the one that closes. Each window unit reads its oldest partial,
-  // drops it from the low bits of its sums in the update cycle and adds the
-  // closing partial in the close cycle. The pilot path is one stage shorter
-  // than the moment path. Both sums are therefore exact from phase 6 up to
-  // the pilot update of the next sub-block, that is in the solve start cycle
-  // and the 56 cycles after it. The solver reads them only in the solve start
-  // cycle and the two cycles after it.
-  localparam logic [5:0] PILOT_READ    = 6'd2;
-  localparam logic [5:0] PILOT_UPDATE  = 6'd3;
-  localparam logic [5:0] PILOT_CLOSE   = 6'd4;
-  localparam logic [5:0] MOMENT_READ   = 6'd3;
-  localparam logic [5:0] MOMENT_UPDATE = 6'd4;
-  localparam logic [5:0] MOMENT_CLOSE  = 6'd5;
-  localparam logic [5:0] FILL_UPDATE   = 6'd7;
-  localparam logic [5:0] SOLVE         = 6'd11;
-
-  logic [5:0] phase;            // port cycle at the pins, mod 64
-  logic [5:0] block;            // sub-block at the pins, mod 64
-  logic       boundary;
-  logic [6:0] window_length;
-  logic       restart_pending;
-  logic       restart_now;
-  logic       restart_armed;    // the open sub-block starts a new window
-  logic       block_frozen;
-  logic       closing_frozen;
-  logic [6:0] fill_base;
-  logic [6:0] fill_next;
-  logic [6:0] close_fill;
-  logic       close_solve;
-  logic [5:0] write_slot;
-  logic [5:0] read_slot;
-  logic       freeze_seen;
+  // after the one that closes. Slot s of the window macro holds words 4s to
+  // 4s + 3: moment terms 0 to 2, moment terms 3 to 5, pilot sums 0 to 5 and
+  // pilot sums 6 to 11. The macro makes one access a cycle. It reads the
+  // oldest slot's words at phases 1, 2, 3 and 6, and a word leaves the low
+  // bits of its sums in the next cycle, its update, with the borrow held
+  // until its close. The first pilot and moment words are written from the
+  // partials in their close cycles, as the sums add them. The second words
+  // wait in hold registers, which load at those closes, and are written at
+  // phases 7 and 8. Moment terms 3 to 5 close from their hold register as it
+  // is written. The pilot sums are therefore exact from phase 5 and the
+  // moment sums from phase 9, up to the first pilot update of the next
+  // sub-block, that is in the solve start cycle and the 55 cycles after it.
+  // The solver reads them only in the solve start cycle and the two cycles
+  // after it.
+  localparam logic [5:0] PILOT_FIRST_READ    = 6'd1;
+  localparam logic [5:0] PILOT_SECOND_READ   = 6'd2;
+  localparam logic [5:0] MOMENT_FIRST_READ   = 6'd3;
+  localparam logic [5:0] PILOT_CLOSE         = 6'd4;
+  localparam logic [5:0] MOMENT_FIRST_CLOSE  = 6'd5;
+  localparam logic [5:0] MOMENT_SECOND_READ  = 6'd6;
+  localparam logic [5:0] PILOT_SECOND_WRITE  = 6'd7;
+  localparam logic [5:0] MOMENT_SECOND_CLOSE = 6'd8;
+  localparam logic [5:0] FILL_UPDATE         = 6'd7;
+  localparam logic [5:0] SOLVE               = 6'd11;
+
+  // Words of a slot
+  localparam int MOMENT_FIRST  = 0;
+  localparam int MOMENT_SECOND = 1;
+  localparam int PILOT_FIRST   = 2;
+  localparam int PILOT_SECOND  = 3;
+
+  logic [5:0]   phase;            // port cycle at the pins, mod 64
+  logic [5:0]   block;            // sub-block at the pins, mod 64
+  logic         boundary;
+  logic [6:0]   window_length;
+  logic         restart_pending;
+  logic         restart_now;
+  logic         restart_armed;    // the open sub-block starts a new window
+  logic         block_frozen;
+  logic         closing_frozen;
+  logic [6:0]   fill_base;
+  logic [6:0]   fill_next;
+  logic [6:0]   close_fill;
+  logic         close_solve;
+  logic [5:0]   write_slot;
+  logic [5:0]   read_slot;
+  logic         freeze_seen;
+  logic [3:0]   read_request;     // one bit a word, for the coming cycle
+  logic [3:0]   write_request;
+  logic [3:0]   request;
+  logic [1:0]   request_word;
+  logic         ram_enable;
+  logic         ram_write;
+  logic [7:0]   ram_address;
+  logic [3:0]   write_select;     // word written in this cycle
+  logic [127:0] write_word;
+  logic         macro_enable;
 
   // SUB-BLOCK COUNTER
   assign boundary = (phase == 6'd63);
@@ -165,42 +193,97 @@
     end
   end
 
-  // MOMENT WINDOW MACRO
-  // The oldest partial is read two cycles before the closing one is written,
-  // so a window of 64 reads its slot before overwriting it.
+  // UPDATE AND CLOSE STROBES
+  // A word's update is the cycle after its read.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      moment_update      <= 1'b0;
-      moment_close       <= 1'b0;
-      moment_ram_enable  <= 1'b0;
-      moment_ram_write   <= 1'b0;
-      moment_ram_address <= 6'd0;
+      pilot_update_first   <= 1'b0;
+      pilot_update_second  <= 1'b0;
+      pilot_close          <= 1'b0;
+      moment_update_first  <= 1'b0;
+      moment_close_first   <= 1'b0;
+      moment_update_second <= 1'b0;
+      moment_close_second  <= 1'b0;
     end else begin
-      moment_update      <= (phase == MOMENT_UPDATE - 6'd1);
-      moment_close       <= (phase == MOMENT_CLOSE - 6'd1);
-      moment_ram_enable  <= ((phase == MOMENT_READ - 6'd1) && win_sub) || ((phase == MOMENT_CLOSE - 6'd1) && win_add);
-      moment_ram_write   <= (phase == MOMENT_CLOSE - 6'd1) && win_add;
-      moment_ram_address <= (phase == MOMENT_READ - 6'd1) ? read_slot : write_slot;
+      pilot_update_first   <= (phase == PILOT_FIRST_READ);
+      pilot_update_second  <= (phase == PILOT_SECOND_READ);
+      pilot_close          <= (phase == PILOT_CLOSE - 6'd1);
+      moment_update_first  <= (phase == MOMENT_FIRST_READ);
+      moment_close_first   <= (phase == MOMENT_FIRST_CLOSE - 6'd1);
+      moment_update_second <= (phase == MOMENT_SECOND_READ);
+      moment_close_second  <= (phase == MOMENT_SECOND_CLOSE - 6'd1);
     end
   end
 
-  // PILOT WINDOW MACRO
+  // WINDOW MACRO SCHEDULE
+  // Each word of the oldest slot is read before the same word of the
+  // closing slot is written, since a window of 64 reads and writes one slot.
+  // Requests are decided a cycle ahead, so that the pins come from flops.
+  always_comb begin
+    read_request                = 4'd0;
+    read_request[PILOT_FIRST]   = (phase == PILOT_FIRST_READ - 6'd1) && win_sub;
+    read_request[PILOT_SECOND]  = (phase == PILOT_SECOND_READ - 6'd1) && win_sub;
+    read_request[MOMENT_FIRST]  = (phase == MOMENT_FIRST_READ - 6'd1) && win_sub;
+    read_request[MOMENT_SECOND] = (phase == MOMENT_SECOND_READ - 6'd1) && win_sub;
+  end
+
+  always_comb begin
+    write_request                = 4'd0;
+    write_request[PILOT_FIRST]   = (phase == PILOT_CLOSE - 6'd1) && win_add;
+    write_request[MOMENT_FIRST]  = (phase == MOMENT_FIRST_CLOSE - 6'd1) && win_add;
+    write_request[PILOT_SECOND]  = (phase == PILOT_SECOND_WRITE - 6'd1) && win_add;
+    write_request[MOMENT_SECOND] = (phase == MOMENT_SECOND_CLOSE - 6'd1) && win_add;
+  end
+
+  assign request = read_request | write_request;
+  assign request_word[1] = request[PILOT_FIRST] | request[PILOT_SECOND];
+  assign request_word[0] = request[MOMENT_SECOND] | request[PILOT_SECOND];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pilot_update      <= 1'b0;
-      pilot_close       <= 1'b0;
-      pilot_ram_enable  <= 1'b0;
-      pilot_ram_write   <= 1'b0;
-      pilot_ram_address <= 6'd0;
+      ram_enable   <= 1'b0;
+      ram_write    <= 1'b0;
+      write_select <= 4'd0;
     end else begin
-      pilot_update      <= (phase == PILOT_UPDATE - 6'd1);
-      pilot_close       <= (phase == PILOT_CLOSE - 6'd1);
-      pilot_ram_enable  <= ((phase == PILOT_READ - 6'd1) && win_sub) || ((phase == PILOT_CLOSE - 6'd1) && win_add);
-      pilot_ram_write   <= (phase == PILOT_CLOSE - 6'd1) && win_add;
-      pilot_ram_address <= (phase == PILOT_READ - 6'd1) ? read_slot : write_slot;
+      ram_enable   <= (request != 4'd0);
+      ram_write    <= (write_request != 4'd0);
+      write_select <= write_request;
     end
   end
 
+  // The address holds between accesses.
+  always_ff @(posedge clk) begin
+    if (write_request != 4'd0) begin
+      ram_address <= {write_slot, request_word};
+    end else if (read_request != 4'd0) begin
+      ram_address <= {read_slot, request_word};
+    end
+  end
+
+  // WINDOW MACRO
+  // The first words come straight from the partials in their close cycles,
+  // the second words from the hold registers.
+  assign write_word = ({128{write_select[MOMENT_FIRST]}} & 128'(moment_first_word))
+                    | ({128{write_select[MOMENT_SECOND]}} & 128'(moment_second_word))
+                    | ({128{write_select[PILOT_FIRST]}} & 128'(pilot_first_word))
+                    | ({128{write_select[PILOT_SECOND]}} & 128'(pilot_second_word));
+
+  // The macro's gate takes core_clk with the estimator's enable in its own,
+  // so that the macro clock passes one gate and can lead the registers as
+  // far as the delay macros do. It sees an edge exactly where the estimator
+  // clock would pass one to it.
+  assign macro_enable = ram_enable && est_clk_en;
+
+  pdm_sram_256x128 u_window (
+    .clk          (clk),
+    .test_enable  (scan_en),
+    .enable       (macro_enable),
+    .write_enable (ram_write),
+    .address      (ram_address),
+    .write_data   (write_word),
+    .read_data    (window_word)
+  );
+
   // ESTIMATOR CLOCK GATE
   // The gate stays open for one edge after freeze rises, so that the
   // estimator clears its partials and sums before its clock stops.
@@ -214,4 +297,12 @@
 
   assign est_clk_en = !rst_n || !freeze || !freeze_seen;
 
+  // MACRO RULE
+  // No cycle asks the window macro for two accesses.
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (({read_request, write_request} & ({read_request, write_request} - 8'd1)) == 8'd0);
+    end
+  end
+
 endmodule
