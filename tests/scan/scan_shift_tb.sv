`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;                   // shift clock of both domains

  // PORTS
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [16:0]  scan_in = 'x;                     // unknown until the first bit, so no edge before it fills a stage
  logic [16:0]  scan_out;
  logic         out_valid;
  logic [127:0] out_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // The resets stay released: with scan_mode high the pins reach both
  // domains directly, and shifting must not depend on them.
  curassow_pdm dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .in_valid      (1'b0),
    .in_data       (128'd0),
    .in_pilot      (1'b0),
    .in_pilot_lane (2'd0),
    .in_pilot_cat  (2'd0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each chain gets its own PRBS-23 stream, so a chain read at the wrong
  // depth or from a neighbour never matches by chance.
  logic [16:0] sent [MAX_CYCLES];
  logic [16:0] seen [MAX_CYCLES];
  logic [22:0] lfsr [CHAINS];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1500;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL: %0d cycles asked, the bench holds %0d", cycles, MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 23'h5a5a5 + 23'd7919 * chain;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = lfsr[chain][22];
        lfsr[chain] = {lfsr[chain][21:0], lfsr[chain][22] ^ lfsr[chain][17]};
      end
    end
  end

  // CLOCKS
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // SHIFT
  // The output is read and the next bit driven at each falling edge, so a
  // bit driven at falling edge k shows at falling edge k + L.
  initial begin
    #0.01;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
    end
    check_chains();
    $finish;
  end

  // CHECK
  // The chain starts unknown, so its length is the cycle of the first known
  // bit at scan_out. Every later bit must then be the bit sent that many
  // cycles earlier, inverted or not as the first one is. Each SDFH stage
  // holds !SI, so the polarity is compared with the stage count outside.
  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int compared = 0;
      int wrong = 0;
      int unknown = 0;
      logic flip;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) length = cycle;
      end
      if (length <= 0) begin
        $display("SCAN FAIL: chain %0d %s", chain,
                 length == 0 ? "is known before any bit could arrive" : "never leaves unknown");
        failures++;
        continue;
      end
      flip = seen[length][chain] ^ sent[0][chain];
      for (int cycle = length; cycle < cycles; cycle++) begin
        compared++;
        if ($isunknown(seen[cycle][chain])) unknown++;
        else if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ flip)) wrong++;
      end
      if (compared < 64 || wrong > 0 || unknown > 0) begin
        $display("SCAN FAIL: chain %0d length %0d: %0d bits compared, %0d wrong, %0d unknown", chain, length,
                 compared, wrong, unknown);
        failures++;
      end else begin
        $display("scan: chain %0d length %0d inverted %0d compared %0d", chain, length, flip, compared);
      end
    end
    if (failures == 0) $display("SCAN PASS");
    else $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
