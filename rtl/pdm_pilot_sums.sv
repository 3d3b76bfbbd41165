// Exact pilot Stokes vectors summed per category, per sub-block and over the window.
module pdm_pilot_sums (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         freeze,
  input  logic         pilot_valid,
  input  logic [1:0]   pilot_cat,
  input  logic [31:0]  pilot_data,
  input  logic         close,
  input  logic         update,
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
  logic signed [21:0] change [COMPONENTS];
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
  always_ff @(posedge clk) begin
    for (int j = 0; j < COMPONENTS; j++) begin
      if (close) begin
        change[j] <= 22'(win_add ? partial[j] : 21'sd0) - 22'(win_sub ? oldest[j] : 21'sd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COMPONENTS; j++) begin
      if (!rst_n || freeze) begin
        window_sum[j] <= 27'sd0;
      end else if (update) begin
        window_sum[j] <= (win_keep ? window_sum[j] : 27'sd0) + 27'(change[j]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < COMPONENTS; j++) begin
      pilot_sums[27*j +: 27] = window_sum[j];
    end
  end

endmodule
