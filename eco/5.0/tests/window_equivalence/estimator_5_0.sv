// Release 5.0 window path as curassow_pdm wires it.
module estimator_candidate (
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

  // WINDOW CONTROL AND MACRO
  logic         win_add;
  logic         win_sub;
  logic         win_keep;
  logic         moment_update_first;
  logic         moment_close_first;
  logic         moment_update_second;
  logic         moment_close_second;
  logic [80:0]  moment_first_word;
  logic [80:0]  moment_second_word;
  logic         pilot_update_first;
  logic         pilot_update_second;
  logic         pilot_close;
  logic [125:0] pilot_first_word;
  logic [125:0] pilot_second_word;
  logic [127:0] window_word;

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

  // MOMENTS AND PILOT SUMS
  pdm_moments u_moments (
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

endmodule
