// Exact Stokes vector of one dual-polarization sample.
module pdm_stokes (
  input  logic               clk,
  input  logic [31:0]        in_data,
  output logic signed [17:0] out_s1,
  output logic signed [17:0] out_s2,
  output logic signed [17:0] out_s3
);

  logic signed [7:0]  x_i;
  logic signed [7:0]  x_q;
  logic signed [7:0]  y_i;
  logic signed [7:0]  y_q;
  logic signed [15:0] xi_xi;
  logic signed [15:0] xq_xq;
  logic signed [15:0] yi_yi;
  logic signed [15:0] yq_yq;
  logic signed [15:0] xi_yi;
  logic signed [15:0] xq_yq;
  logic signed [15:0] xi_yq;
  logic signed [15:0] xq_yi;
  logic signed [16:0] x_power;
  logic signed [16:0] y_power;
  logic signed [16:0] dot_sum;
  logic signed [16:0] cross_sum;

  // LANE FIELDS
  assign x_i = in_data[7:0];
  assign x_q = in_data[15:8];
  assign y_i = in_data[23:16];
  assign y_q = in_data[31:24];

  // SQUARES AND PRODUCTS
  always_ff @(posedge clk) begin
    xi_xi <= x_i * x_i;
    xq_xq <= x_q * x_q;
    yi_yi <= y_i * y_i;
    yq_yq <= y_q * y_q;
    xi_yi <= x_i * y_i;
    xq_yq <= x_q * y_q;
    xi_yq <= x_i * y_q;
    xq_yi <= x_q * y_i;
  end

  // SUMS
  assign x_power   = 17'(xi_xi) + 17'(xq_xq);
  assign y_power   = 17'(yi_yi) + 17'(yq_yq);
  assign dot_sum   = 17'(xi_yi) + 17'(xq_yq);
  assign cross_sum = 17'(xi_yq) - 17'(xq_yi);

  always_ff @(posedge clk) begin
    out_s1 <= 18'(x_power) - 18'(y_power);
    out_s2 <= {dot_sum, 1'b0};
    out_s3 <= {cross_sum, 1'b0};
  end

endmodule
