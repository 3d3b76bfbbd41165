// Release 4.0 window path as curassow_pdm wires it, with the window modules renamed.
module estimator_reference (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         est_valid,
  input  logic [63:0]  est_data,
  input  logic         pilot_valid,
  input  logic [1:0]   pilot_cat,
  input  logic [31:0]  pilot_data,
  input  logic         pilot_ignored,
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [15:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,
  input  logic         result_valid,
  input  logic         result_degenerate,
  output logic         solve_start,
  output logic [6:0]   fill,
  output logic [197:0] moment_sums,
  output logic [323:0] pilot_sums
);

  // REGISTERS
  logic [6:0] window_len;
  logic       freeze;
  logic       restart_req;
  logic       ovr_en;
  logic [19:0] ovr_a;
  logic [19:0] ovr_b;
  logic       clip_clear;

  pdm_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .solve_start       (solve_start),
    .result_valid      (result_valid),
    .result_degenerate (result_degenerate),
    .result_normal     (48'd0),
    .result_delta      (16'd0),
    .result_turn       (1'b0),
    .result_a          (20'd0),
    .result_b          (20'd0),
    .pilot_ignored     (pilot_ignored),
    .fill              (fill),
    .window_len        (window_len),
    .freeze            (freeze),
    .restart_req       (restart_req),
    .ovr_en            (ovr_en),
    .ovr_a             (ovr_a),
    .ovr_b             (ovr_b),
    .clip_clear        (clip_clear),
    .clip_count        (32'd0)
  );

  // ESTIMATOR CLOCK
  logic est_clk_en;
  logic est_clk;

  pdm_clock_gate u_est_gate (
    .clk         (clk),
    .enable      (est_clk_en),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  // WINDOW CONTROL
  logic       win_add;
  logic       win_sub;
  logic       win_keep;
  logic       moment_close;
  logic       moment_update;
  logic       moment_ram_enable;
  logic       moment_ram_write;
  logic [5:0] moment_ram_address;
  logic       pilot_close;
  logic       pilot_update;
  logic       pilot_ram_enable;
  logic       pilot_ram_write;
  logic [5:0] pilot_ram_address;

  pdm_window_ctrl_reference u_window_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .window_len         (window_len),
    .freeze             (freeze),
    .restart_req        (restart_req),
    .est_clk_en         (est_clk_en),
    .solve_start        (solve_start),
    .fill               (fill),
    .win_add            (win_add),
    .win_sub            (win_sub),
    .win_keep           (win_keep),
    .moment_close       (moment_close),
    .moment_update      (moment_update),
    .moment_ram_enable  (moment_ram_enable),
    .moment_ram_write   (moment_ram_write),
    .moment_ram_address (moment_ram_address),
    .pilot_close        (pilot_close),
    .pilot_update       (pilot_update),
    .pilot_ram_enable   (pilot_ram_enable),
    .pilot_ram_write    (pilot_ram_write),
    .pilot_ram_address  (pilot_ram_address)
  );

  // MOMENTS AND PILOT SUMS
  pdm_moments_reference u_moments (
    .clk         (est_clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .freeze      (freeze),
    .est_valid   (est_valid),
    .est_data    (est_data),
    .close       (moment_close),
    .update      (moment_update),
    .win_add     (win_add),
    .win_sub     (win_sub),
    .win_keep    (win_keep),
    .ram_enable  (moment_ram_enable),
    .ram_write   (moment_ram_write),
    .ram_address (moment_ram_address),
    .moment_sums (moment_sums)
  );

  pdm_pilot_sums_reference u_pilot_sums (
    .clk         (est_clk),
    .scan_en     (scan_en),
    .rst_n       (rst_n),
    .freeze      (freeze),
    .pilot_valid (pilot_valid),
    .pilot_cat   (pilot_cat),
    .pilot_data  (pilot_data),
    .close       (pilot_close),
    .update      (pilot_update),
    .win_add     (win_add),
    .win_sub     (win_sub),
    .win_keep    (win_keep),
    .ram_enable  (pilot_ram_enable),
    .ram_write   (pilot_ram_write),
    .ram_address (pilot_ram_address),
    .pilot_sums  (pilot_sums)
  );

endmodule
