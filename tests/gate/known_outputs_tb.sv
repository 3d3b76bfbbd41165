`timescale 1ns / 1ps

module known_outputs_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real CFG_PERIOD = 5.0;
  localparam int RESET_CFG_CYCLES = 10;            // above the 8 cfg_clk cycles that the core reset needs
  localparam int RUN_CYCLES = 1000;                // past the 655-cycle latency, so valid outputs are seen too
  localparam logic [31:0] ID_VALUE = 32'h5044_4D01;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_pilot = 1'b0;
  logic [1:0]   in_pilot_lane = '0;
  logic [1:0]   in_pilot_cat = '0;
  logic         out_valid;
  logic [127:0] out_data;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [16:0]  scan_out;

  curassow_pdm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_pilot      (in_pilot),
    .in_pilot_lane (in_pilot_lane),
    .in_pilot_cat  (in_pilot_cat),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // cfg_clk starts off the core_clk grid, as the two are asynchronous.
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // STATE
  int  errors = 0;
  int  core_edges = 0;
  int  cfg_edges = 0;
  int  core_checked = 0;
  int  cfg_checked = 0;
  int  valid_outputs = 0;
  int  seed = 1;
  bit  core_checks_on = 1'b0;
  bit  cfg_checks_on = 1'b0;
  bit  scan_out_checked = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $error("KNOWN FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // CORE OUTPUTS
  // Checks start at E_r, the first core_clk edge that samples the released
  // reset, and run every edge from then on.
  always @(posedge core_clk) begin
    core_edges++;
    if (!core_checks_on && core_rst_n === 1'b1) core_checks_on = 1'b1;
    if (core_checks_on) begin
      core_checked++;
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if ($isunknown(out_data)) fail($sformatf("out_data is unknown (%h)", out_data));
      if (scan_out_checked && $isunknown(scan_out)) fail($sformatf("scan_out is unknown (%b)", scan_out));
      if (out_valid === 1'b1) valid_outputs++;
    end
  end

  // REGISTER PORT OUTPUTS
  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (!cfg_checks_on && cfg_rst_n === 1'b1) cfg_checks_on = 1'b1;
    if (cfg_checks_on) begin
      cfg_checked++;
      if ($isunknown(reg_ack)) fail("reg_ack is unknown");
      if ($isunknown(reg_rdata)) fail($sformatf("reg_rdata is unknown (%h)", reg_rdata));
    end
  end

  // TRAFFIC
  // Every cycle is valid with drawn samples, and a pilot strobe comes on
  // every 32nd cycle over all lanes and categories.
  always @(negedge core_clk) begin
    in_valid <= 1'b1;
    in_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    in_pilot <= (core_edges % 32) == 0;
    in_pilot_lane <= core_edges[6:5];
    in_pilot_cat <= core_edges[8:7];
  end

  // REGISTER ACCESS
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited = 0;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h within 64 cfg_clk cycles", address));
    read_data = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // SEQUENCE
  initial begin : sequence_run
    logic [31:0] value;
    void'($value$plusargs("seed=%d", seed));
    scan_out_checked = !$test$plusargs("netlist");
    void'($urandom(seed));
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    #0.2;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    repeat (4) @(posedge cfg_clk);
    transfer(1'b0, 16'h0000, '0, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    transfer(1'b1, 16'h0004, 32'h0000_0008, value);
    transfer(1'b0, 16'h0004, '0, value);
    if (value !== 32'h0000_0008) fail($sformatf("CONTROL reads %h after a write of 8", value));
    transfer(1'b0, 16'h0020, '0, value);
    transfer(1'b0, 16'h0010, '0, value);

    while (core_edges < RUN_CYCLES) @(posedge core_clk);
    transfer(1'b0, 16'h002C, '0, value);

    if (core_checked < 500 || cfg_checked < 100 || valid_outputs == 0) begin
      fail($sformatf("too little was checked: %0d core edges, %0d cfg edges, %0d valid outputs", core_checked,
                     cfg_checked, valid_outputs));
    end
    $display("known: %0d core_clk edges and %0d cfg_clk edges checked from the reset release, %0d valid outputs",
             core_checked, cfg_checked, valid_outputs);
    if (errors == 0) $display("KNOWN PASS");
    else $error("KNOWN FAIL: %0d unknown outputs or wrong reads", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((RUN_CYCLES + 2000) * CORE_PERIOD + 2000.0);
    $fatal(1, "KNOWN FAIL: watchdog");
  end

endmodule
