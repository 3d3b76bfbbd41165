// Solver back end: turn, normal and retarder angles, Jones matrix and sign continuity.
module pdm_solver_jones (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,               // front end done, already qualified by freeze
  input  logic        cancel,              // freeze
  input  logic [47:0] iterate,             // {v3, v2, v1}
  input  logic [47:0] pilot_vector,        // {u3, u2, u1}
  input  logic        sign_negative,
  input  logic        moments_degenerate,
  input  logic        pilot_zero,
  input  logic [15:0] delta_previous,
  input  logic        turn_previous,
  input  logic [19:0] a_previous,          // {im, re}
  input  logic [19:0] b_previous,
  output logic        busy,
  output logic [47:0] normal,              // {n3, n2, n1}
  output logic        warm_write,
  output logic        finish,
  output logic        degenerate,
  output logic [15:0] delta,
  output logic        turn,
  output logic [19:0] a,
  output logic [19:0] b
);

  // CORDIC data are 20 bits wide. Every operand comes from a normalized vector
  // (components within 2^14), so magnitudes stay below 2^18 and the upper bits
  // of a 24-bit word would only repeat the sign.
  localparam int WIDTH = 20;
  localparam logic signed [WIDTH-1:0] GAIN_CORRECTION = 20'sd24167;  // X0, 2^16 / K^2
  localparam logic signed [15:0] GAIN = 16'sd26981;                   // KC, K * 2^14

  // Steps continue the numbering of the front end: the entry registers load
  // in step 55, CORDIC operations start every seven steps from step 56, and
  // the result is handed off in step 115.
  localparam int FIRST_STEP = 56;
  localparam int WARM_STEP = 58;
  localparam int LAST_STEP = 115;

  // SEQUENCE
  logic       active;
  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (cancel) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (step == 7'(LAST_STEP)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 7'(FIRST_STEP);
    end else begin
      step <= step + 7'd1;
    end
  end

  // ENTRY
  // n = -v when the pilot test says so. The turn about S2 negates n1 and n3
  // (and u1 and u3) once more, so each stored component needs one negation.
  logic signed [15:0] iterate_part [3];
  logic signed [15:0] pilot_part [3];
  logic               turn_next;
  logic signed [15:0] normal_reg [3];
  logic signed [15:0] normal_next [3];
  logic signed [15:0] normal_turned_3;  // n'3, entry cycle only
  logic signed [15:0] pilot_turned [3];
  logic               moments_zero;
  logic               pilot_missing;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      iterate_part[k] = iterate[16*k +: 16];
      pilot_part[k] = pilot_vector[16*k +: 16];
    end
  end

  assign turn_next = sign_negative ? iterate_part[0] > 16'sd0 : iterate_part[0][15];
  assign normal_turned_3 = (sign_negative ^ turn_next) ? -iterate_part[2] : iterate_part[2];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      normal_next[k] = sign_negative ? -iterate_part[k] : iterate_part[k];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      normal_reg <= normal_next;
      pilot_turned[0] <= turn_next ? -pilot_part[0] : pilot_part[0];
      pilot_turned[1] <= pilot_part[1];
      pilot_turned[2] <= turn_next ? -pilot_part[2] : pilot_part[2];
      turn <= turn_next;
      moments_zero <= moments_degenerate;
      pilot_missing <= pilot_zero;
      degenerate <= moments_degenerate || (pilot_zero && turn_next != turn_previous);
    end
  end

  assign normal = {normal_reg[2], normal_reg[1], normal_reg[0]};
  assign warm_write = active && step == 7'(WARM_STEP) && !moments_zero;

  // CORDIC ENGINE
  // Operations start every seven steps from step 56. Each one takes its
  // operands from the operand registers, loaded one step ahead, or straight
  // from the engine when it continues the previous operation.
  //   56  (psi, r) = vec(n'2, n'3)
  //   63  (theta, -) = vec((n'1 KC) >>> 14, r)
  //   70  (x1, y1) = rot(u'2, u'3, -psi)
  //   77  (x2, y2) = rot((u'1 KC) >>> 14, x1, -theta)
  //   84  delta = phi + psi, from vec(y2, (y1 KC) >>> 14) started at psi
  //   91  (c, s) = rot(X0, 0, theta >>> 1)
  //   98  A = rot(c, 0, delta >>> 1)
  //   105 B = rot(s, 0, (delta >>> 1) - psi)
  logic                    engine_load;
  logic                    engine_vectoring;
  logic signed [WIDTH-1:0] engine_x_in;
  logic signed [WIDTH-1:0] engine_y_in;
  logic signed [WIDTH-1:0] engine_x;
  logic signed [WIDTH-1:0] engine_y;
  logic signed [15:0]      engine_z;
  logic signed [WIDTH-1:0] operand_x;
  logic signed [WIDTH-1:0] operand_y;
  logic [17:0]             operand_z;        // {plus, minus, angle}
  logic                    x_from_x;         // x operand is the engine's x
  logic                    x_from_y;         // x operand is the engine's y
  logic                    y_from_x;         // y operand is the engine's x

  // Rotation angles are stored folded into [-pi/2, pi/2] with the quarter
  // turn taken out as a flag, {plus, minus, folded angle}.
  function automatic logic [17:0] fold(input logic signed [15:0] angle);
    if (angle > 16'sd16384) begin
      fold = {2'b10, 16'(angle - 16'sd16384)};
    end else if (angle < -16'sd16384) begin
      fold = {2'b01, 16'(angle + 16'sd16384)};
    end else begin
      fold = {2'b00, angle};
    end
  endfunction

  logic signed [WIDTH-1:0] gain_product;     // (operand * KC) >>> 14
  logic signed [15:0]      psi;
  logic [17:0]             psi_negated;      // folded
  logic [17:0]             theta_negated;    // folded
  logic signed [14:0]      theta_half;
  logic [17:0]             delta_half;       // folded delta >>> 1
  logic [17:0]             angle_b;          // folded (delta >>> 1) - psi
  logic [6:0]              next_step;
  logic                    next_valid;

  assign next_step = step + 7'd1;
  assign next_valid = active && !cancel;

  always_ff @(posedge clk) begin
    engine_load <= start || (next_valid && (next_step == 7'd63 || next_step == 7'd70 || next_step == 7'd77
                   || next_step == 7'd84 || next_step == 7'd91 || next_step == 7'd98 || next_step == 7'd105));
    engine_vectoring <= start || (next_valid && (next_step == 7'd63 || next_step == 7'd84));
    x_from_x <= next_valid && next_step == 7'd98;
    x_from_y <= next_valid && next_step == 7'd84;
    y_from_x <= next_valid && (next_step == 7'd63 || next_step == 7'd77);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operand_x <= WIDTH'(normal_next[1]);
      operand_y <= WIDTH'(normal_turned_3);
      operand_z <= 18'd0;
    end else begin
      case (next_step)
        7'd63: begin
          operand_x <= gain_product;
          operand_z <= 18'd0;
        end
        7'd70: begin
          operand_x <= WIDTH'(pilot_turned[1]);
          operand_y <= WIDTH'(pilot_turned[2]);
          operand_z <= psi_negated;
        end
        7'd77: begin
          operand_x <= gain_product;
          operand_z <= theta_negated;
        end
        7'd84: begin
          operand_y <= gain_product;
          operand_z <= {2'b00, psi};
        end
        7'd91: begin
          operand_x <= GAIN_CORRECTION;
          operand_y <= '0;
          operand_z <= {2'b00, 16'(theta_half)};
        end
        7'd98: begin
          operand_z <= delta_half;
        end
        // s is taken as A starts and held for B
        7'd99: begin
          operand_x <= engine_y;
        end
        7'd105: begin
          operand_z <= angle_b;
        end
        default: begin
        end
      endcase
    end
  end

  assign engine_x_in = x_from_x ? engine_x : (x_from_y ? engine_y : operand_x);
  assign engine_y_in = y_from_x ? engine_x : operand_y;

  pdm_cordic #(
    .WIDTH(WIDTH)
  ) u_cordic (
    .clk(clk),
    .load(engine_load),
    .vectoring(engine_vectoring),
    .x_in(engine_x_in),
    .y_in(engine_y_in),
    .z_in(operand_z[15:0]),
    .z_plus(operand_z[17]),
    .z_minus(operand_z[16]),
    .x(engine_x),
    .y(engine_y),
    .z(engine_z)
  );

  // GAIN PRODUCTS
  logic [2:0]              gain_select;      // n'1, u'1, y1
  logic signed [WIDTH-1:0] gain_operand;
  logic                    gain_update;
  logic signed [WIDTH+15:0] gain_full;

  assign gain_operand = ({WIDTH{gain_select[0]}} & (normal_reg[0][15] ? -WIDTH'(normal_reg[0]) : WIDTH'(normal_reg[0])))
                      | ({WIDTH{gain_select[1]}} & WIDTH'(pilot_turned[0]))
                      | ({WIDTH{gain_select[2]}} & engine_y);
  assign gain_update = |gain_select;

  always_ff @(posedge clk) begin
    gain_select <= {next_valid && next_step == 7'd77, next_valid && next_step == 7'd64, start};
  end

  assign gain_full = gain_operand * GAIN;

  always_ff @(posedge clk) begin
    if (gain_update) begin
      gain_product <= WIDTH'(gain_full >>> 14);
    end
  end

  // ANGLES
  always_ff @(posedge clk) begin
    if (active && step == 7'd63) begin
      psi <= engine_z;
      psi_negated <= fold(-engine_z);
    end
    if (active && step == 7'd70) begin
      theta_negated <= fold(-engine_z);
      theta_half <= 15'(engine_z >>> 1);
    end
    if (active && step == 7'd91) begin
      delta <= pilot_missing ? delta_previous : engine_z;
    end
    if (active && step == 7'd92) begin
      delta_half <= fold($signed(delta) >>> 1);
      angle_b <= fold(($signed(delta) >>> 1) - psi);
    end
  end

  // ROUNDING
  // |A| and |B| stay below X0 K^2 plus the truncation of 28 micro-rotations,
  // under 2^16 + 2^7, so q never reaches its saturation bounds and the
  // rounded value is used as it is.
  function automatic logic signed [9:0] round_part(input logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-1:0] rounded;
    rounded = (value + WIDTH'(128)) >>> 8;
    round_part = 10'(rounded);
  endfunction

  logic signed [9:0] a_round [2];  // q(A) {re, im}
  logic signed [9:0] b_round [2];  // q(B) {re, im}

  always_ff @(posedge clk) begin
    if (active && step == 7'd105) begin
      a_round[0] <= round_part(engine_x);
      a_round[1] <= round_part(engine_y);
    end
    if (active && step == 7'd112) begin
      b_round[0] <= round_part(engine_x);
      b_round[1] <= round_part(engine_y);
    end
  end

  // SIGN CONTINUITY
  // Re(a a_p* + b b_p*) is summed one product per step: the q(A) terms in
  // steps 106 and 107, the q(B) terms in steps 113 and 114. With the turn,
  // a = j q(B) and b = j q(A), so the q(A) terms meet b_p and the q(B) terms
  // meet a_p.
  logic signed [9:0]  a_previous_part [2];
  logic signed [9:0]  b_previous_part [2];
  logic [3:0]         term;  // one-hot, steps 106, 107, 113, 114
  logic signed [9:0]  term_round;
  logic signed [10:0] term_previous;
  logic signed [21:0] overlap;

  assign a_previous_part[0] = a_previous[9:0];
  assign a_previous_part[1] = a_previous[19:10];
  assign b_previous_part[0] = b_previous[9:0];
  assign b_previous_part[1] = b_previous[19:10];

  always_ff @(posedge clk) begin
    term[0] <= next_valid && next_step == 7'd106;
    term[1] <= next_valid && next_step == 7'd107;
    term[2] <= next_valid && next_step == 7'd113;
    term[3] <= next_valid && next_step == 7'd114;
  end

  always_comb begin
    term_round = ({10{term[0]}} & a_round[0]) | ({10{term[1]}} & a_round[1])
               | ({10{term[2]}} & b_round[0]) | ({10{term[3]}} & b_round[1]);
    if (turn) begin
      term_previous = ({11{term[0]}} & 11'(b_previous_part[1])) | ({11{term[1]}} & -11'(b_previous_part[0]))
                    | ({11{term[2]}} & 11'(a_previous_part[1])) | ({11{term[3]}} & -11'(a_previous_part[0]));
    end else begin
      term_previous = ({11{term[0]}} & 11'(a_previous_part[0])) | ({11{term[1]}} & 11'(a_previous_part[1]))
                    | ({11{term[2]}} & 11'(b_previous_part[0])) | ({11{term[3]}} & 11'(b_previous_part[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (term[0]) begin
      overlap <= 22'(term_round * term_previous);
    end else if (|term) begin
      overlap <= overlap + 22'(term_round * term_previous);
    end
  end

  // HAND-OFF
  logic flip;

  assign flip = overlap[21];
  assign finish = active && step == 7'(LAST_STEP);
  assign busy = active;

  always_comb begin
    if (turn) begin
      a = {b_round[0], -b_round[1]};
      b = {a_round[0], -a_round[1]};
    end else begin
      a = {a_round[1], a_round[0]};
      b = {b_round[1], b_round[0]};
    end
    if (flip) begin
      a = {-a[19:10], -a[9:0]};
      b = {-b[19:10], -b[9:0]};
    end
  end

endmodule
