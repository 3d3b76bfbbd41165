// Stokes-space polarization demultiplexer for one subcarrier.
module curassow_pdm #(
  parameter int ESTIMATOR_LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_pilot,
  input  logic [1:0]   in_pilot_lane,
  input  logic [1:0]   in_pilot_cat,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  pdm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  pdm_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_rst_sync_n)
  );

  // INGRESS
  logic                          buf_valid;
  logic [127:0]                  buf_data;
  logic                          est_valid;
  logic [32*ESTIMATOR_LANES-1:0] est_data;
  logic                          pilot_valid;
  logic [1:0]                    pilot_cat;
  logic [31:0]                   pilot_data;
  logic                          pilot_ignored;

  pdm_ingress #(
    .ESTIMATOR_LANES (ESTIMATOR_LANES)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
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

  // DELAY BUFFER
  logic         der_valid;
  logic [127:0] der_data;

  pdm_delay_buffer u_delay_buffer (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .buf_valid (buf_valid),
    .buf_data  (buf_data),
    .der_valid (der_valid),
    .der_data  (der_data)
  );

  // REGISTERS
  logic         acc_valid;
  logic         acc_write;
  logic [15:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic [31:0]  acc_rdata;
  logic [6:0]   window_len;
  logic         freeze;
  logic         restart_req;
  logic         ovr_en;
  logic [19:0]  ovr_a;
  logic [19:0]  ovr_b;
  logic         solve_start;
  logic [6:0]   fill;
  logic         result_valid;
  logic         result_degenerate;
  logic [47:0]  result_normal;
  logic [15:0]  result_delta;
  logic         result_turn;
  logic [19:0]  result_a;
  logic [19:0]  result_b;

  pdm_reg_port u_reg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_sync_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata)
  );

  pdm_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (acc_rdata),
    .solve_start       (solve_start),
    .result_valid      (result_valid),
    .result_degenerate (result_degenerate),
    .result_normal     (result_normal),
    .result_delta      (result_delta),
    .result_turn       (result_turn),
    .result_a          (result_a),
    .result_b          (result_b),
    .pilot_ignored     (pilot_ignored),
    .fill              (fill),
    .window_len        (window_len),
    .freeze            (freeze),
    .restart_req       (restart_req),
    .ovr_en            (ovr_en),
    .ovr_a             (ovr_a),
    .ovr_b             (ovr_b)
  );

  // ESTIMATOR
  logic         est_clk_en;
  logic         est_clk;
  logic [197:0] moment_sums;
  logic [323:0] pilot_sums;

  pdm_clock_gate u_est_gate (
    .clk         (core_clk),
    .enable      (est_clk_en),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  logic         win_add;
  logic         win_sub;
  logic         win_keep;
  logic         moment_close;
  logic         moment_update;
  logic         moment_ram_enable;
  logic         moment_ram_write;
  logic [5:0]   moment_ram_address;
  logic         pilot_close;
  logic         pilot_update;
  logic         pilot_ram_enable;
  logic         pilot_ram_write;
  logic [5:0]   pilot_ram_address;

  pdm_window_ctrl u_window_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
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

  pdm_moments #(
    .ESTIMATOR_LANES (ESTIMATOR_LANES)
  ) u_moments (
    .clk         (est_clk),
    .rst_n       (core_rst_sync_n),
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

  pdm_pilot_sums u_pilot_sums (
    .clk         (est_clk),
    .rst_n       (core_rst_sync_n),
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

  // SOLVER
  logic sol_clk_en;
  logic sol_clk;
  logic solver_busy;

  assign sol_clk_en = solve_start | solver_busy | ~core_rst_sync_n;

  pdm_clock_gate u_sol_gate (
    .clk         (core_clk),
    .enable      (sol_clk_en),
    .test_enable (scan_en),
    .gated_clk   (sol_clk)
  );

  pdm_solver u_solver (
    .clk               (sol_clk),
    .rst_n             (core_rst_sync_n),
    .solve_start       (solve_start),
    .moment_sums       (moment_sums),
    .pilot_sums        (pilot_sums),
    .freeze            (freeze),
    .busy              (solver_busy),
    .result_valid      (result_valid),
    .result_degenerate (result_degenerate),
    .result_normal     (result_normal),
    .result_delta      (result_delta),
    .result_turn       (result_turn),
    .result_a          (result_a),
    .result_b          (result_b)
  );

  // COEFFICIENTS AND DEROTATOR
  logic [19:0] coef_a;
  logic [19:0] coef_b;

  pdm_coeff u_coeff (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .result_valid (result_valid),
    .result_a     (result_a),
    .result_b     (result_b),
    .freeze       (freeze),
    .ovr_en       (ovr_en),
    .ovr_a        (ovr_a),
    .ovr_b        (ovr_b),
    .coef_a       (coef_a),
    .coef_b       (coef_b)
  );

  pdm_derotator u_derotator (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .der_valid (der_valid),
    .der_data  (der_data),
    .coef_a    (coef_a),
    .coef_b    (coef_b),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  // SCAN
  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
