// Sub-block timing, window length and fill, window macro addressing and solve start.
module pdm_window_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] window_len,
  input  logic       freeze,
  input  logic       restart_req,
  output logic       est_clk_en,
  output logic       solve_start,
  output logic [6:0] fill,
  output logic       win_add,
  output logic       win_sub,
  output logic       win_keep,
  output logic       moment_close,
  output logic       moment_update,
  output logic       moment_ram_enable,
  output logic       moment_ram_write,
  output logic [5:0] moment_ram_address,
  output logic       pilot_close,
  output logic       pilot_update,
  output logic       pilot_ram_enable,
  output logic       pilot_ram_write,
  output logic [5:0] pilot_ram_address
);

  // Phases of the cycles in which each step runs, counted in the sub-block
  // after the one that closes. Each window unit reads its oldest partial,
  // drops it from the low bits of its sums in the update cycle and adds the
  // closing partial in the close cycle. The pilot path is one stage shorter
  // than the moment path. Both sums are therefore exact from phase 6 up to
  // the pilot update of the next sub-block, that is in the solve start cycle
  // and the 56 cycles after it. The solver reads them only in the solve start
  // cycle and the two cycles after it.
  localparam logic [5:0] PILOT_READ    = 6'd2;
  localparam logic [5:0] PILOT_UPDATE  = 6'd3;
  localparam logic [5:0] PILOT_CLOSE   = 6'd4;
  localparam logic [5:0] MOMENT_READ   = 6'd3;
  localparam logic [5:0] MOMENT_UPDATE = 6'd4;
  localparam logic [5:0] MOMENT_CLOSE  = 6'd5;
  localparam logic [5:0] FILL_UPDATE   = 6'd7;
  localparam logic [5:0] SOLVE         = 6'd11;

  logic [5:0] phase;            // port cycle at the pins, mod 64
  logic [5:0] block;            // sub-block at the pins, mod 64
  logic       boundary;
  logic [6:0] window_length;
  logic       restart_pending;
  logic       restart_now;
  logic       restart_armed;    // the open sub-block starts a new window
  logic       block_frozen;
  logic       closing_frozen;
  logic [6:0] fill_base;
  logic [6:0] fill_next;
  logic [6:0] close_fill;
  logic       close_solve;
  logic [5:0] write_slot;
  logic [5:0] read_slot;
  logic       freeze_seen;

  // SUB-BLOCK COUNTER
  assign boundary = (phase == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 6'd0;
    end else begin
      phase <= phase + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= 6'd0;
    end else if (boundary) begin
      block <= block + 6'd1;
    end
  end

  // RESTART AND FREEZE
  assign restart_now = restart_pending | restart_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
    end else if (boundary) begin
      restart_pending <= 1'b0;
    end else if (restart_req) begin
      restart_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_armed <= 1'b0;
    end else if (boundary) begin
      restart_armed <= restart_now;
    end
  end

  // A sub-block is frozen if freeze was high in any of its cycles.
  assign closing_frozen = block_frozen | freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_frozen <= 1'b0;
    end else if (boundary) begin
      block_frozen <= freeze;
    end else if (freeze) begin
      block_frozen <= 1'b1;
    end
  end

  // CLOSING DECISIONS
  // Taken at the boundary with the old window length, and held until the next.
  assign fill_base = restart_armed ? 7'd0 : fill;

  always_comb begin
    if (closing_frozen) begin
      fill_next = 7'd0;
    end else if (fill_base == window_length) begin
      fill_next = window_length;
    end else begin
      fill_next = fill_base + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_add       <= 1'b0;
      win_sub       <= 1'b0;
      win_keep      <= 1'b0;
      close_fill    <= 7'd0;
      close_solve   <= 1'b0;
      write_slot    <= 6'd0;
      read_slot     <= 6'd0;
      window_length <= 7'd16;
    end else if (boundary) begin
      win_add       <= !closing_frozen;
      win_sub       <= !closing_frozen && !restart_armed && (fill == window_length);
      win_keep      <= !closing_frozen && !restart_armed;
      close_fill    <= fill_next;
      close_solve   <= !closing_frozen && (fill_next >= 7'd4);
      write_slot    <= block;
      read_slot     <= block - window_length[5:0];
      if (restart_now) begin
        window_length <= window_len;
      end
    end
  end

  // FILL AND SOLVE START
  always_ff @(posedge clk) begin
    if (!rst_n || freeze) begin
      fill <= 7'd0;
    end else if (phase == FILL_UPDATE) begin
      fill <= close_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_start <= 1'b0;
    end else begin
      solve_start <= (phase == SOLVE - 6'd1) && close_solve && !freeze;
    end
  end

  // MOMENT WINDOW MACRO
  // The oldest partial is read two cycles before the closing one is written,
  // so a window of 64 reads its slot before overwriting it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moment_update      <= 1'b0;
      moment_close       <= 1'b0;
      moment_ram_enable  <= 1'b0;
      moment_ram_write   <= 1'b0;
      moment_ram_address <= 6'd0;
    end else begin
      moment_update      <= (phase == MOMENT_UPDATE - 6'd1);
      moment_close       <= (phase == MOMENT_CLOSE - 6'd1);
      moment_ram_enable  <= ((phase == MOMENT_READ - 6'd1) && win_sub) || ((phase == MOMENT_CLOSE - 6'd1) && win_add);
      moment_ram_write   <= (phase == MOMENT_CLOSE - 6'd1) && win_add;
      moment_ram_address <= (phase == MOMENT_READ - 6'd1) ? read_slot : write_slot;
    end
  end

  // PILOT WINDOW MACRO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_update      <= 1'b0;
      pilot_close       <= 1'b0;
      pilot_ram_enable  <= 1'b0;
      pilot_ram_write   <= 1'b0;
      pilot_ram_address <= 6'd0;
    end else begin
      pilot_update      <= (phase == PILOT_UPDATE - 6'd1);
      pilot_close       <= (phase == PILOT_CLOSE - 6'd1);
      pilot_ram_enable  <= ((phase == PILOT_READ - 6'd1) && win_sub) || ((phase == PILOT_CLOSE - 6'd1) && win_add);
      pilot_ram_write   <= (phase == PILOT_CLOSE - 6'd1) && win_add;
      pilot_ram_address <= (phase == PILOT_READ - 6'd1) ? read_slot : write_slot;
    end
  end

  // ESTIMATOR CLOCK GATE
  // The gate stays open for one edge after freeze rises, so that the
  // estimator clears its partials and sums before its clock stops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_seen <= 1'b0;
    end else begin
      freeze_seen <= freeze;
    end
  end

  assign est_clk_en = !rst_n || !freeze || !freeze_seen;

endmodule
