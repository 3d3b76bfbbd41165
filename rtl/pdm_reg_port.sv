// Four-phase register handshake from cfg_clk to core_clk.
module pdm_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  logic        cfg_request;   // request level to the core
  logic        cfg_ack_seen;  // core acknowledge, synchronized
  logic        cfg_start;
  logic        cfg_done;
  logic        core_request;  // cfg request, synchronized
  logic        core_ack;      // acknowledge level to cfg
  logic [31:0] core_rdata;

  // CFG SIDE
  // A transfer starts only once the core has dropped the acknowledge of the
  // previous one, and never in the cycle of reg_ack, when the host still
  // holds the old request. Nothing starts during a cfg reset either, since
  // the core may still be serving the abandoned transfer from the fields.
  assign cfg_start = cfg_rst_n & reg_req & ~cfg_request & ~cfg_ack_seen & ~reg_ack;
  assign cfg_done = cfg_request & cfg_ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= cfg_done;
      if (cfg_start)
        cfg_request <= 1'b1;
      else if (cfg_done)
        cfg_request <= 1'b0;
      if (cfg_done && !acc_write)
        reg_rdata <= core_rdata;
    end
  end

  // Request fields, held from the start to the next start
  always_ff @(posedge cfg_clk) begin
    if (cfg_start) begin
      acc_write <= reg_write;
      acc_addr <= reg_addr;
      acc_wdata <= reg_wdata;
    end
  end

  // The acknowledge synchronizer has no reset. It keeps following the core
  // through a cfg reset, so an abandoned transfer is still seen to finish
  // before a new one starts.
  pdm_sync u_ack_sync (
    .clk(cfg_clk),
    .rst_n(1'b1),
    .d(core_ack),
    .q(cfg_ack_seen)
  );

  // CORE SIDE
  pdm_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(cfg_request),
    .q(core_request)
  );

  assign acc_valid = core_request & ~core_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      core_ack <= 1'b0;
    else
      core_ack <= core_request;
  end

  // Read data keeps no reset, so a core reset after the acknowledge cannot
  // change what the cfg side copies.
  always_ff @(posedge core_clk) begin
    if (acc_valid && !acc_write)
      core_rdata <= acc_rdata;
  end

endmodule
