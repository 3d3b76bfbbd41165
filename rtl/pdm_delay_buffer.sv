// Sample delay buffer of four interleaved SRAM banks with a flop valid line.
module pdm_delay_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         buf_valid,
  input  logic [127:0] buf_data,
  output logic         der_valid,
  output logic [127:0] der_data
);

  // The word of port cycle t is written at edge t + 3 and read at edge
  // t + 649, so the read trails the write by 646 cycles, which is 2 mod 4.
  // Reset values put the counters on the port-cycle scale.
  localparam logic [9:0] WRITE_START = 10'd1022;
  localparam logic [9:0] READ_START  = 10'd376;
  localparam int         LINE_LENGTH = 649;
  localparam logic [9:0] LINE_FILLED = 10'd646;

  logic [9:0]   write_count;
  logic [9:0]   read_count;
  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [127:0] write_data;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address [4];
  logic [127:0] bank_read_data [4];
  logic [1:0]   read_bank;
  logic [1:0]   capture_bank;
  logic [127:0] capture_data [4];
  logic [1:0]   read_select;     // bank-read select, copied by placement
  logic [LINE_LENGTH-1:0] valid_line;
  logic         line_ready;

  // BANK COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= WRITE_START;
      read_count  <= READ_START;
    end else begin
      write_count <= write_count + 10'd1;
      read_count  <= read_count + 10'd1;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = (write_count[1:0] == 2'(bank));
      read_hit[bank]  = (read_count[1:0] == 2'(bank));
    end
  end

  // MACRO PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write  <= 4'd0;
    end else begin
      bank_enable <= write_hit | read_hit;
      bank_write  <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_hit[bank]) begin
        bank_address[bank] <= write_count[9:2];
      end else begin
        bank_address[bank] <= read_count[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= buf_data;
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    pdm_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_data),
      .read_data    (bank_read_data[bank])
    );
  end

  // READ CAPTURE
  // Every capture register loads at every edge, but only the one of the
  // bank read at the previous edge holds defined data, and only that one is
  // selected in the next cycle.
  always_ff @(posedge clk) begin
    read_bank    <= read_count[1:0];
    capture_bank <= read_bank;
    read_select  <= capture_bank;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      capture_data[bank] <= bank_read_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    der_data <= capture_data[read_select];
  end

  // VALID LINE
  // The line has no reset, so its output is held low until every bit from
  // before the reset has left it. The write counter first reaches 646 at
  // edge 648 after the reset.
  always_ff @(posedge clk) begin
    valid_line <= {valid_line[LINE_LENGTH-2:0], buf_valid};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
    end else if (write_count == LINE_FILLED) begin
      line_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      der_valid <= 1'b0;
    end else begin
      der_valid <= line_ready & valid_line[LINE_LENGTH-1];
    end
  end

  // BANK RULE
  // A bank never sees a write and a read at one edge.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_hit & read_hit) == 4'd0);
    end
  end

endmodule
