// Coefficient registers of the derotator, switched at the output sub-block boundary.
module pdm_coeff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [19:0] result_a,
  input  logic [19:0] result_b,
  input  logic        freeze,
  input  logic        ovr_en,
  input  logic [19:0] ovr_a,
  input  logic [19:0] ovr_b,
  output logic [19:0] coef_a,
  output logic [19:0] coef_b
);

  // The first sample of output sub-block j reaches the multipliers at edge
  // 64j + 651, which is phase 11 of the port-cycle count.
  localparam logic [5:0]  BOUNDARY_PHASE = 6'd11;
  localparam logic [19:0] IDENTITY_A     = 20'h00100;
  localparam logic [19:0] IDENTITY_B     = 20'h00000;

  logic [5:0]  phase;
  logic        boundary;     // the next edge is an output boundary
  logic        next_ok;      // a solver result waits for its boundary
  logic [19:0] next_a;
  logic [19:0] next_b;
  logic [19:0] solver_a;     // solver matrix in use, held through freeze
  logic [19:0] solver_b;
  logic        take_next;
  logic [19:0] solver_new_a;
  logic [19:0] solver_new_b;

  // BOUNDARY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase    <= 6'd0;
      boundary <= 1'b0;
    end else begin
      phase    <= phase + 6'd1;
      boundary <= (phase == BOUNDARY_PHASE - 6'd1);
    end
  end

  // SOLVER RESULT
  // A result handed off in a boundary cycle waits for the next boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ok <= 1'b0;
    end else if (result_valid && !freeze) begin
      next_ok <= 1'b1;
    end else if (freeze || boundary) begin
      next_ok <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !freeze) begin
      next_a <= result_a;
      next_b <= result_b;
    end
  end

  // MATRIX IN USE
  assign take_next    = next_ok & ~freeze;
  assign solver_new_a = take_next ? next_a : solver_a;
  assign solver_new_b = take_next ? next_b : solver_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_a <= IDENTITY_A;
      solver_b <= IDENTITY_B;
    end else if (boundary) begin
      solver_a <= solver_new_a;
      solver_b <= solver_new_b;
    end
  end

  // The override pending set moves into use here and takes priority over
  // the held solver matrix.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_a <= IDENTITY_A;
      coef_b <= IDENTITY_B;
    end else if (boundary) begin
      coef_a <= ovr_en ? ovr_a : solver_new_a;
      coef_b <= ovr_en ? ovr_b : solver_new_b;
    end
  end

endmodule
