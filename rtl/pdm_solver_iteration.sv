// Solver front end: moment scaling, power iteration and the pilot sign test.
module pdm_solver_iteration (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,               // solve start, already qualified by freeze
  input  logic         cancel,              // freeze
  input  logic [197:0] moment_sums,
  input  logic [323:0] pilot_sums,
  input  logic [47:0]  warm_normal,
  output logic         busy,
  output logic         done,                // iterate, pilot vector and flags valid
  output logic [47:0]  iterate,             // {v3, v2, v1}
  output logic [47:0]  pilot_vector,        // {u3, u2, u1}
  output logic         sign_negative,
  output logic         moments_degenerate,  // zero trace or zero iterate
  output logic         pilot_zero
);

  // MOMENT AND PILOT FIELDS
  logic signed [32:0] moment [6];
  logic signed [26:0] pilot [4][3];

  always_comb begin
    for (int term = 0; term < 6; term++) begin
      moment[term] = moment_sums[33*term +: 33];
    end
    for (int category = 0; category < 4; category++) begin
      for (int component = 0; component < 3; component++) begin
        pilot[category][component] = pilot_sums[27*(3*category+component) +: 27];
      end
    end
  end

  // SEQUENCE
  // Steps count cycles from the start cycle (step 0). Iteration m occupies
  // steps 3+6m to 8+6m, and phase = (step + 3) mod 6 names its cycle: the
  // operand register takes rows 1 to 3 in phases 0 to 2, the products follow
  // one step later and their sums one step after that, and phase 5
  // normalizes.
  localparam int LAST_STEP = 55;

  logic       active;
  logic [5:0] step;
  logic [2:0] phase;
  logic [5:0] next_step;
  logic [2:0] next_phase;

  assign next_step = step + 6'd1;
  assign next_phase = (phase == 3'd5) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (cancel) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (step == 6'(LAST_STEP)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 6'd1;
      phase <= 3'd4;
    end else begin
      step <= next_step;
      phase <= next_phase;
    end
  end

  assign done = active && step == 6'(LAST_STEP);
  assign busy = active;

  // STEP DECODE
  logic row_operand;
  logic row_sum;
  logic cross_operand;
  logic cross_sum;
  logic iterate_update;

  assign row_operand = active && phase <= 3'd2 && step <= 6'd50;
  assign row_sum = active && phase >= 3'd2 && phase <= 3'd4 && step <= 6'd53;
  assign cross_operand = active && step >= 6'd6 && step <= 6'd8;
  assign cross_sum = active && step >= 6'd8 && step <= 6'd10;
  assign iterate_update = active && phase == 3'd5 && step >= 6'd8;

  // SCALING
  // The shift e = max(0, bitlength(T) - 15) = bitlength(T >> 15) follows from
  // the trace in step 0. Three adder and shifter lanes form the matrix rows in
  // two steps: B11, B12, B13 in step 1, then B22, B23, B33 in step 2.
  logic signed [34:0] trace_sum;
  logic [4:0]         scale;
  logic               trace_zero;

  function automatic logic [5:0] bit_length(input logic [34:0] value);
    bit_length = 6'd0;
    for (int i = 0; i < 35; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  assign trace_sum = 35'(moment[0]) + 35'(moment[1]) + 35'(moment[2]);

  always_ff @(posedge clk) begin
    if (start) begin
      scale <= 5'(bit_length(trace_sum >> 15));
      trace_zero <= trace_sum == 35'sd0;
    end
  end

  logic               second_row;
  logic signed [33:0] lane_addend [3];
  logic signed [33:0] lane_sum [3];
  logic signed [15:0] lane_scaled [3];
  logic signed [15:0] matrix [6];  // B11, B22, B33, B12, B13, B23

  assign second_row = step == 6'd2;

  // B11 = c22 + c33, B22 = c11 + c33
  assign lane_sum[0] = 34'(second_row ? moment[0] : moment[1]) + 34'(moment[2]);

  // B12 = -c12, B23 = -c23
  assign lane_sum[1] = -34'(second_row ? moment[5] : moment[3]);

  // B13 = -c13 as 0 + ~c13 + 1, B33 = c11 + c22
  assign lane_addend[2] = second_row ? 34'(moment[1]) : ~34'(moment[4]);
  assign lane_sum[2] = (second_row ? 34'(moment[0]) : 34'sd0) + lane_addend[2] + 34'(!second_row);

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_scaled[lane] = 16'(lane_sum[lane] >>> scale);
    end
  end

  always_ff @(posedge clk) begin
    if (active && step == 6'd1) begin
      matrix[0] <= lane_scaled[0];
      matrix[3] <= lane_scaled[1];
      matrix[4] <= lane_scaled[2];
    end
    if (active && second_row) begin
      matrix[1] <= lane_scaled[0];
      matrix[5] <= lane_scaled[1];
      matrix[2] <= lane_scaled[2];
    end
  end

  // NORMALIZATION
  // w >>> (L - 13) and w << (13 - L) are both (w * 2^13) >>> L.
  logic signed [31:0] sum_reg [3];
  logic [31:0]        magnitude;
  logic [4:0]         leading_one;
  logic               sums_zero;
  logic signed [15:0] normalized [3];

  function automatic logic [31:0] absolute(input logic signed [31:0] value);
    absolute = value[31] ? -value : value;
  endfunction

  function automatic logic [4:0] highest_bit(input logic [31:0] value);
    highest_bit = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) begin
        highest_bit = 5'(i);
      end
    end
  endfunction

  assign magnitude = absolute(sum_reg[0]) | absolute(sum_reg[1]) | absolute(sum_reg[2]);
  assign leading_one = highest_bit(magnitude);
  assign sums_zero = magnitude == 32'd0;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      normalized[k] = 16'($signed({sum_reg[k], 13'd0}) >>> leading_one);
    end
  end

  // ITERATE AND PILOT VECTORS
  logic signed [15:0] iterate_reg [3];
  logic signed [15:0] pilot_u [3];
  logic signed [15:0] pilot_w [3];
  logic               iterate_zero;
  logic               pilot_u_zero;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 3; k++) begin
        iterate_reg[k] <= warm_normal[16*k +: 16];
      end
    end else if (iterate_update) begin
      iterate_reg <= normalized;
    end
    if (active && step == 6'd1) begin
      pilot_u <= normalized;
      pilot_u_zero <= sums_zero;
    end
    if (active && step == 6'd2) begin
      pilot_w <= normalized;
    end
    if (active && step == 6'd50) begin
      iterate_zero <= sums_zero;
    end
  end

  // PRODUCTS
  // Three multipliers take one matrix row per cycle from the operand register.
  // In the first iteration their idle cycles form the cross product u x w row
  // by row, and after the last iteration they form v . (u x w) in two halves,
  // so no wider multiplier is needed.
  logic signed [30:0] cross_term [3];
  logic signed [15:0] factor [3];
  logic signed [15:0] factor_next [3];
  logic               factor_pilot;  // products take w instead of v
  logic signed [31:0] product [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      factor_next[k] = 16'sd0;
    end
    if (row_operand) begin
      case (phase)
        3'd0: begin
          factor_next[0] = matrix[0];
          factor_next[1] = matrix[3];
          factor_next[2] = matrix[4];
        end
        3'd1: begin
          factor_next[0] = matrix[3];
          factor_next[1] = matrix[1];
          factor_next[2] = matrix[5];
        end
        default: begin
          factor_next[0] = matrix[4];
          factor_next[1] = matrix[5];
          factor_next[2] = matrix[2];
        end
      endcase
    end
    // rows of [u]x: (0, -u3, u2), (u3, 0, -u1), (-u2, u1, 0)
    if (cross_operand) begin
      case (step)
        6'd6: begin
          factor_next[1] = -pilot_u[2];
          factor_next[2] = pilot_u[1];
        end
        6'd7: begin
          factor_next[0] = pilot_u[2];
          factor_next[2] = -pilot_u[0];
        end
        default: begin
          factor_next[0] = -pilot_u[1];
          factor_next[1] = pilot_u[0];
        end
      endcase
    end
    if (active && step == 6'd51) begin
      for (int k = 0; k < 3; k++) begin
        factor_next[k] = cross_term[k][30:15];
      end
    end
    if (active && step == 6'd52) begin
      for (int k = 0; k < 3; k++) begin
        factor_next[k] = {1'b0, cross_term[k][14:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    factor <= factor_next;
    factor_pilot <= cross_operand;
  end

  logic signed [15:0] multiplicand [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      multiplicand[k] = factor_pilot ? pilot_w[k] : iterate_reg[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      product[k] <= factor[k] * multiplicand[k];
    end
  end

  // SUMS
  logic signed [31:0] product_sum;
  logic [1:0]         sum_index;
  logic signed [31:0] pilot_difference [3];

  assign product_sum = product[0] + product[1] + product[2];

  always_comb begin
    case (phase)
      3'd2:    sum_index = 2'd0;
      3'd3:    sum_index = 2'd1;
      default: sum_index = 2'd2;
    endcase
  end

  // u from P0 - P2 in step 1, w from P1 - P3 in step 2
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (start) begin
        pilot_difference[k] = 32'(pilot[0][k]) - 32'(pilot[2][k]);
      end else begin
        pilot_difference[k] = 32'(pilot[1][k]) - 32'(pilot[3][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || (active && step == 6'd1)) begin
      sum_reg <= pilot_difference;
    end else if (row_sum) begin
      sum_reg[sum_index] <= product_sum;
    end
    if (cross_sum) begin
      cross_term[step[1:0]] <= product_sum[30:0];
    end
  end

  // SIGN
  // g = (sum of the upper halves) * 2^15 + (sum of the lower halves), in step 54
  logic signed [47:0] sign_sum;

  assign sign_sum = (48'(sum_reg[0]) <<< 15) + 48'(product_sum);

  always_ff @(posedge clk) begin
    sign_negative <= sign_sum[47];
  end

  // OUTPUTS
  assign iterate = {iterate_reg[2], iterate_reg[1], iterate_reg[0]};
  assign pilot_vector = {pilot_u[2], pilot_u[1], pilot_u[0]};
  assign moments_degenerate = trace_zero || iterate_zero;
  assign pilot_zero = pilot_u_zero;

endmodule
