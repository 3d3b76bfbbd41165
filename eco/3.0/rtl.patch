Release 3.0 RTL change, the 1.25 GHz speed grade: core_clk at 800 ps in the design description,
and the solver's CORDIC summed ahead of its sign decisions. At 800 ps the CORDIC's load step was
its worst path (x_from_x to u_cordic.x[19], -10.9 ps after the clock tree, runs/timing-3.0.rst):
the quadrant's negations waited for the input signs, and the second micro-rotation for the sign
of the first one's sum. Every sum is now formed at once and the signs pick among them, which is
the same function in every cycle. The bench section is release 2.0's.

--- a/design.json
+++ b/design.json
@@ -27,8 +27,8 @@
   "clocks": [
     {
       "port": "core_clk",
-      "period_ns": 0.889,
-      "target_ns": 0.889
+      "period_ns": 0.8,
+      "target_ns": 0.8
     },
     {
       "port": "cfg_clk",
--- a/rtl/pdm_cordic.sv
+++ b/rtl/pdm_cordic.sv
@@ -117,8 +117,33 @@
     end
   end
 
-  assign x_load = (x_in ^ {WIDTH{negate_xx}}) + (y_in ^ {WIDTH{negate_xy}}) + WIDTH'(negate_xx) + WIDTH'(negate_xy);
-  assign y_load = (x_in ^ {WIDTH{negate_yx}}) + (y_in ^ {WIDTH{negate_yy}}) + WIDTH'(negate_yx) + WIDTH'(negate_yy);
+  // The four signed sums are formed at once, and the quadrant picks two of
+  // them, so the sums need not wait for the signs that choose them.
+  logic signed [WIDTH-1:0] sum_plus_plus;    //  x_in + y_in
+  logic signed [WIDTH-1:0] sum_plus_minus;   //  x_in - y_in
+  logic signed [WIDTH-1:0] sum_minus_plus;   // -x_in + y_in
+  logic signed [WIDTH-1:0] sum_minus_minus;  // -x_in - y_in
+
+  assign sum_plus_plus = x_in + y_in;
+  assign sum_plus_minus = x_in - y_in;
+  assign sum_minus_plus = y_in - x_in;
+  assign sum_minus_minus = -x_in - y_in;
+
+  function automatic logic signed [WIDTH-1:0] signed_sum(input logic negate_x, input logic negate_y,
+                                                           input logic signed [WIDTH-1:0] plus_plus,
+                                                           input logic signed [WIDTH-1:0] plus_minus,
+                                                           input logic signed [WIDTH-1:0] minus_plus,
+                                                           input logic signed [WIDTH-1:0] minus_minus);
+    case ({negate_x, negate_y})
+      2'b00:   signed_sum = plus_plus;
+      2'b01:   signed_sum = plus_minus;
+      2'b10:   signed_sum = minus_plus;
+      default: signed_sum = minus_minus;
+    endcase
+  endfunction
+
+  assign x_load = signed_sum(negate_xx, negate_xy, sum_plus_plus, sum_plus_minus, sum_minus_plus, sum_minus_minus);
+  assign y_load = signed_sum(negate_yx, negate_yy, sum_plus_plus, sum_plus_minus, sum_minus_plus, sum_minus_minus);
   assign z_load = z_in + z_step;
 
   // FIRST MICRO-ROTATION OF A PAIR
@@ -170,8 +195,19 @@
   assign second_x_shift = x_first >>> second_index;
   assign second_y_shift = y_first >>> second_index;
   assign second_angle = arctangent(second_index);
-  assign x_next = x_first + (second_y_shift ^ {WIDTH{!second_up}}) + WIDTH'(!second_up);
-  assign y_next = y_first + (second_x_shift ^ {WIDTH{second_up}}) + WIDTH'(second_up);
+  // Both directions are summed, and the sign of the first micro-rotation's
+  // result picks one, so the sums need not wait for that sign.
+  logic signed [WIDTH-1:0] x_next_up;
+  logic signed [WIDTH-1:0] x_next_down;
+  logic signed [WIDTH-1:0] y_next_up;
+  logic signed [WIDTH-1:0] y_next_down;
+
+  assign x_next_up = x_first + second_y_shift;
+  assign x_next_down = x_first - second_y_shift;
+  assign y_next_up = y_first - second_x_shift;
+  assign y_next_down = y_first + second_x_shift;
+  assign x_next = second_up ? x_next_up : x_next_down;
+  assign y_next = second_up ? y_next_up : y_next_down;
   assign z_next = z_first + (second_angle ^ {16{!second_up}}) + 16'(!second_up);
 
   // REGISTERS
