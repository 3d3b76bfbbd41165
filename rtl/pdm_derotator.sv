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
  logic              product_valid;
  logic              pair_valid;
  logic              rounded_valid;

  // COEFFICIENTS
  // Taken straight from the coefficient registers, which placement copies.
  assign a_real = coef_a[9:0];
  assign a_imag = coef_a[19:10];
  assign b_real = coef_b[9:0];
  assign b_imag = coef_b[19:10];

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      pair_valid    <= 1'b0;
      rounded_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= der_valid;
      pair_valid    <= product_valid;
      rounded_valid <= pair_valid;
      out_valid     <= rounded_valid;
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
    logic signed [17:0] product [16];
    logic signed [18:0] pair [8];
    logic signed [19:0] sum [4];
    logic signed [11:0] rounded [4];

    assign x_real = der_data[32*lane+7:32*lane];
    assign x_imag = der_data[32*lane+15:32*lane+8];
    assign y_real = der_data[32*lane+23:32*lane+16];
    assign y_imag = der_data[32*lane+31:32*lane+24];

    // PRODUCTS
    always_ff @(posedge clk) begin
      product[0]  <= a_real * x_real;
      product[1]  <= a_imag * x_imag;
      product[2]  <= b_real * y_real;
      product[3]  <= b_imag * y_imag;
      product[4]  <= a_real * x_imag;
      product[5]  <= a_imag * x_real;
      product[6]  <= b_real * y_imag;
      product[7]  <= b_imag * y_real;
      product[8]  <= a_real * y_real;
      product[9]  <= a_imag * y_imag;
      product[10] <= b_real * x_real;
      product[11] <= b_imag * x_imag;
      product[12] <= a_real * y_imag;
      product[13] <= a_imag * y_real;
      product[14] <= b_imag * x_real;
      product[15] <= b_real * x_imag;
    end

    // PAIR SUMS
    // x' = a x + b y, y' = -conj(b) x + conj(a) y
    always_ff @(posedge clk) begin
      pair[0] <= product[0] - product[1];
      pair[1] <= product[2] - product[3];
      pair[2] <= product[4] + product[5];
      pair[3] <= product[6] + product[7];
      pair[4] <= product[8] + product[9];
      pair[5] <= product[10] + product[11];
      pair[6] <= product[12] - product[13];
      pair[7] <= product[14] - product[15];
    end

    // ROUND HALF UP
    assign sum[0] = pair[0] + pair[1] + 20'sd128;
    assign sum[1] = pair[2] + pair[3] + 20'sd128;
    assign sum[2] = pair[4] - pair[5] + 20'sd128;
    assign sum[3] = pair[6] + pair[7] + 20'sd128;

    always_ff @(posedge clk) begin
      for (int part = 0; part < 4; part++) begin
        rounded[part] <= sum[part][19:8];
      end
    end

    // OUTPUT
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[32*lane+31:32*lane] <= 32'd0;
      end else if (rounded_valid) begin
        out_data[32*lane+7:32*lane]     <= saturate(rounded[0]);
        out_data[32*lane+15:32*lane+8]  <= saturate(rounded[1]);
        out_data[32*lane+23:32*lane+16] <= saturate(rounded[2]);
        out_data[32*lane+31:32*lane+24] <= saturate(rounded[3]);
      end else begin
        out_data[32*lane+31:32*lane] <= 32'd0;
      end
    end
  end

endmodule
