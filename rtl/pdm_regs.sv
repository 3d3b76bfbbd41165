// Register file, status counters and readback snapshot on core_clk.
module pdm_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  input  logic        solve_start,
  input  logic        result_valid,
  input  logic [47:0] result_normal,
  input  logic [15:0] result_delta,
  input  logic        result_turn,
  input  logic [19:0] result_a,
  input  logic [19:0] result_b,
  input  logic        result_degenerate,
  input  logic        pilot_ignored,
  input  logic [6:0]  fill,
  output logic [6:0]  window_len,
  output logic        freeze,
  output logic        restart_req,
  output logic        ovr_en,
  output logic [19:0] ovr_a,
  output logic [19:0] ovr_b
);

  localparam logic [31:0] BLOCK_ID = 32'h5044_4D01;

  localparam logic [13:0] WORD_ID = 14'h00;
  localparam logic [13:0] WORD_CONTROL = 14'h01;
  localparam logic [13:0] WORD_OVERRIDE_A = 14'h02;
  localparam logic [13:0] WORD_OVERRIDE_B = 14'h03;
  localparam logic [13:0] WORD_STATUS = 14'h04;
  localparam logic [13:0] WORD_NORMAL_XY = 14'h08;
  localparam logic [13:0] WORD_NORMAL_Z = 14'h09;
  localparam logic [13:0] WORD_RETARDER = 14'h0A;
  localparam logic [13:0] WORD_MATRIX_A = 14'h0B;
  localparam logic [13:0] WORD_MATRIX_B = 14'h0C;

  localparam logic [19:0] UNITY = 20'h00100;  // a = 256 + j0

  logic [13:0] word;
  logic        write_control;
  logic        write_override_a;
  logic        write_override_b;
  logic        read_normal_xy;
  logic [6:0]  written_len;
  logic        freeze_next;

  logic [19:0] override_a;  // {im, re} as written
  logic [19:0] override_b;

  logic [7:0]  solve_count;
  logic [7:0]  ignored_count;
  logic [7:0]  degenerate_count;

  logic [47:0] normal;      // {n3, n2, n1}
  logic [15:0] delta;
  logic        turn;
  logic [19:0] matrix_a;
  logic [19:0] matrix_b;

  logic [15:0] snap_n3;
  logic [15:0] snap_delta;
  logic        snap_turn;
  logic [19:0] snap_a;
  logic [19:0] snap_b;

  // DECODE
  assign word = acc_addr[15:2];
  assign write_control = acc_valid & acc_write & (word == WORD_CONTROL);
  assign write_override_a = acc_valid & acc_write & (word == WORD_OVERRIDE_A);
  assign write_override_b = acc_valid & acc_write & (word == WORD_OVERRIDE_B);
  assign read_normal_xy = acc_valid & ~acc_write & (word == WORD_NORMAL_XY);

  // Window length clamp
  always_comb begin
    if (acc_wdata[6:0] < 7'd4)
      written_len = 7'd4;
    else if (acc_wdata[6:0] > 7'd64)
      written_len = 7'd64;
    else
      written_len = acc_wdata[6:0];
  end

  // A freeze written in the hand-off cycle cancels that solve, so the
  // result registers look at the freeze that follows this edge.
  assign freeze_next = write_control ? acc_wdata[8] : freeze;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_len <= 7'd16;
      freeze <= 1'b0;
      ovr_en <= 1'b0;
      restart_req <= 1'b0;
    end else begin
      restart_req <= write_control & ((written_len != window_len) | (freeze & ~acc_wdata[8]));
      if (write_control) begin
        window_len <= written_len;
        freeze <= acc_wdata[8];
        ovr_en <= acc_wdata[9];
      end
    end
  end

  // OVERRIDE STAGING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      override_a <= UNITY;
      override_b <= 20'd0;
    end else begin
      if (write_override_a)
        override_a <= {acc_wdata[25:16], acc_wdata[9:0]};
      if (write_override_b)
        override_b <= {acc_wdata[25:16], acc_wdata[9:0]};
    end
  end

  // PENDING OVERRIDE SET
  // The enable changes only with a CONTROL write, which commits the set as
  // well, so the CONTROL bit itself serves as the pending enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovr_a <= UNITY;
      ovr_b <= 20'd0;
    end else if (write_control) begin
      ovr_a <= override_a;
      ovr_b <= override_b;
    end else if (write_override_b) begin
      ovr_a <= override_a;
      ovr_b <= {acc_wdata[25:16], acc_wdata[9:0]};
    end
  end

  // STATUS COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_count <= 8'd0;
      ignored_count <= 8'd0;
      degenerate_count <= 8'd0;
    end else begin
      if (solve_start)
        solve_count <= solve_count + 8'd1;
      if (pilot_ignored && ignored_count != 8'hFF)
        ignored_count <= ignored_count + 8'd1;
      if (result_degenerate && !freeze_next && degenerate_count != 8'hFF)
        degenerate_count <= degenerate_count + 8'd1;
    end
  end

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal <= {16'd0, 16'd0, 16'd8192};
      delta <= 16'd0;
      turn <= 1'b0;
      matrix_a <= UNITY;
      matrix_b <= 20'd0;
    end else if (result_valid && !freeze_next) begin
      normal <= result_normal;
      delta <= result_delta;
      turn <= result_turn;
      matrix_a <= result_a;
      matrix_b <= result_b;
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_n3 <= 16'd0;
      snap_delta <= 16'd0;
      snap_turn <= 1'b0;
      snap_a <= UNITY;
      snap_b <= 20'd0;
    end else if (read_normal_xy) begin
      snap_n3 <= normal[47:32];
      snap_delta <= delta;
      snap_turn <= turn;
      snap_a <= matrix_a;
      snap_b <= matrix_b;
    end
  end

  // READ MUX
  always_comb begin
    case (word)
      WORD_ID:         acc_rdata = BLOCK_ID;
      WORD_CONTROL:    acc_rdata = {22'd0, ovr_en, freeze, 1'b0, window_len};
      WORD_OVERRIDE_A: acc_rdata = {6'd0, override_a[19:10], 6'd0, override_a[9:0]};
      WORD_OVERRIDE_B: acc_rdata = {6'd0, override_b[19:10], 6'd0, override_b[9:0]};
      WORD_STATUS:     acc_rdata = {degenerate_count, ignored_count, 1'b0, fill, solve_count};
      WORD_NORMAL_XY:  acc_rdata = normal[31:0];
      WORD_NORMAL_Z:   acc_rdata = {16'd0, snap_n3};
      WORD_RETARDER:   acc_rdata = {15'd0, snap_turn, snap_delta};
      WORD_MATRIX_A:   acc_rdata = {6'd0, snap_a[19:10], 6'd0, snap_a[9:0]};
      WORD_MATRIX_B:   acc_rdata = {6'd0, snap_b[19:10], 6'd0, snap_b[9:0]};
      default:         acc_rdata = 32'd0;
    endcase
  end

endmodule
