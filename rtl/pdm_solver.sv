// Polarization solver: normal, retarder and Jones matrix of one window per solve.
module pdm_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         solve_start,
  input  logic [197:0] moment_sums,
  input  logic [323:0] pilot_sums,
  input  logic         freeze,
  output logic         busy,
  output logic         result_valid,
  output logic         result_degenerate,
  output logic [47:0]  result_normal,      // {n3, n2, n1}
  output logic [15:0]  result_delta,
  output logic         result_turn,
  output logic [19:0]  result_a,           // {im, re}
  output logic [19:0]  result_b
);

  localparam logic [47:0] NORMAL_RESET = {16'd0, 16'd0, 16'd8192};
  localparam logic [19:0] A_RESET = {10'd0, 10'd256};

  // FRONT END
  logic        front_busy;
  logic        front_done;
  logic [47:0] warm_normal;
  logic [47:0] iterate;
  logic [47:0] pilot_vector;
  logic        sign_negative;
  logic        moments_degenerate;
  logic        pilot_zero;

  pdm_solver_iteration u_iteration (
    .clk(clk),
    .rst_n(rst_n),
    .start(solve_start && !freeze),
    .cancel(freeze),
    .moment_sums(moment_sums),
    .pilot_sums(pilot_sums),
    .warm_normal(warm_normal),
    .busy(front_busy),
    .done(front_done),
    .iterate(iterate),
    .pilot_vector(pilot_vector),
    .sign_negative(sign_negative),
    .moments_degenerate(moments_degenerate),
    .pilot_zero(pilot_zero)
  );

  // BACK END
  logic        back_busy;
  logic [47:0] normal;
  logic        warm_write;
  logic        finish;
  logic        degenerate;
  logic [15:0] delta;
  logic        turn;
  logic [19:0] a;
  logic [19:0] b;

  pdm_solver_jones u_jones (
    .clk(clk),
    .rst_n(rst_n),
    .start(front_done && !freeze),
    .cancel(freeze),
    .iterate(iterate),
    .pilot_vector(pilot_vector),
    .sign_negative(sign_negative),
    .moments_degenerate(moments_degenerate),
    .pilot_zero(pilot_zero),
    .delta_previous(result_delta),
    .turn_previous(result_turn),
    .a_previous(result_a),
    .b_previous(result_b),
    .busy(back_busy),
    .normal(normal),
    .warm_write(warm_write),
    .finish(finish),
    .degenerate(degenerate),
    .delta(delta),
    .turn(turn),
    .a(a),
    .b(b)
  );

  // WARM START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm_normal <= NORMAL_RESET;
    end else if (warm_write && !freeze) begin
      warm_normal <= normal;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_degenerate <= 1'b0;
    end else begin
      result_valid <= finish && !freeze && !degenerate;
      result_degenerate <= finish && !freeze && degenerate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_normal <= NORMAL_RESET;
      result_delta <= 16'd0;
      result_turn <= 1'b0;
      result_a <= A_RESET;
      result_b <= 20'd0;
    end else if (finish && !freeze && !degenerate) begin
      result_normal <= normal;
      result_delta <= delta;
      result_turn <= turn;
      result_a <= a;
      result_b <= b;
    end
  end

  // CLOCK GATE ENABLE
  // The pulse flops are included so that they clear before the gate closes.
  assign busy = front_busy || back_busy || result_valid || result_degenerate;

endmodule
