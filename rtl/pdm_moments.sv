// Second moments of the truncated Stokes vectors, summed per sub-block and over the window.
module pdm_moments #(
  parameter int ESTIMATOR_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          freeze,
  input  logic                          est_valid,
  input  logic [32*ESTIMATOR_LANES-1:0] est_data,
  input  logic                          close,        // partial complete, sums add it
  input  logic                          update,       // oldest partial on the macro output
  input  logic                          win_add,
  input  logic                          win_sub,
  input  logic                          win_keep,
  input  logic                          ram_enable,
  input  logic                          ram_write,
  input  logic [5:0]                    ram_address,
  output logic [197:0]                  moment_sums
);

  localparam int TERMS = 6;

  logic signed [17:0]         lane_product [ESTIMATOR_LANES][TERMS];
  logic                       stokes_product_valid;
  logic                       stokes_valid;
  logic                       product_valid;
  logic signed [18:0]         lane_total [TERMS];
  logic signed [26:0]         partial [TERMS];
  logic signed [26:0]         oldest [TERMS];
  logic signed [28:0]         low_difference [TERMS];
  (* keep *)
  logic signed [32:0]         close_sum [TERMS];
  logic signed [1:0]          borrow [TERMS];       // pending carry into bit 27
  logic signed [32:0]         window_sum [TERMS];
  logic [255:0]               write_word;
  logic [255:0]               read_word;

  // STOKES VECTORS AND PRODUCTS
  // Term order: t1 t1, t2 t2, t3 t3, t1 t2, t1 t3, t2 t3.
  for (genvar lane = 0; lane < ESTIMATOR_LANES; lane++) begin : g_lane
    logic signed [17:0] s1;
    logic signed [17:0] s2;
    logic signed [17:0] s3;
    logic signed [9:0]  t1;
    logic signed [9:0]  t2;
    logic signed [9:0]  t3;
    logic signed [17:0] p11;
    logic signed [17:0] p22;
    logic signed [17:0] p33;
    logic signed [17:0] p12;
    logic signed [17:0] p13;
    logic signed [17:0] p23;

    pdm_stokes u_stokes (
      .clk     (clk),
      .in_data (est_data[32*lane +: 32]),
      .out_s1  (s1),
      .out_s2  (s2),
      .out_s3  (s3)
    );

    assign t1 = 10'(s1 >>> 8);
    assign t2 = 10'(s2 >>> 8);
    assign t3 = 10'(s3 >>> 8);

    always_ff @(posedge clk) begin
      p11 <= t1 * t1;
      p22 <= t2 * t2;
      p33 <= t3 * t3;
      p12 <= t1 * t2;
      p13 <= t1 * t3;
      p23 <= t2 * t3;
    end

    assign lane_product[lane][0] = p11;
    assign lane_product[lane][1] = p22;
    assign lane_product[lane][2] = p33;
    assign lane_product[lane][3] = p12;
    assign lane_product[lane][4] = p13;
    assign lane_product[lane][5] = p23;
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n || freeze) begin
      stokes_product_valid <= 1'b0;
      stokes_valid         <= 1'b0;
      product_valid        <= 1'b0;
    end else begin
      stokes_product_valid <= est_valid;
      stokes_valid         <= stokes_product_valid;
      product_valid        <= stokes_valid;
    end
  end

  // LANE SUM
  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      lane_total[term] = 19'sd0;
      for (int lane = 0; lane < ESTIMATOR_LANES; lane++) begin
        lane_total[term] = lane_total[term] + 19'(lane_product[lane][term]);
      end
    end
  end

  // SUB-BLOCK PARTIALS
  always_ff @(posedge clk) begin
    for (int term = 0; term < TERMS; term++) begin
      if (!rst_n || freeze) begin
        partial[term] <= 27'sd0;
      end else if (close) begin
        partial[term] <= product_valid ? 27'(lane_total[term]) : 27'sd0;
      end else if (product_valid) begin
        partial[term] <= partial[term] + 27'(lane_total[term]);
      end
    end
  end

  // WINDOW MACRO
  always_comb begin
    write_word = '0;
    for (int term = 0; term < TERMS; term++) begin
      write_word[27*term +: 27] = partial[term];
      oldest[term] = read_word[27*term +: 27];
    end
  end

  pdm_sram_64x256 u_window (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (write_word),
    .read_data    (read_word)
  );

  // WINDOW SUMS
  // The macro output has the least slack of the block, so it feeds only an
  // adder as wide as the partial. The update cycle takes the oldest partial
  // from the low 27 bits of each sum and holds the borrow, and the close
  // cycle adds the borrow and the closing partial to the whole sum. The close
  // sum is kept as a net of its own, because synthesis would otherwise share
  // one carry network between the two adders and put a multiplexer and all
  // 33 bits behind the macro output. The sums are exact from the cycle after
  // the close up to the next update, which covers the solve start cycle and
  // the 56 cycles after it.
  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      low_difference[term] = 29'({1'b0, window_sum[term][26:0]}) - 29'(oldest[term]);
      close_sum[term] = window_sum[term] + (33'(borrow[term]) <<< 27) + 33'(partial[term]);
    end
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < TERMS; term++) begin
      if (!rst_n || freeze) begin
        window_sum[term] <= 33'sd0;
        borrow[term]     <= 2'sd0;
      end else if (update && !win_keep) begin
        window_sum[term] <= 33'sd0;
        borrow[term]     <= 2'sd0;
      end else if (update && win_sub) begin
        window_sum[term][26:0] <= low_difference[term][26:0];
        borrow[term]           <= low_difference[term][28:27];
      end else if (close && win_add) begin
        window_sum[term] <= close_sum[term];
        borrow[term]     <= 2'sd0;
      end
    end
  end

  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      moment_sums[33*term +: 33] = window_sum[term];
    end
  end

endmodule
