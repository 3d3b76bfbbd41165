`timescale 1ns / 1ps

module curassow_pdm_tb;

  localparam int LATENCY = 655;
  localparam int OUTPUT_EDGE = LATENCY + 2;        // edges from E_r to the output of port cycle 0
  localparam int DEROTATOR_LEAD = 4;               // multiply stage ahead of the output flops
  localparam int MAX_LINES = 8192;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_SOLVES = 512;
  localparam int MAX_SEGMENTS = 8;
  localparam int TAIL_CYCLES = 16;
  localparam int TRANSFER_LIMIT = 64;              // cfg_clk cycles from request to acknowledge
  localparam int CHAIN_LIMIT = 9;                  // cfg_clk cycles per back-to-back transfer
  localparam int IDLE_GAP = 6;                     // cfg_clk cycles from reg_ack to a timed start
  localparam real CFG_PERIOD = 5.0;
  localparam real EDGE_GUARD = 0.3;
  localparam logic [31:0] ID_VALUE = 32'h5044_4D01;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_OVERRIDE_A = 16'h0008;
  localparam logic [15:0] ADDR_OVERRIDE_B = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_NORMAL_XY = 16'h0020;
  localparam logic [15:0] ADDR_NORMAL_Z = 16'h0024;
  localparam logic [15:0] ADDR_RETARDER = 16'h0028;
  localparam logic [15:0] ADDR_MATRIX_A = 16'h002C;
  localparam logic [15:0] ADDR_MATRIX_B = 16'h0030;

  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_RESULTS = 8'd3;
  localparam logic [7:0] OP_CORE_RESET = 8'd4;
  localparam logic [7:0] OP_CFG_RESET = 8'd5;
  localparam logic [7:0] OP_END = 8'd7;
  localparam logic [7:0] OP_CHAINED = 8'd8;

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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  logic [135:0] stim [MAX_LINES];
  logic [135:0] expected [MAX_LINES];
  logic [79:0]  events [MAX_EVENTS];
  logic [183:0] solves [MAX_SOLVES];
  logic [127:0] observed [MAX_LINES];
  logic         observed_valid [MAX_LINES];

  string case_name = "";
  string case_folder = "";
  bit    own_run = 1'b0;                           // register map run on top of a case without events
  int    stim_lines = 0;
  int    expect_lines = 0;
  int    event_count = 0;
  int    solve_count = 0;
  int    checked_lines = 0;
  int    segment_base [MAX_SEGMENTS];
  int    segment_length [MAX_SEGMENTS];
  int    segment_total = 0;

  // TIMING
  real period = 0.889;
  real core_high = 0.444;
  real core_low = 0.445;
  real cfg_phase = 1.0;
  real er_time = 0.0;                              // time of edge E_r of the current segment
  real core_release_time = 0.0;
  real limit_ns = 0.0;

  // STATE
  event core_tick;
  event cfg_tick;
  bit   segment_active = 1'b0;
  bit   core_checks_on = 1'b0;
  bit   cfg_checks_on = 1'b0;
  int   edge_index = 0;
  int   core_cycles = 0;
  int   cfg_low_edges = 0;
  int   segment = 0;
  int   base = 0;
  int   segment_lines = 0;
  bit   host_busy = 1'b0;
  bit   host_write = 1'b0;
  bit   ack_previous = 1'b0;
  logic [31:0] rdata_hold = '0;
  real  ack_time = 0.0;
  int   ack_cycles = 0;
  bit   finished = 1'b0;

  // RESULTS
  int errors = 0;
  int max_reports = 20;
  int compares = 0;
  int compares_per_segment [MAX_SEGMENTS];
  int transfers = 0;
  int register_checks = 0;
  int result_sets = 0;
  int id_reads = 0;
  int resets_seen = 0;
  int outputs_valid = 0;
  int outputs_counted = 0;
  bit latency_found = 1'b0;
  int latency = -1;
  int latency_first = -1;
  int latency_checked = 0;
  int latency_bad = 0;

  // REPORTING

  task automatic report_failure(input string message);
    errors++;
    if (errors <= max_reports) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      $error("%s", message);
    end
  endtask

  function automatic real port_time(input int cycle);
    return er_time + (2.0 + cycle) * period;
  endfunction

  function automatic real port_cycle_at(input real when);
    return (when - er_time) / period - 2.0;
  endfunction

  function automatic bit near_cfg_edge(input real when);
    real offset;
    offset = when - cfg_phase;
    offset = offset - CFG_PERIOD * $floor(offset / CFG_PERIOD);
    return offset < EDGE_GUARD || offset > CFG_PERIOD - EDGE_GUARD;
  endfunction

  // CLOCKS

  task automatic run_core_clock();
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clock();
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0) cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  endtask

  // CORE SIDE
  // E_r is the first edge that samples core_rst_n high, and edge_index counts from it.

  always @(posedge core_clk) begin
    core_cycles++;
    if (core_rst_n === 1'b1) begin
      if (!segment_active) begin
        segment_active = 1'b1;
        edge_index = 0;
        er_time = $realtime;
        core_checks_on = 1'b1;
      end else begin
        edge_index++;
      end
    end else begin
      segment_active = 1'b0;
    end
  end

  task automatic drive_sample(input logic [135:0] line);
    in_valid = line[135];
    in_pilot = line[134];
    in_pilot_lane = line[133:132];
    in_pilot_cat = line[131:130];
    in_data = line[127:0];
  endtask

  // Samples ahead of port cycle 0 carry valid and pilot strobes, so a capture that is not dropped shows
  // up at the output or in the pilot acceptance.
  task automatic drive_dropped();
    logic [135:0] line;
    line = stim[(core_cycles * 7) % (stim_lines > 0 ? stim_lines : 1)];
    line[135] = 1'b1;
    line[134] = 1'b1;
    line[133:132] = core_cycles[1:0];
    line[131:130] = core_cycles[3:2];
    drive_sample(line);
  endtask

  task automatic check_output(input int cycle);
    int line;
    logic [135:0] want;
    string message;
    if (cycle < 0) begin
      if (out_valid !== 1'b0) begin
        $sformat(message, "segment %0d: out_valid is %b %0d cycles after reset, before port cycle 0 can arrive",
                 segment, out_valid, edge_index);
        report_failure(message);
      end
      return;
    end
    if (cycle >= segment_lines) begin
      if (cycle < segment_lines + TAIL_CYCLES && out_valid !== 1'b0) begin
        $sformat(message, "segment %0d: out_valid is %b for port cycle %0d after the last sample", segment,
                 out_valid, cycle);
        report_failure(message);
      end
      return;
    end
    line = base + cycle;
    observed[line] = out_data;
    observed_valid[line] = out_valid;
    outputs_counted++;
    if (out_valid === 1'b1) outputs_valid++;
    want = expected[line];
    if (want[129]) begin
      compares++;
      compares_per_segment[segment]++;
      if (out_valid !== want[128] || out_data !== want[127:0]) begin
        $sformat(message, "segment %0d port cycle %0d (line %0d): expected valid %b data %032h, observed valid %b data %032h",
                 segment, cycle, line, want[128], want[127:0], out_valid, out_data);
        report_failure(message);
      end
    end
    if (out_valid === 1'b1) measure_latency();
  endtask

  // The first valid output of a segment is looked up among the expected outputs, which gives the
  // latency from the port, and every later valid output must come from the input at that distance.
  task automatic measure_latency();
    int candidate;
    int source;
    string message;
    if (!latency_found) begin
      candidate = -1;
      for (int t = 0; t < segment_lines && t <= edge_index - 2; t++) begin
        if (expected[base + t][129] && expected[base + t][128] && expected[base + t][127:0] === out_data) begin
          candidate = t;
        end
      end
      if (candidate < 0) begin
        $sformat(message, "segment %0d: the first valid output %032h matches no expected sample", segment, out_data);
        report_failure(message);
        return;
      end
      latency_found = 1'b1;
      latency = edge_index - 2 - candidate;
      if (latency_first < 0) latency_first = latency;
      if (latency != latency_first) begin
        $sformat(message, "segment %0d: sample latency %0d differs from %0d of the first segment", segment, latency,
                 latency_first);
        report_failure(message);
      end
    end
    source = edge_index - 2 - latency;
    if (source < 0 || source >= segment_lines) begin
      latency_bad++;
      return;
    end
    if (!expected[base + source][129]) return;
    if (expected[base + source][128] === 1'b1 && expected[base + source][127:0] === out_data) begin
      latency_checked++;
    end else begin
      latency_bad++;
    end
  endtask

  always @(negedge core_clk) begin
    string message;
    if (segment_active) begin
      if (edge_index - 1 < 0) begin
        drive_dropped();
      end else if (edge_index - 1 < segment_lines) begin
        drive_sample(stim[base + edge_index - 1]);
      end else begin
        drive_sample('0);
      end
      check_output(edge_index - OUTPUT_EDGE);
    end else begin
      drive_dropped();
    end
    if (core_checks_on) begin
      if ($isunknown(out_valid)) begin
        report_failure("out_valid is unknown after reset");
      end else if (out_valid === 1'b0 && out_data !== '0) begin
        $sformat(message, "out_data is %032h while out_valid is low", out_data);
        report_failure(message);
      end
    end
    -> core_tick;
  end

  // REGISTER PORT MONITOR
  // The pin reaches the cfg_clk flops through the two-flop synchronizer, so reg_ack and reg_rdata are
  // held to zero from the third cfg_clk edge after cfg_rst_n falls.

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b1) begin
      cfg_low_edges = 0;
    end else if (cfg_low_edges < 1000000) begin
      cfg_low_edges++;
    end
  end

  always @(negedge cfg_clk) begin
    string message;
    if (cfg_rst_n !== 1'b1 && cfg_low_edges >= 3) cfg_checks_on = 1'b1;
    if (cfg_checks_on) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata)) begin
        $sformat(message, "reg_ack %b or reg_rdata %08h is unknown", reg_ack, reg_rdata);
        report_failure(message);
      end
      if (cfg_rst_n !== 1'b1) begin
        if (cfg_low_edges >= 3) begin
          if (reg_ack !== 1'b0 || reg_rdata !== '0) begin
            $sformat(message, "reg_ack %b reg_rdata %08h while cfg_rst_n is low", reg_ack, reg_rdata);
            report_failure(message);
          end
          rdata_hold = '0;
        end
      end else begin
        if (reg_ack === 1'b1) begin
          if (ack_previous) report_failure("reg_ack is high for more than one cycle");
          else if (!host_busy) report_failure("reg_ack without a transfer in flight");
        end
        if (reg_ack === 1'b1 && host_busy && !host_write) begin
          rdata_hold = reg_rdata;
        end else if (reg_rdata !== rdata_hold) begin
          $sformat(message, "reg_rdata changed from %08h to %08h without a read", rdata_hold, reg_rdata);
          report_failure(message);
          rdata_hold = reg_rdata;
        end
      end
    end
    ack_previous = reg_ack === 1'b1;
    -> cfg_tick;
  end

  // REGISTER PORT DRIVER
  // A transfer is raised at once and held until reg_ack, which is sampled at the falling edge of
  // cfg_clk. Calling it again in the same time step keeps reg_req high across the acknowledge, so the
  // next transfer follows at full port speed.

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    string message;
    host_busy = 1'b1;
    host_write = write;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    read_data = '0;
    forever begin
      @(cfg_tick);
      waited++;
      if (reg_ack === 1'b1 && cfg_rst_n === 1'b1) break;
      if (waited > TRANSFER_LIMIT) begin
        $sformat(message, "no reg_ack within %0d cfg_clk cycles for a transfer to %04h (write %0d)",
                 TRANSFER_LIMIT, address, write);
        report_failure(message);
        break;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    host_busy = 1'b0;
    ack_time = $realtime;
    ack_cycles = waited;
    transfers++;
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    string message;
    transfer(1'b0, address, '0, value);
    register_checks++;
    if (value !== want) begin
      $sformat(message, "%s: read of %04h returned %08h, expected %08h", what, address, value, want);
      report_failure(message);
    end
  endtask

  task automatic read_id(input string what);
    read_check(ADDR_ID, ID_VALUE, what);
    id_reads++;
  endtask

  // Waits for the falling edge of cfg_clk before the edge that is to start a transfer. The port needs
  // a few cycles after reg_ack to return to idle, and a write started earlier could reach the core late.
  task automatic wait_start(input real target, input bit idle);
    @(cfg_tick);
    while ($realtime + CFG_PERIOD / 2.0 < target || (idle && $realtime < ack_time + IDLE_GAP * CFG_PERIOD)) begin
      @(cfg_tick);
    end
  endtask

  task automatic wait_segment();
    while (!segment_active) @(core_tick);
  endtask

  task automatic wait_port_cycle(input int cycle);
    wait_segment();
    while (!segment_active || edge_index - 1 < cycle) @(core_tick);
  endtask

  task automatic wait_safe_core_edge();
    @(core_tick);
    while (near_cfg_edge($realtime)) @(core_tick);
  endtask

  // A write reaches the core within one cfg_clk cycle after the edge that starts it. The start edge is
  // put about half a cycle ahead of phase P and kept inside the phases 16 to 55 of the sub-block. A read
  // samples the core at the same point, and at least one cycle before reg_ack, which bounds it even
  // when the port was still returning to idle. first and last give that window in port cycles.
  task automatic timed_transfer(input bit write, input int sub_block, input int phase, input logic [15:0] address,
                                input logic [31:0] data, output logic [31:0] read_data, output real first,
                                output real last);
    real target;
    real start_edge;
    string message;
    wait_segment();
    target = port_time(64 * sub_block + phase) - CFG_PERIOD;
    if (write) begin
      if (target < port_time(64 * sub_block + 16)) target = port_time(64 * sub_block + 16);
      if (target > port_time(64 * sub_block + 55) - 2.0 * CFG_PERIOD) begin
        target = port_time(64 * sub_block + 55) - 2.0 * CFG_PERIOD;
      end
    end
    wait_start(target, write);
    start_edge = $realtime + CFG_PERIOD / 2.0;
    first = port_cycle_at(start_edge);
    if (write) begin
      last = port_cycle_at(start_edge + CFG_PERIOD);
      if (first < 64.0 * sub_block + 16.0 || last > 64.0 * sub_block + 55.0) begin
        $sformat(message, "write of %04h cannot reach sub-block %0d at a phase from 16 to 55 (cycles %0.1f to %0.1f)",
                 address, sub_block, first, last);
        report_failure(message);
      end
    end else if (first > 64.0 * sub_block + 63.0) begin
      $display("note: read of %04h for sub-block %0d starts at cycle %0.1f, after the port was busy", address,
               sub_block, first);
    end
    transfer(write, address, data, read_data);
    if (!write) last = port_cycle_at(ack_time - CFG_PERIOD);
  endtask

  // RESULT READBACK
  // Solve k is handed off between cycles 64k + 139 and 64k + 200, so a set whose NORMAL_XY read reaches
  // the core between first and last holds the newest result handed off for certain, or one whose
  // hand-off window overlaps that range.

  function automatic bit words_match(input logic [183:0] entry, input logic [31:0] words [5]);
    return entry[159:128] === words[0] && entry[127:96] === words[1] && entry[95:64] === words[2] &&
           entry[63:32] === words[3] && entry[31:0] === words[4];
  endfunction

  task automatic read_results(input int sub_block, input int phase, input int solve_segment);
    logic [31:0] words [5];
    logic [15:0] addresses [5];
    logic [183:0] reset_entry;
    real first;
    real last;
    int newest;
    int matched;
    int k;
    string message;
    addresses[0] = ADDR_NORMAL_XY;
    addresses[1] = ADDR_NORMAL_Z;
    addresses[2] = ADDR_RETARDER;
    addresses[3] = ADDR_MATRIX_A;
    addresses[4] = ADDR_MATRIX_B;
    timed_transfer(1'b0, sub_block, phase, addresses[0], '0, words[0], first, last);
    for (int i = 1; i < 5; i++) transfer(1'b0, addresses[i], '0, words[i]);
    newest = -1;
    matched = -2;
    for (int i = 0; i < solve_count; i++) begin
      if (int'(solves[i][183:176]) == solve_segment) begin
        k = int'(solves[i][175:160]);
        if (64.0 * k + 200.0 < first) newest = i;
      end
    end
    for (int i = 0; i < solve_count; i++) begin
      if (int'(solves[i][183:176]) == solve_segment && words_match(solves[i], words)) begin
        k = int'(solves[i][175:160]);
        if (i == newest || (64.0 * k + 200.0 >= first && 64.0 * k + 139.0 <= last)) matched = i;
        else if (matched == -2) matched = -3 - i;
      end
    end
    reset_entry = {8'h00, 16'h0000, 32'h0000_2000, 32'h0, 32'h0, 32'h0000_0100, 32'h0};
    if (matched == -2 && newest < 0 && words_match(reset_entry, words)) matched = -1;
    result_sets++;
    register_checks++;
    k = int'($floor((last - 139.0) / 64.0));
    if (64 * (k + 1) > segment_lines) begin
      $sformat(message, "result set for sub-block %0d read at cycles %0.1f to %0.1f may hold solve %0d, past the end of the %0d-cycle stream",
               sub_block, first, last, k, segment_lines);
      report_failure(message);
    end else if (matched == -2) begin
      $sformat(message, "result set read in sub-block %0d (cycles %0.1f to %0.1f) matches no result: %08h %08h %08h %08h %08h",
               sub_block, first, last, words[0], words[1], words[2], words[3], words[4]);
      report_failure(message);
    end else if (matched < -2) begin
      $sformat(message, "result set read in sub-block %0d (cycles %0.1f to %0.1f) is solve %0d, expected solve %0d",
               sub_block, first, last, solves[-3 - matched][175:160], newest < 0 ? -1 : int'(solves[newest][175:160]));
      report_failure(message);
    end
  endtask

  // RESETS

  task automatic core_reset(input int cycles, input int next_base, input int next_length);
    string message;
    if (cycles * period < 8.0 * CFG_PERIOD) begin
      $sformat(message, "core reset of %0d cycles is shorter than 8 cfg_clk cycles", cycles);
      report_failure(message);
    end
    core_rst_n = 1'b0;
    resets_seen++;
    segment++;
    base = next_base;
    segment_lines = next_length;
    latency_found = 1'b0;
    repeat (cycles) @(core_tick);
    while (near_cfg_edge($realtime)) @(core_tick);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int cycles);
    cfg_rst_n = 1'b0;
    resets_seen++;
    #(cycles * CFG_PERIOD);
    cfg_rst_n = 1'b1;
  endtask

  // CASE EVENTS

  task automatic run_events();
    logic [79:0] entry;
    logic [31:0] value;
    int sub_block;
    int phase;
    logic [7:0] operation;
    logic [15:0] address;
    logic [31:0] data;
    real start_edge;
    real first;
    real last;
    string message;
    for (int i = 0; i < event_count; i++) begin
      entry = events[i];
      sub_block = int'(entry[79:64]);
      phase = int'(entry[63:56]);
      operation = entry[55:48];
      address = entry[47:32];
      data = entry[31:0];
      case (operation)
        OP_WRITE: begin
          timed_transfer(1'b1, sub_block, phase, address, data, value, first, last);
        end
        OP_CHAINED: begin
          start_edge = $realtime + CFG_PERIOD / 2.0;
          transfer(1'b1, address, data, value);
          first = port_cycle_at(start_edge);
          last = port_cycle_at(ack_time - CFG_PERIOD);
          $display("note: chained write of %04h reached the core between cycles %0.1f and %0.1f (case: %0d)", address,
                   first, last, 64 * sub_block + phase);
          if (ack_cycles > CHAIN_LIMIT) begin
            $sformat(message, "back-to-back write took %0d cfg_clk cycles", ack_cycles);
            report_failure(message);
          end
        end
        OP_READ: begin
          timed_transfer(1'b0, sub_block, phase, address, '0, value, first, last);
          register_checks++;
          if (value !== data) begin
            $sformat(message, "read of %04h in sub-block %0d returned %08h, expected %08h", address, sub_block, value,
                     data);
            report_failure(message);
          end
        end
        OP_RESULTS: begin
          read_results(sub_block, phase, segment);
        end
        OP_CORE_RESET: begin
          if (data[31]) begin
            wait_safe_core_edge();
          end else begin
            wait_port_cycle(64 * sub_block + phase);
            while (near_cfg_edge($realtime)) @(core_tick);
          end
          core_reset(int'(data[11:0]), int'(data[30:12]), segment_length[segment + 1]);
          read_id("access in the first cfg_clk cycle after the core reset");
        end
        OP_CFG_RESET: begin
          wait_port_cycle(64 * sub_block + phase);
          while (near_cfg_edge($realtime)) @(core_tick);
          cfg_reset(int'(data));
          read_id("access in the first cfg_clk cycle after the cfg reset");
        end
        OP_END: begin
          return;
        end
        default: begin
          $sformat(message, "unknown operation %0d in events.hex line %0d", operation, i);
          report_failure(message);
        end
      endcase
    end
    report_failure("events.hex has no end marker");
  endtask

  // REGISTER MAP RUN
  // Runs on a case without register events, with accesses that leave the sample path alone, so the
  // case's expected output still holds. A core reset then replays the stream from port cycle 0.

  // Sub-block k closes at cycle 64k + 63 and its window update and solve start follow 12 cycles
  // later. Both limits of the access window are widened by 8 cycles.
  task automatic status_check(input real first, input real last, input logic [31:0] value, input string what);
    int closed_low;
    int closed_high;
    int closed;
    bit good;
    logic [31:0] want;
    string message;
    closed_low = int'($floor((first - 8.0 - 75.0) / 64.0)) + 1;
    closed_high = int'($floor((last + 8.0 - 75.0) / 64.0)) + 1;
    good = 1'b0;
    want = '0;
    for (closed = closed_low; closed <= closed_high; closed++) begin
      want = {8'd0, 8'd0, 1'b0, 7'(closed < 0 ? 0 : (closed > 16 ? 16 : closed)), 8'(closed > 3 ? closed - 3 : 0)};
      if (value === want) good = 1'b1;
    end
    register_checks++;
    if (!good) begin
      $sformat(message, "%s: STATUS %08h, expected %0d to %0d closed sub-blocks (last %08h)", what, value,
               closed_low, closed_high, want);
      report_failure(message);
    end
  endtask

  task automatic timed_status(input int sub_block, input string what);
    logic [31:0] value;
    real first;
    real last;
    timed_transfer(1'b0, sub_block, 32, ADDR_STATUS, '0, value, first, last);
    status_check(first, last, value, what);
  endtask

  task automatic chained_reads(input logic [15:0] address, input logic [31:0] want, input string what);
    string message;
    read_check(address, want, what);
    if (ack_cycles > CHAIN_LIMIT) begin
      $sformat(message, "back-to-back read of %04h took %0d cfg_clk cycles", address, ack_cycles);
      report_failure(message);
    end
  endtask

  task automatic run_register_map();
    logic [31:0] value;
    real first;
    real last;
    real released;
    string message;
    logic [15:0] unmapped [6];
    unmapped[0] = 16'h0014;
    unmapped[1] = 16'h001C;
    unmapped[2] = 16'h0034;
    unmapped[3] = 16'h0040;
    unmapped[4] = 16'h8000;
    unmapped[5] = 16'hFFFC;

    // Reset values, unmapped words and ignored address bits at full port speed
    timed_status(1, "STATUS after the first sub-block");
    timed_transfer(1'b0, 2, 32, ADDR_CONTROL, '0, value, first, last);
    if (value !== 32'h0000_0010) report_failure("CONTROL does not read its reset value 0x10");
    register_checks++;
    chained_reads(ADDR_OVERRIDE_A, 32'h0000_0100, "OVERRIDE_A reset value");
    chained_reads(ADDR_OVERRIDE_B, 32'h0000_0000, "OVERRIDE_B reset value");
    for (int i = 0; i < 6; i++) chained_reads(unmapped[i], '0, "unmapped address");
    chained_reads(16'h0003, ID_VALUE, "ID at byte offset 3");
    chained_reads(16'h0006, 32'h0000_0010, "CONTROL at byte offset 2");
    chained_reads(16'h0009, 32'h0000_0100, "OVERRIDE_A at byte offset 1");

    // Snapshot before the first NORMAL_XY read
    timed_transfer(1'b0, 11, 32, ADDR_NORMAL_Z, '0, value, first, last);
    if (value !== '0) report_failure("NORMAL_Z snapshot is not at its reset value before the first NORMAL_XY read");
    register_checks++;
    chained_reads(ADDR_RETARDER, '0, "RETARDER snapshot before the first NORMAL_XY read");
    chained_reads(ADDR_MATRIX_A, 32'h0000_0100, "MATRIX_A snapshot before the first NORMAL_XY read");
    chained_reads(ADDR_MATRIX_B, '0, "MATRIX_B snapshot before the first NORMAL_XY read");

    // Writes to read-only and unmapped words
    timed_transfer(1'b1, 14, 32, ADDR_ID, 32'hDEAD_BEEF, value, first, last);
    transfer(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, value);
    transfer(1'b1, ADDR_NORMAL_XY, 32'h1234_5678, value);
    transfer(1'b1, ADDR_NORMAL_Z, 32'hFFFF_FFFF, value);
    transfer(1'b1, ADDR_RETARDER, 32'hFFFF_FFFF, value);
    transfer(1'b1, ADDR_MATRIX_A, 32'hFFFF_FFFF, value);
    transfer(1'b1, ADDR_MATRIX_B, 32'hFFFF_FFFF, value);
    for (int i = 0; i < 6; i += 2) transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, value);
    read_id("ID after a write to it");
    for (int i = 0; i < 6; i += 2) chained_reads(unmapped[i], '0, "unmapped address after a write");
    chained_reads(ADDR_MATRIX_A, 32'h0000_0100, "MATRIX_A snapshot after a write to it");
    timed_status(24, "STATUS after a write to it");
    read_results(25, 32, 0);

    // Reserved bits, and a CONTROL write of the same length that must not restart the window
    timed_transfer(1'b1, 29, 32, ADDR_OVERRIDE_A, 32'hFFFF_FFFF, value, first, last);
    chained_reads(ADDR_OVERRIDE_A, 32'h03FF_03FF, "OVERRIDE_A reserved bits");
    transfer(1'b1, ADDR_OVERRIDE_B, 32'hA5A5_A5A5, value);
    chained_reads(ADDR_OVERRIDE_B, 32'h01A5_01A5, "OVERRIDE_B reserved bits");
    transfer(1'b1, ADDR_CONTROL, 32'hFFFF_FC90, value);
    chained_reads(ADDR_CONTROL, 32'h0000_0010, "CONTROL reserved bits");

    // cfg reset in the middle of a read, request held across it
    wait_port_cycle(64 * 34 + 32);
    @(cfg_tick);
    fork
      begin
        @(cfg_tick);
        #(1.0);
        cfg_reset(8);
        released = $realtime;
      end
    join_none
    transfer(1'b0, ADDR_ID, '0, value);
    register_checks++;
    id_reads++;
    if (value !== ID_VALUE) begin
      $sformat(message, "read held across a cfg reset returned %08h", value);
      report_failure(message);
    end
    if (ack_time < released) report_failure("read held across a cfg reset was acknowledged before the reset ended");

    // cfg reset in the middle of a write, request dropped, so it must never be acknowledged. With
    // scan_mode high the pin reaches the domain directly, so reg_rdata clears at the first edge.
    wait_port_cycle(64 * 37 + 32);
    @(cfg_tick);
    host_busy = 1'b1;
    host_write = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_OVERRIDE_A;
    reg_wdata = 32'h0155_0155;
    @(cfg_tick);
    #(1.0);
    scan_mode = 1'b1;
    cfg_rst_n = 1'b0;
    resets_seen++;
    @(cfg_tick);
    if (reg_rdata !== '0) begin
      $sformat(message, "reg_rdata %08h one edge into a cfg reset with scan_mode high", reg_rdata);
      report_failure(message);
    end
    register_checks++;
    scan_mode = 1'b0;
    reg_req = 1'b0;
    host_busy = 1'b0;
    #(8 * CFG_PERIOD - CFG_PERIOD / 2.0 - 1.0);
    cfg_rst_n = 1'b1;
    read_id("access in the first cfg_clk cycle after a cfg reset that cut a write");
    repeat (8) @(cfg_tick);
    transfer(1'b0, ADDR_OVERRIDE_A, '0, value);
    register_checks++;
    if (value !== 32'h03FF_03FF && value !== 32'h0155_0155) begin
      $sformat(message, "OVERRIDE_A after a cut write reads %08h, neither the old nor the new value", value);
      report_failure(message);
    end

    // Core reset in mid-traffic with a read waiting, then the stream again from port cycle 0. It starts
    // with scan_mode high, which lets the pin reset the outputs at the first edge.
    timed_transfer(1'b1, 41, 32, ADDR_CONTROL, 32'h0000_0010, value, first, last);
    wait_port_cycle(64 * 43 + 32);
    while (near_cfg_edge($realtime)) @(core_tick);
    scan_mode = 1'b1;
    fork
      begin
        core_reset(60, 0, stim_lines);
        released = $realtime;
      end
    join_none
    @(core_tick);
    if (out_valid !== 1'b0) report_failure("out_valid still high one edge into a core reset with scan_mode high");
    register_checks++;
    scan_mode = 1'b0;
    repeat (3) @(cfg_tick);
    transfer(1'b0, ADDR_OVERRIDE_A, '0, value);
    register_checks++;
    if (value !== 32'h0000_0100) begin
      $sformat(message, "read waiting through a core reset returned %08h, not the reset value of OVERRIDE_A", value);
      report_failure(message);
    end
    if (ack_time < released) report_failure("read was acknowledged while the core was in reset");
    read_id("access after a core reset");
    timed_status(5, "STATUS after a core reset");
    timed_transfer(1'b0, 8, 32, ADDR_MATRIX_A, '0, value, first, last);
    if (value !== 32'h0000_0100) report_failure("MATRIX_A snapshot is not at its reset value after a core reset");
    register_checks++;
    read_results(12, 32, 0);

    // Result sets back to back, so their reads fall at every phase of the sub-block
    while (edge_index < 64 * 36) read_results((edge_index - 1) / 64, 0, 0);
    timed_transfer(1'b0, 40, 32, ADDR_CONTROL, '0, value, first, last);
    if (value !== 32'h0000_0010) report_failure("CONTROL is not at its reset value after a core reset");
    register_checks++;
  endtask

  // MATRIX LATENCY
  // Each output sample is derotated in the bench with M_k and with the matrix before it. The first
  // sample of a sub-block that carries M_k and not its predecessor fixes the boundary, where a sample
  // that fits both matrices leaves that k undecided.

  function automatic int signed10(input logic [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [7:0] round_part(input int sum);
    int value;
    value = (sum + 128) >>> 8;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  function automatic logic [127:0] derotate(input logic [127:0] word, input logic [31:0] a_word,
                                            input logic [31:0] b_word);
    logic [127:0] result;
    int ar, ai, br, bi;
    int xi, xq, yi, yq;
    ar = signed10(a_word[9:0]);
    ai = signed10(a_word[25:16]);
    br = signed10(b_word[9:0]);
    bi = signed10(b_word[25:16]);
    for (int lane = 0; lane < 4; lane++) begin
      xi = int'($signed(word[32 * lane +: 8]));
      xq = int'($signed(word[32 * lane + 8 +: 8]));
      yi = int'($signed(word[32 * lane + 16 +: 8]));
      yq = int'($signed(word[32 * lane + 24 +: 8]));
      result[32 * lane +: 8] = round_part(ar * xi - ai * xq + br * yi - bi * yq);
      result[32 * lane + 8 +: 8] = round_part(ar * xq + ai * xi + br * yq + bi * yi);
      result[32 * lane + 16 +: 8] = round_part(-br * xi - bi * xq + ar * yi + ai * yq);
      result[32 * lane + 24 +: 8] = round_part(-br * xq + bi * xi + ar * yq - ai * yi);
    end
    return result;
  endfunction

  function automatic bit carries(input int line, input logic [31:0] a_word, input logic [31:0] b_word);
    return observed_valid[line] === 1'b1 && observed[line] === derotate(stim[line][127:0], a_word, b_word);
  endfunction

  task automatic measure_matrix_latency(output int figure, output int decided);
    logic [31:0] previous_a;
    logic [31:0] previous_b;
    logic [31:0] a_word;
    logic [31:0] b_word;
    int k;
    int j;
    int boundary;
    int lowest;
    int highest;
    bit cut;
    string message;
    previous_a = 32'h0000_0100;
    previous_b = '0;
    decided = 0;
    lowest = 1 << 30;
    highest = -(1 << 30);
    for (int i = 0; i < solve_count; i++) begin
      if (solves[i][183:176] != 0) continue;
      k = int'(solves[i][175:160]);
      a_word = solves[i][63:32];
      b_word = solves[i][31:0];
      j = k - 7;
      if (j >= 1 && 64 * (j + 1) <= segment_length[0]) begin
        boundary = -1;
        cut = 1'b0;
        for (int t = 64 * j + 63; t >= 64 * (j - 1); t--) begin
          if (stim[t][135] !== 1'b1) continue;
          if (carries(t, a_word, b_word)) begin
            boundary = t;
          end else begin
            cut = 1'b1;
            break;
          end
        end
        if (boundary < 0) begin
          $sformat(message, "no output sample of sub-block %0d carries M_%0d", j, k);
          report_failure(message);
        end else if (cut && !carries(boundary, previous_a, previous_b)) begin
          // Taken from the specification: the derotator multiplies 4 cycles before the output flops.
          figure = boundary + latency_first - DEROTATOR_LEAD - (64 * k + 63);
          decided++;
          if (figure < lowest) lowest = figure;
          if (figure > highest) highest = figure;
        end
      end
      previous_a = a_word;
      previous_b = b_word;
    end
    $display("note: matrix latency from %0d to %0d cycles over the decided boundaries", lowest, highest);
    figure = highest;
    if (decided > 0 && lowest != highest) begin
      $sformat(message, "matrix latency varies from %0d to %0d cycles", lowest, highest);
      report_failure(message);
    end
  endtask

  // FILES

  task automatic load_case();
    string message;
    logic [135:0] line;
    for (int i = 0; i < MAX_LINES; i++) begin
      stim[i] = '1;
      expected[i] = '1;
      observed[i] = '0;
      observed_valid[i] = 1'b0;
    end
    for (int i = 0; i < MAX_EVENTS; i++) events[i] = '1;
    for (int i = 0; i < MAX_SOLVES; i++) solves[i] = '1;
    $readmemh({case_folder, "/stim.hex"}, stim);
    $readmemh({case_folder, "/expect.hex"}, expected);
    $readmemh({case_folder, "/events.hex"}, events);
    $readmemh({case_folder, "/solves.hex"}, solves);
    while (stim_lines < MAX_LINES && stim[stim_lines][129:128] == 2'b00) stim_lines++;
    while (expect_lines < MAX_LINES && expected[expect_lines][135:130] == 6'd0) expect_lines++;
    while (event_count < MAX_EVENTS && events[event_count] != '1) event_count++;
    while (solve_count < MAX_SOLVES && solves[solve_count][183:176] != 8'hFF) solve_count++;
    if (stim_lines == 0 || stim_lines != expect_lines || event_count == 0) begin
      $sformat(message, "case %s: %0d stimulus lines, %0d expected lines, %0d events", case_name, stim_lines,
               expect_lines, event_count);
      report_failure(message);
    end
    for (int i = 0; i < expect_lines; i++) begin
      line = expected[i];
      if (line[129]) checked_lines++;
    end

    // Segments start at each core reset
    segment_base[0] = 0;
    segment_total = 1;
    for (int i = 0; i < event_count; i++) begin
      if (events[i][55:48] == OP_CORE_RESET && segment_total < MAX_SEGMENTS) begin
        segment_base[segment_total] = int'(events[i][30:12]);
        segment_total++;
      end
    end
    for (int s = 0; s < segment_total; s++) begin
      segment_length[s] = (s + 1 < segment_total ? segment_base[s + 1] : stim_lines) - segment_base[s];
      compares_per_segment[s] = 0;
    end
    for (int s = segment_total; s < MAX_SEGMENTS; s++) begin
      segment_base[s] = 0;
      segment_length[s] = stim_lines;
      compares_per_segment[s] = 0;
    end
  endtask

  // WATCHDOG

  initial begin : watchdog
    string message;
    #1;
    while (limit_ns == 0.0) #100;
    #(limit_ns);
    if (!finished) begin
      $sformat(message, "watchdog: the run did not end within %0.1f ns (segment %0d, %0d compares)", limit_ns,
               segment, compares);
      report_failure(message);
      $finish;
    end
  end

  // MAIN

  initial begin : main
    int hash;
    int phase_ps;
    int period_ps;
    int figure;
    int decided;
    int required;
    string message;

    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    case_folder = {"tests/cases/", case_name};
    own_run = $test$plusargs("registers");
    if (!$value$plusargs("max_reports=%d", max_reports)) max_reports = 20;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.889;
    period_ps = int'($floor(period * 1000.0 + 0.5));
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    period = period_ps / 1000.0;

    // cfg_clk phase follows the run's name, so every run meets the crossings at other phases
    hash = own_run ? 977 : 0;
    for (int i = 0; i < case_name.len(); i++) hash = (hash * 31 + int'(case_name[i])) % 100003;
    if (!$value$plusargs("cfg_phase_ps=%d", phase_ps)) phase_ps = 500 + (hash * 37) % 4500;
    cfg_phase = phase_ps / 1000.0;

    load_case();
    base = 0;
    segment_lines = segment_length[0];
    limit_ns = (2.0 * stim_lines + 4000.0) * period + 5000.0;
    $display("case %s, register map run %0d: %0d lines, %0d checked, %0d events, %0d results, %0d segments, core_clk %0.3f ns, cfg_clk phase %0.3f ns",
             case_name, own_run, stim_lines, checked_lines, event_count,
             solve_count, segment_total, period, cfg_phase);

    fork
      run_core_clock();
      run_cfg_clock();
    join_none

    // Power-up: cfg_rst_n released first, so the access after it waits for the core
    #(10.0 * CFG_PERIOD);
    while (near_cfg_edge($realtime)) #(0.1);
    cfg_rst_n = 1'b1;
    fork
      begin
        repeat (12) @(cfg_tick);
        wait_safe_core_edge();
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
    join_none
    read_id("access in the first cfg_clk cycle after the cfg reset, core in reset");
    if (core_rst_n !== 1'b1 || ack_time < core_release_time) begin
      report_failure("read acknowledged while the core was in reset");
    end

    if (own_run) begin
      if (event_count != 1) report_failure("the register map run needs a case without register events");
      run_register_map();
    end else begin
      run_events();
    end

    // Drain the last segment
    while (!segment_active || edge_index < segment_lines + OUTPUT_EDGE + TAIL_CYCLES) @(core_tick);
    @(cfg_tick);

    // Closing checks
    if (own_run) begin
      required = segment_length[segment] + 1000;
      if (compares < required || compares_per_segment[segment] != segment_length[segment]) begin
        $sformat(message, "only %0d output lines compared, %0d in the last segment", compares,
                 compares_per_segment[segment]);
        report_failure(message);
      end
    end else if (compares != checked_lines) begin
      $sformat(message, "%0d of %0d checked lines of expect.hex were compared", compares, checked_lines);
      report_failure(message);
    end
    if (compares < 1000 || register_checks < 1 || id_reads < resets_seen) begin
      $sformat(message, "too few checks: %0d outputs, %0d register reads, %0d ID reads after %0d resets", compares,
               register_checks, id_reads, resets_seen);
      report_failure(message);
    end
    if (latency_first < 0 || latency_bad > 0) begin
      $sformat(message, "sample latency not constant: %0d samples at %0d cycles, %0d elsewhere", latency_checked,
               latency_first, latency_bad);
      report_failure(message);
    end

    $display("summary: %0d outputs compared, %0d register transfers, %0d register checks, %0d result sets, %0d resets, %0d errors",
             compares, transfers, register_checks, result_sets, resets_seen, errors);
    $display("FIGURE cycles %0d", core_cycles);
    $display("note: sample latency %0d cycles at %0d samples, %0d samples elsewhere", latency_first, latency_checked,
             latency_bad);
    if (case_name == "workload" && !own_run) begin
      measure_matrix_latency(figure, decided);
      if (decided < 8) begin
        $sformat(message, "matrix latency decided at only %0d boundaries", decided);
        report_failure(message);
      end
      $display("FIGURE throughput_samples_per_cycle %0.3f", 4.0 * outputs_valid / outputs_counted);
      $display("FIGURE sample_latency_cycles %0d", latency_first);
      $display("FIGURE matrix_latency_cycles %0d", figure);
      $display("note: matrix latency decided at %0d sub-block boundaries", decided);
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in case %s", errors, case_name);
    end
    $finish;
  end

endmodule
