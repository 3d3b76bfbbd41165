// Four-lane 2x2 complex multiply by the Jones matrix, rounded and saturated.
module pdm_derotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         der_valid,
  input  logic [127:0] der_data,
  input  logic [19:0]  coef_a,
  input  logic [19:0]  coef_b,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic signed [9:0] a_real;
  logic signed [9:0] a_imag;
  logic signed [9:0] b_real;
  logic signed [9:0] b_imag;
  logic              rounded_valid;
  logic              part_valid;
  logic              held_valid;

  // COEFFICIENTS
  // Taken straight from the coefficient registers, which placement copies.
  assign a_real = coef_a[9:0];
  assign a_imag = coef_a[19:10];
  assign b_real = coef_b[9:0];
  assign b_imag = coef_b[19:10];

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      part_valid    <= 1'b0;
      held_valid    <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      rounded_valid <= der_valid;
      part_valid    <= rounded_valid;
      held_valid    <= part_valid;
      out_valid     <= held_valid;
    end
  end

  function automatic logic [7:0] saturate(input logic signed [11:0] value);
    if (value[11] && (value[10:7] != 4'b1111)) begin
      return 8'h80;
    end
    if (!value[11] && (value[10:7] != 4'b0000)) begin
      return 8'h7f;
    end
    return value[7:0];
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [7:0]  x_real;
    logic signed [7:0]  x_imag;
    logic signed [7:0]  y_real;
    logic signed [7:0]  y_imag;
    logic signed [19:0] sum [4];
    logic signed [11:0] rounded [4];
    logic [7:0]         part [4];
    logic [7:0]         held [4];

    assign x_real = der_data[32*lane+7:32*lane];
    assign x_imag = der_data[32*lane+15:32*lane+8];
    assign y_real = der_data[32*lane+23:32*lane+16];
    assign y_imag = der_data[32*lane+31:32*lane+24];

    // FOUR-TERM SUMS, ROUNDED HALF UP
    // x' = a x + b y, y' = -conj(b) x + conj(a) y
    assign sum[0] = a_real * x_real - a_imag * x_imag + b_real * y_real - b_imag * y_imag + 20'sd128;
    assign sum[1] = a_real * x_imag + a_imag * x_real + b_real * y_imag + b_imag * y_real + 20'sd128;
    assign sum[2] = a_real * y_real + a_imag * y_imag - b_real * x_real - b_imag * x_imag + 20'sd128;
    assign sum[3] = a_real * y_imag - a_imag * y_real + b_imag * x_real - b_real * x_imag + 20'sd128;

    always_ff @(posedge clk) begin
      for (int index = 0; index < 4; index++) begin
        rounded[index] <= sum[index][19:8];
      end
    end

    // SATURATE
    always_ff @(posedge clk) begin
      for (int index = 0; index < 4; index++) begin
        part[index] <= saturate(rounded[index]);
      end
    end

    // The parts are ready one stage early and wait here, so the sample
    // latency and the cycle of the coefficient switch stay as scheduled.
    always_ff @(posedge clk) begin
      held <= part;
    end

    // OUTPUT
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[32*lane+31:32*lane] <= 32'd0;
      end else if (held_valid) begin
        out_data[32*lane+7:32*lane]     <= held[0];
        out_data[32*lane+15:32*lane+8]  <= held[1];
        out_data[32*lane+23:32*lane+16] <= held[2];
        out_data[32*lane+31:32*lane+24] <= held[3];
      end else begin
        out_data[32*lane+31:32*lane] <= 32'd0;
      end
    end
  end

endmodule
