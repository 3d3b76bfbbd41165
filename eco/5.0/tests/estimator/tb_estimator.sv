// Estimator unit bench: ingress, window control, moments and pilot sums from a stimulus file.
//
// Release 4.0's bench on the one window macro of release 5.0. The write
// monitor reads that macro's pins, and the sums hold for 55 cycles after a
// solve starts, since the first pilot word now leaves the macro at phase 2.
`timescale 1ns/1ps
module tb_estimator #(
  parameter int ESTIMATOR_LANES = 2
);

  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          in_valid;
  logic [127:0]                  in_data;
  logic                          in_pilot;
  logic [1:0]                    in_pilot_lane;
  logic [1:0]                    in_pilot_cat;
  logic [6:0]                    window_len;
  logic                          freeze;
  logic                          restart_req;
  logic                          scan_en = 1'b0;

  logic                          buf_valid;
  logic [127:0]                  buf_data;
  logic                          est_valid;
  logic [32*ESTIMATOR_LANES-1:0] est_data;
  logic                          pilot_valid;
  logic [1:0]                    pilot_cat;
  logic [31:0]                   pilot_data;
  logic                          pilot_ignored;
  logic                          est_clk_en;
  logic                          est_clk;
  logic                          solve_start;
  logic [6:0]                    fill;
  logic                          win_add;
  logic                          win_sub;
  logic                          win_keep;
  logic                          moment_update_first;
  logic                          moment_close_first;
  logic                          moment_update_second;
  logic                          moment_close_second;
  logic [80:0]                   moment_first_word;
  logic [80:0]                   moment_second_word;
  logic                          pilot_update_first;
  logic                          pilot_update_second;
  logic                          pilot_close;
  logic [125:0]                  pilot_first_word;
  logic [125:0]                  pilot_second_word;
  logic [127:0]                  window_word;
  logic [197:0]                  moment_sums;
  logic [323:0]                  pilot_sums;

  always #0.5 clk = ~clk;

  // DESIGN
  pdm_ingress #(.ESTIMATOR_LANES(ESTIMATOR_LANES)) u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_pilot      (in_pilot),
    .in_pilot_lane (in_pilot_lane),
    .in_pilot_cat  (in_pilot_cat),
    .buf_valid     (buf_valid),
    .buf_data      (buf_data),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .pilot_valid   (pilot_valid),
    .pilot_cat     (pilot_cat),
    .pilot_data    (pilot_data),
    .pilot_ignored (pilot_ignored)
  );

  pdm_window_ctrl u_window_ctrl (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (rst_n),
    .window_len           (window_len),
    .freeze               (freeze),
    .restart_req          (restart_req),
    .est_clk_en           (est_clk_en),
    .solve_start          (solve_start),
    .fill                 (fill),
    .win_add              (win_add),
    .win_sub              (win_sub),
    .win_keep             (win_keep),
    .moment_update_first  (moment_update_first),
    .moment_close_first   (moment_close_first),
    .moment_update_second (moment_update_second),
    .moment_close_second  (moment_close_second),
    .moment_first_word    (moment_first_word),
    .moment_second_word   (moment_second_word),
    .pilot_update_first   (pilot_update_first),
    .pilot_update_second  (pilot_update_second),
    .pilot_close          (pilot_close),
    .pilot_first_word     (pilot_first_word),
    .pilot_second_word    (pilot_second_word),
    .window_word          (window_word)
  );

  pdm_clock_gate u_est_gate (
    .clk         (clk),
    .enable      (est_clk_en),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  pdm_moments #(.ESTIMATOR_LANES(ESTIMATOR_LANES)) u_moments (
    .clk           (est_clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .freeze        (freeze),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .update_first  (moment_update_first),
    .close_first   (moment_close_first),
    .update_second (moment_update_second),
    .close_second  (moment_close_second),
    .win_add       (win_add),
    .win_sub       (win_sub),
    .win_keep      (win_keep),
    .window_first  (moment_first_word),
    .window_second (moment_second_word),
    .window_word   (window_word),
    .moment_sums   (moment_sums)
  );

  pdm_pilot_sums u_pilot_sums (
    .clk           (est_clk),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .freeze        (freeze),
    .pilot_valid   (pilot_valid),
    .pilot_cat     (pilot_cat),
    .pilot_data    (pilot_data),
    .update_first  (pilot_update_first),
    .update_second (pilot_update_second),
    .close         (pilot_close),
    .win_add       (win_add),
    .win_sub       (win_sub),
    .win_keep      (win_keep),
    .window_first  (pilot_first_word),
    .window_second (pilot_second_word),
    .window_word   (window_word),
    .pilot_sums    (pilot_sums)
  );

  // MONITORS
  int cycle;
  int frozen_edges;
  int errors;

  // Writes are taken at the macro's own clock pin.
  always @(posedge u_window_ctrl.u_window.u_macro.clk) begin
    if (rst_n && u_window_ctrl.u_window.u_macro.ce_in && u_window_ctrl.u_window.u_macro.we_in) begin
      $display("W %0d %0d %h", cycle, u_window_ctrl.u_window.u_macro.addr_in, u_window_ctrl.u_window.u_macro.wd_in);
    end
  end

  always @(posedge est_clk) begin
    if (freeze) begin
      frozen_edges++;
    end
  end

  // The sums must hold for 55 cycles after the solve starts, unless a freeze
  // cancels the solve.
  localparam int HOLD_CYCLES = 55;

  logic [197:0] held_moments;
  logic [323:0] held_pilots;
  int           hold_left = 0;

  task automatic observe();
    if (freeze) begin
      hold_left = 0;
    end
    if (hold_left > 0) begin
      if (moment_sums !== held_moments || pilot_sums !== held_pilots) begin
        $display("ERROR %0d window sums changed %0d cycles after solve start", cycle, HOLD_CYCLES + 1 - hold_left);
        errors++;
      end
      hold_left--;
    end
    if (solve_start) begin
      $display("S %0d %h %h", cycle, moment_sums, pilot_sums);
      held_moments = moment_sums;
      held_pilots = pilot_sums;
      hold_left = HOLD_CYCLES;
    end
    if (cycle % 64 == 15) begin
      $display("F %0d %0d", cycle, fill);
    end
    if (est_clk_en !== 1'b1 && est_clk_en !== 1'b0) begin
      $display("ERROR %0d est_clk_en unknown", cycle);
      errors++;
    end
  endtask

  // The frozen estimator must hold cleared partials, sums and valid bits.
  task automatic check_cleared();
    for (int term = 0; term < 6; term++) begin
      if (u_moments.partial[term] != 0 || u_moments.window_sum[term] != 0 || u_moments.borrow[term] != 0) begin
        $display("ERROR %0d moment term %0d not cleared", cycle, term);
        errors++;
      end
    end
    for (int j = 0; j < 12; j++) begin
      if (u_pilot_sums.partial[j] != 0 || u_pilot_sums.window_sum[j] != 0 || u_pilot_sums.borrow[j] != 0) begin
        $display("ERROR %0d pilot component %0d not cleared", cycle, j);
        errors++;
      end
    end
    if (u_moments.product_valid || u_pilot_sums.vector_valid) begin
      $display("ERROR %0d estimator valid bits not cleared", cycle);
      errors++;
    end
    if (fill != 0) begin
      $display("ERROR %0d fill %0d while frozen", cycle, fill);
      errors++;
    end
  endtask

  // STIMULUS
  string  path;
  int     fd;
  int     fields;
  int     tail;
  logic   valid_bit;
  logic   pilot_bit;
  logic [1:0]  lane_bits;
  logic [1:0]  category_bits;
  logic [127:0] data_bits;
  logic   write_bit;
  logic [31:0] write_data;
  logic [6:0]  new_length;
  int     frozen_cycles;

  initial begin
    errors = 0;
    frozen_edges = 0;
    frozen_cycles = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_pilot = 1'b0;
    in_pilot_lane = 2'd0;
    in_pilot_cat = 2'd0;
    window_len = 7'd16;
    freeze = 1'b0;
    restart_req = 1'b0;
    if (!$value$plusargs("stim=%s", path)) begin
      $display("ERROR no +stim file");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    cycle = -12;
    repeat (12) begin
      @(negedge clk);
      in_valid = $urandom_range(0, 1);
      in_data = {$urandom, $urandom, $urandom, $urandom};
      in_pilot = $urandom_range(0, 1);
      cycle++;
    end
    rst_n = 1'b1;
    cycle = 0;
    forever begin
      fields = $fscanf(fd, "%h %h %h %h %h %h %h\n", valid_bit, pilot_bit, lane_bits, category_bits, data_bits, write_bit, write_data);
      if (fields != 7) begin
        break;
      end
      observe();
      restart_req = 1'b0;
      in_valid = valid_bit;
      in_pilot = pilot_bit;
      in_pilot_lane = lane_bits;
      in_pilot_cat = category_bits;
      in_data = data_bits;
      if (write_bit) begin
        new_length = write_data[6:0];
        if (new_length < 7'd4) begin
          new_length = 7'd4;
        end else if (new_length > 7'd64) begin
          new_length = 7'd64;
        end
        restart_req = (new_length != window_len) || (freeze && !write_data[8]);
        if (!freeze && write_data[8]) begin
          frozen_edges = 0;
          frozen_cycles = 0;
        end
        if (freeze && !write_data[8]) begin
          $display("GATE %0d %0d", cycle, frozen_edges);
        end
        window_len = new_length;
        freeze = write_data[8];
      end
      if (freeze) begin
        frozen_cycles++;
        if (frozen_cycles > 2) begin
          check_cleared();
        end
      end
      @(negedge clk);
      cycle++;
    end
    $display("END %0d errors %0d", cycle, errors);

    // RESET WHILE FROZEN
    // The gate must open for the reset even with freeze held high.
    freeze = 1'b1;
    repeat (5) @(negedge clk);
    frozen_edges = 0;
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    check_cleared();
    if (solve_start || u_window_ctrl.u_window.u_macro.ce_in) begin
      $display("ERROR window control active in reset");
      errors++;
    end
    $display("RESET %0d errors %0d", frozen_edges, errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("ERROR watchdog");
    $finish;
  end

endmodule
