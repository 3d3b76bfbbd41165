// Exact pilot Stokes vectors summed per category, per sub-block and over the window.
module pdm_pilot_sums (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         freeze,
  input  logic         pilot_valid,
  input  logic [1:0]   pilot_cat,
  input  logic [31:0]  pilot_data,
  input  logic         close,        // partial complete, sums add it
  input  logic         update,       // oldest partial on the macro output
  input  logic         win_add,
  input  logic         win_sub,
  input  logic         win_keep,
  input  logic         ram_enable,
  input  logic         ram_write,
  input  logic [5:0]   ram_address,
  output logic [323:0] pilot_sums
);

  // Component index is 3 * category + m, with m = 0 for s1.
  localparam int COMPONENTS = 12;

  logic               product_valid;
  logic               vector_valid;
  logic signed [17:0] vector [3];
  logic [1:0]         product_category;
  logic [1:0]         category;
  logic signed [20:0] selected [3];
  logic signed [20:0] total [3];
  logic signed [20:0] partial [COMPONENTS];
  logic signed [20:0] oldest [COMPONENTS];
  logic signed [22:0] low_difference [COMPONENTS];
  (* keep *)
  logic signed [26:0] close_sum [COMPONENTS];
  logic signed [1:0]  borrow [COMPONENTS];      // pending carry into bit 21
  logic signed [26:0] window_sum [COMPONENTS];
  logic [255:0]       write_word;
  logic [255:0]       read_word;

  // STOKES VECTOR
  pdm_stokes u_stokes (
    .clk     (clk),
    .in_data (pilot_data),
    .out_s1  (vector[0]),
    .out_s2  (vector[1]),
    .out_s3  (vector[2])
  );

  // STROBE AND CATEGORY PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n || freeze) begin
      product_valid <= 1'b0;
      vector_valid  <= 1'b0;
    end else begin
      product_valid <= pilot_valid;
      vector_valid  <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_category <= pilot_cat;
    category         <= product_category;
  end

  // SUB-BLOCK PARTIALS
  // One adder per component, shared by the four categories.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      selected[m] = partial[3*category + m];
      if (close) begin
        total[m] = 21'(vector[m]);
      end else begin
        total[m] = selected[m] + 21'(vector[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int m = 0; m < 3; m++) begin
        if (!rst_n || freeze) begin
          partial[3*c + m] <= 21'sd0;
        end else if (vector_valid && category == 2'(c)) begin
          partial[3*c + m] <= total[m];
        end else if (close) begin
          partial[3*c + m] <= 21'sd0;
        end
      end
    end
  end

  // WINDOW MACRO
  always_comb begin
    write_word = '0;
    for (int j = 0; j < COMPONENTS; j++) begin
      write_word[21*j +: 21] = partial[j];
      oldest[j] = read_word[21*j +: 21];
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
  // As in the moment sums, the macro output feeds only an adder as wide as
  // the partial, and the close sum is kept apart from it. The update cycle
  // takes the oldest partial from the low 21 bits of each sum and holds the
  // borrow, and the close cycle adds the borrow and the closing partial. The
  // sums are exact in the solve start cycle and the 56 cycles after it.
  always_comb begin
    for (int j = 0; j < COMPONENTS; j++) begin
      low_difference[j] = 23'({1'b0, window_sum[j][20:0]}) - 23'(oldest[j]);
      close_sum[j] = window_sum[j] + (27'(borrow[j]) <<< 21) + 27'(partial[j]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COMPONENTS; j++) begin
      if (!rst_n || freeze) begin
        window_sum[j] <= 27'sd0;
        borrow[j]     <= 2'sd0;
      end else if (update && !win_keep) begin
        window_sum[j] <= 27'sd0;
        borrow[j]     <= 2'sd0;
      end else if (update && win_sub) begin
        window_sum[j][20:0] <= low_difference[j][20:0];
        borrow[j]           <= low_difference[j][22:21];
      end else if (close && win_add) begin
        window_sum[j] <= close_sum[j];
        borrow[j]     <= 2'sd0;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < COMPONENTS; j++) begin
      pilot_sums[27*j +: 27] = window_sum[j];
    end
  end

endmodule
