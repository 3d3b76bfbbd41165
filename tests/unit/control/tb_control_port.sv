// Unit testbench of the register port and the register file across both clocks.
`timescale 1ps/1ps
module tb_control_port;

  localparam int CORE_PERIOD = 889;   // nominal, +core_ps=N runs another
  localparam int CFG_PERIOD = 5000;
  localparam int HOST_DELAY = 1000;    // host drives this long after a cfg_clk edge
  localparam int CORE_DRIVE = 150;     // status inputs move this long after a core_clk edge
  localparam int ACK_LIMIT = 400;      // cfg_clk cycles a transfer may wait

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

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic cfg_rst_pin_n = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  int unsigned random_state = 32'h1234_5678;
  int core_period = CORE_PERIOD;
  int core_offset;
  int cfg_offset;

  // HOST PORT
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // CORE ACCESS
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  // STATUS INPUTS
  logic        solve_start = 1'b0;
  logic        result_valid = 1'b0;
  logic [47:0] result_normal = 48'd0;
  logic [15:0] result_delta = 16'd0;
  logic        result_turn = 1'b0;
  logic [19:0] result_a = 20'd0;
  logic [19:0] result_b = 20'd0;
  logic        result_degenerate = 1'b0;
  logic        pilot_ignored = 1'b0;
  logic [6:0]  fill = 7'd0;

  // REGISTER OUTPUTS
  logic [6:0]  window_len;
  logic        freeze;
  logic        restart_req;
  logic        ovr_en;
  logic [19:0] ovr_a;
  logic [19:0] ovr_b;

  int errors = 0;

  // DESIGN
  pdm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_pin_n(core_rst_pin_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  pdm_reset_sync u_cfg_reset_sync (
    .clk(cfg_clk),
    .rst_pin_n(cfg_rst_pin_n),
    .scan_mode(scan_mode),
    .rst_n(cfg_rst_n)
  );

  pdm_reg_port u_port (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  pdm_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .solve_start(solve_start),
    .result_valid(result_valid),
    .result_normal(result_normal),
    .result_delta(result_delta),
    .result_turn(result_turn),
    .result_a(result_a),
    .result_b(result_b),
    .result_degenerate(result_degenerate),
    .pilot_ignored(pilot_ignored),
    .fill(fill),
    .window_len(window_len),
    .freeze(freeze),
    .restart_req(restart_req),
    .ovr_en(ovr_en),
    .ovr_a(ovr_a),
    .ovr_b(ovr_b)
  );

  // HELPERS
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // The status generator draws from its own stream, so the host sequence
  // does not depend on the order in which simulators run processes.
  int unsigned generator_state = 32'h2545_F491;

  function automatic int generator_pick(input int low, input int high);
    generator_state = generator_state ^ (generator_state << 13);
    generator_state = generator_state ^ (generator_state >> 17);
    generator_state = generator_state ^ (generator_state << 5);
    return low + int'(generator_state % (high - low + 1));
  endfunction

  function automatic logic [31:0] field_word(input logic [19:0] pair);
    return {6'd0, pair[19:10], 6'd0, pair[9:0]};
  endfunction

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 30)
      $display("ERROR %0t ps: %s", $time, what);
  endtask

  // Solve number i is coded into every result field, so a read set can be
  // traced to the solve it came from.
  function automatic logic [47:0] coded_normal(input logic [15:0] id);
    return {id * 16'd3, id ^ 16'h5A5A, id};
  endfunction

  function automatic logic [15:0] coded_delta(input logic [15:0] id);
    return id + 16'h1000;
  endfunction

  function automatic logic [19:0] coded_a(input logic [15:0] id);
    return {id[9:0] ^ 10'h155, id[9:0]};
  endfunction

  function automatic logic [19:0] coded_b(input logic [15:0] id);
    return {~id[9:0], id[9:0] + 10'd1};
  endfunction

  // CLOCK GENERATION
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_ps=%d", core_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    repeat (4) void'(next_random());
    generator_state = generator_state ^ random_state;
    core_offset = pick(0, core_period - 1);
    cfg_offset = pick(0, CFG_PERIOD - 1);
    $display("seed %0d: core_clk period %0d ps starts at %0d ps, cfg_clk at %0d ps",
             seed, core_period, core_offset, cfg_offset);
    fork
      begin
        #(core_offset);
        forever begin
          core_clk = 1'b1;
          #(core_period / 2);
          core_clk = 1'b0;
          #(core_period - core_period / 2);
        end
      end
      begin
        #(cfg_offset);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_PERIOD / 2);
          cfg_clk = 1'b0;
          #(CFG_PERIOD / 2);
        end
      end
    join_none
  end

  // REFERENCE MODEL OF THE REGISTER FILE
  logic [6:0]  m_len;
  logic        m_freeze;
  logic        m_control_ovr;
  logic [19:0] m_override_a;
  logic [19:0] m_override_b;
  logic        m_pending_en;
  logic [19:0] m_pending_a;
  logic [19:0] m_pending_b;
  logic        m_restart;
  logic [7:0]  m_solves;
  logic [7:0]  m_ignored;
  logic [7:0]  m_degenerate;
  logic [47:0] m_normal;
  logic [15:0] m_delta;
  logic        m_turn;
  logic [19:0] m_a;
  logic [19:0] m_b;
  logic [15:0] m_snap_n3;
  logic [15:0] m_snap_delta;
  logic        m_snap_turn;
  logic [19:0] m_snap_a;
  logic [19:0] m_snap_b;
  logic [31:0] m_last_read;
  logic        model_ready = 1'b0;
  int          restart_pulses = 0;
  int          read_accesses = 0;

  task automatic model_reset();
    m_len = 7'd16;
    m_freeze = 1'b0;
    m_control_ovr = 1'b0;
    m_override_a = 20'h00100;
    m_override_b = 20'd0;
    m_pending_en = 1'b0;
    m_pending_a = 20'h00100;
    m_pending_b = 20'd0;
    m_restart = 1'b0;
    m_solves = 8'd0;
    m_ignored = 8'd0;
    m_degenerate = 8'd0;
    m_normal = {16'd0, 16'd0, 16'd8192};
    m_delta = 16'd0;
    m_turn = 1'b0;
    m_a = 20'h00100;
    m_b = 20'd0;
    m_snap_n3 = 16'd0;
    m_snap_delta = 16'd0;
    m_snap_turn = 1'b0;
    m_snap_a = 20'h00100;
    m_snap_b = 20'd0;
  endtask

  function automatic logic [31:0] model_read(input logic [15:0] addr);
    case (addr[15:2])
      14'h00:  return 32'h5044_4D01;
      14'h01:  return {22'd0, m_control_ovr, m_freeze, 1'b0, m_len};
      14'h02:  return field_word(m_override_a);
      14'h03:  return field_word(m_override_b);
      14'h04:  return {m_degenerate, m_ignored, 1'b0, fill, m_solves};
      14'h08:  return m_normal[31:0];
      14'h09:  return {16'd0, m_snap_n3};
      14'h0A:  return {15'd0, m_snap_turn, m_snap_delta};
      14'h0B:  return field_word(m_snap_a);
      14'h0C:  return field_word(m_snap_b);
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    logic [6:0]  length;
    logic        freeze_after;
    logic        write_control;
    logic [13:0] word;

    // Outputs against the state of the edge before
    if (model_ready && core_rst_n === 1'b1) begin
      if (window_len !== m_len || freeze !== m_freeze || restart_req !== m_restart)
        fail($sformatf("control outputs len %0d freeze %b restart %b, expected %0d %b %b",
                       window_len, freeze, restart_req, m_len, m_freeze, m_restart));
      if (ovr_en !== m_pending_en || ovr_a !== m_pending_a || ovr_b !== m_pending_b)
        fail($sformatf("pending set %b %h %h, expected %b %h %h",
                       ovr_en, ovr_a, ovr_b, m_pending_en, m_pending_a, m_pending_b));
    end
    if (restart_req === 1'b1)
      restart_pulses = restart_pulses + 1;

    // Next state from the inputs before the edge
    if (core_rst_n === 1'b0) begin
      model_reset();
      model_ready = 1'b1;
    end else if (model_ready) begin
      word = acc_addr[15:2];
      write_control = acc_valid && acc_write && word == 14'h01;
      freeze_after = write_control ? acc_wdata[8] : m_freeze;
      if (acc_wdata[6:0] < 7'd4)
        length = 7'd4;
      else if (acc_wdata[6:0] > 7'd64)
        length = 7'd64;
      else
        length = acc_wdata[6:0];

      if (acc_valid && !acc_write) begin
        m_last_read = model_read(acc_addr);
        read_accesses = read_accesses + 1;
        if (acc_rdata !== m_last_read)
          fail($sformatf("read of %h gives %h, expected %h", acc_addr, acc_rdata, m_last_read));
        if (word == 14'h08) begin
          m_snap_n3 = m_normal[47:32];
          m_snap_delta = m_delta;
          m_snap_turn = m_turn;
          m_snap_a = m_a;
          m_snap_b = m_b;
        end
      end

      m_restart = write_control && (length != m_len || (m_freeze && !acc_wdata[8]));

      if (write_control) begin
        m_pending_en = acc_wdata[9];
        m_pending_a = m_override_a;
        m_pending_b = m_override_b;
        m_len = length;
        m_freeze = acc_wdata[8];
        m_control_ovr = acc_wdata[9];
      end
      if (acc_valid && acc_write && word == 14'h02)
        m_override_a = {acc_wdata[25:16], acc_wdata[9:0]};
      if (acc_valid && acc_write && word == 14'h03) begin
        m_override_b = {acc_wdata[25:16], acc_wdata[9:0]};
        m_pending_en = m_control_ovr;
        m_pending_a = m_override_a;
        m_pending_b = m_override_b;
      end

      if (solve_start)
        m_solves = m_solves + 8'd1;
      if (pilot_ignored && m_ignored != 8'hFF)
        m_ignored = m_ignored + 8'd1;
      if (result_degenerate && !freeze_after && m_degenerate != 8'hFF)
        m_degenerate = m_degenerate + 8'd1;
      if (result_valid && !freeze_after) begin
        m_normal = result_normal;
        m_delta = result_delta;
        m_turn = result_turn;
        m_a = result_a;
        m_b = result_b;
      end
    end
  end

  // STATUS INPUT GENERATOR
  // Modes: 0 quiet, 1 random, 2 every pulse input held high, 3 a hand-off in
  // every access cycle, 4 a degenerate solve in every access cycle
  int          generator_mode = 0;
  logic [15:0] solve_id = 16'd1;
  int          handoff_with_access = 0;

  always @(posedge core_clk) begin
    #(CORE_DRIVE);
    solve_start = 1'b0;
    result_valid = 1'b0;
    result_degenerate = 1'b0;
    pilot_ignored = 1'b0;
    case (generator_mode)
      1: begin
        solve_start = generator_pick(0, 7) == 0;
        pilot_ignored = generator_pick(0, 5) == 0;
        result_degenerate = generator_pick(0, 11) == 0;
        result_valid = !result_degenerate && generator_pick(0, 3) == 0;
        fill = 7'(generator_pick(0, 64));
      end
      2: begin
        solve_start = 1'b1;
        pilot_ignored = 1'b1;
        result_degenerate = 1'b1;
      end
      3: result_valid = acc_valid;
      4: result_degenerate = acc_valid;
      default: fill = 7'd0;
    endcase
    if (result_valid) begin
      solve_id = solve_id + 16'd1;
      result_normal = coded_normal(solve_id);
      result_delta = coded_delta(solve_id);
      result_turn = solve_id[0];
      result_a = coded_a(solve_id);
      result_b = coded_b(solve_id);
      if (acc_valid)
        handoff_with_access = handoff_with_access + 1;
    end
  end

  // TRANSFER MONITOR
  logic        in_flight = 1'b0;
  logic        done_before = 1'b0;
  logic        cfg_reset_before = 1'b0;
  logic        reset_touched = 1'b0;   // a reset acted while the transfer was open
  logic        expect_write;
  logic [15:0] expect_addr;
  logic [31:0] expect_wdata;
  int          accesses = 0;
  int          transfers = 0;
  int          clean_transfers = 0;
  longint      start_time;
  longint      access_time;
  longint      previous_start = 0;
  int          start_to_ack_min = 1000;
  int          start_to_ack_max = 0;
  int          period_min = 1000;
  int          period_max = 0;
  longint      write_delay_max = 0;
  longint      write_to_ack_min = 1000000;
  logic        back_to_back = 1'b0;
  logic        cfg_ready = 1'b0;     // the cfg reset has acted once
  logic        done_write_before = 1'b0;
  logic        request_before = 1'b0;
  logic [48:0] fields_before;
  logic [31:0] rdata_held = 32'd0;

  always @(posedge cfg_clk) begin
    int cycles;
    // Outputs of the edge before
    if (cfg_reset_before) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
        fail("reg_ack or reg_rdata not cleared by the cfg reset");
    end else if (cfg_ready) begin
      if (reg_ack !== done_before)
        fail("reg_ack is not the one cycle after the acknowledge was seen");
      if ((!reg_ack || done_write_before) && reg_rdata !== rdata_held)
        fail("reg_rdata moved outside a read acknowledge");
    end
    if (cfg_ready && {acc_write, acc_addr, acc_wdata} !== fields_before
        && !(u_port.cfg_request === 1'b1 && !request_before))
      fail("request fields moved outside the start of a transfer");
    if (^{reg_ack, reg_rdata} === 1'bx && cfg_ready && !cfg_reset_before)
      fail("unknown value on reg_ack or reg_rdata");
    rdata_held = reg_rdata;
    fields_before = {acc_write, acc_addr, acc_wdata};
    request_before = u_port.cfg_request;
    done_write_before = 1'b0;
    cfg_reset_before = cfg_rst_n === 1'b0;
    if (cfg_reset_before)
      cfg_ready = 1'b1;
    done_before = 1'b0;

    if (cfg_rst_n !== 1'b1) begin
      if (in_flight)
        reset_touched = 1'b1;
      in_flight = 1'b0;
    end else begin
      if (u_port.cfg_start) begin
        if (in_flight)
          fail("transfer started while another is open");
        if (u_port.core_ack !== 1'b0 || u_port.core_request !== 1'b0 || u_port.u_request_sync.meta !== 1'b0)
          fail("transfer started before the core side returned to idle");
        cycles = int'(($time - previous_start) / CFG_PERIOD);
        if (back_to_back && previous_start != 0) begin
          if (cycles < period_min)
            period_min = cycles;
          if (cycles > period_max)
            period_max = cycles;
        end
        previous_start = $time;
        start_time = $time;
        in_flight = 1'b1;
        reset_touched = 1'b0;
        accesses = 0;
        expect_write = reg_write;
        expect_addr = reg_addr;
        expect_wdata = reg_wdata;
      end
      if (u_port.cfg_done) begin
        done_before = 1'b1;
        done_write_before = expect_write;
        if (!in_flight)
          fail("acknowledge of a transfer that did not start after the cfg reset");
        if (accesses < 1)
          fail("transfer acknowledged without a core access");
        if (!reset_touched) begin
          clean_transfers = clean_transfers + 1;
          if (accesses != 1)
            fail($sformatf("%0d core accesses in one transfer", accesses));
          cycles = int'(($time - start_time) / CFG_PERIOD);
          if (cycles < start_to_ack_min)
            start_to_ack_min = cycles;
          if (cycles > start_to_ack_max)
            start_to_ack_max = cycles;
          if (access_time - start_time > write_delay_max)
            write_delay_max = access_time - start_time;
          if ($time - access_time < write_to_ack_min)
            write_to_ack_min = $time - access_time;
          // The write timing of the interface holds for the nominal core_clk only
          if (core_period == CORE_PERIOD && access_time - start_time > CFG_PERIOD)
            fail("write reached the core later than one cfg_clk cycle after the start");
          if (core_period == CORE_PERIOD && $time - access_time < CFG_PERIOD)
            fail("write reached the core less than one cfg_clk cycle before reg_ack");
        end
        transfers = transfers + 1;
        in_flight = 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (in_flight)
        reset_touched = 1'b1;
    end else if (acc_valid === 1'b1) begin
      if (!in_flight && !reset_touched)
        fail("core access without a transfer");
      if (acc_write !== expect_write || acc_addr !== expect_addr || (acc_write && acc_wdata !== expect_wdata))
        fail("core access does not carry the fields of the transfer");
      if (accesses == 0)
        access_time = $time;
      accesses = accesses + 1;
      if (accesses > 2)
        fail("more than two core accesses in one transfer");
    end
  end

  // HOST TASKS
  // A transfer begins just after a cfg_clk edge and returns one cycle after
  // the reg_ack cycle, with the request still up, so the caller can either
  // present the next one at once or go idle.
  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int waited;
    logic [31:0] rdata_before;
    rdata_before = reg_rdata;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #(HOST_DELAY);
      waited = waited + 1;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
    rdata = reg_rdata;
    if (write && reg_rdata !== rdata_before)
      fail("a write changed reg_rdata");
    if (!write && rdata !== m_last_read)
      fail($sformatf("reg_rdata %h is not the value %h of the last core read", rdata, m_last_read));
    @(posedge cfg_clk);
    #(HOST_DELAY);
    if (reg_ack !== 1'b0)
      fail("reg_ack longer than one cycle");
  endtask

  task automatic idle(input int cycles);
    reg_req = 1'b0;
    reg_write = 1'(next_random());
    reg_addr = 16'(next_random());
    reg_wdata = next_random();
    repeat (cycles) begin
      @(posedge cfg_clk);
      #(HOST_DELAY);
    end
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    transfer(1'b1, addr, wdata, unused);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] rdata);
    transfer(1'b0, addr, 32'hDEAD_BEEF, rdata);
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected)
      fail($sformatf("read of %h gives %h, expected %h", addr, value, expected));
  endtask

  task automatic core_reset_pulse(input int cfg_cycles);
    core_rst_pin_n = 1'b0;
    #(cfg_cycles * CFG_PERIOD > 10 * core_period ? cfg_cycles * CFG_PERIOD : 10 * core_period);
    core_rst_pin_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int cfg_cycles);
    cfg_rst_pin_n = 1'b0;
    repeat (cfg_cycles)
      @(posedge cfg_clk);
    #(HOST_DELAY / 2);
    cfg_rst_pin_n = 1'b1;
  endtask

  // SCENARIOS
  task automatic check_reset_values();
    read_expect(ADDR_ID, 32'h5044_4D01);
    read_expect(ADDR_CONTROL, 32'h0000_0010);
    read_expect(ADDR_OVERRIDE_A, 32'h0000_0100);
    read_expect(ADDR_OVERRIDE_B, 32'h0000_0000);
    read_expect(ADDR_STATUS, 32'h0000_0000);
    read_expect(ADDR_NORMAL_Z, 32'h0000_0000);
    read_expect(ADDR_RETARDER, 32'h0000_0000);
    read_expect(ADDR_MATRIX_A, 32'h0000_0100);
    read_expect(ADDR_MATRIX_B, 32'h0000_0000);
    read_expect(ADDR_NORMAL_XY, 32'h0000_2000);
    read_expect(ADDR_MATRIX_A, 32'h0000_0100);
  endtask

  task automatic check_read_write();
    logic [31:0] value;
    int restarts_before;
    // Window clamp, freeze and override enable
    write_reg(ADDR_CONTROL, 32'hFFFF_F000);
    read_expect(ADDR_CONTROL, 32'h0000_0004);
    write_reg(ADDR_CONTROL, 32'h0000_0003);
    read_expect(ADDR_CONTROL, 32'h0000_0004);
    write_reg(ADDR_CONTROL, 32'h0000_0005);
    read_expect(ADDR_CONTROL, 32'h0000_0005);
    write_reg(ADDR_CONTROL, 32'h0000_0140);
    read_expect(ADDR_CONTROL, 32'h0000_0140);
    write_reg(ADDR_CONTROL, 32'h0000_0241);
    read_expect(ADDR_CONTROL, 32'h0000_0240);
    write_reg(ADDR_CONTROL, 32'hFFFF_FC7F);
    read_expect(ADDR_CONTROL, 32'h0000_0040);
    write_reg(ADDR_CONTROL, 32'h0000_033F);
    read_expect(ADDR_CONTROL, 32'h0000_033F);
    // Address bits 1 and 0 are ignored
    write_reg(16'h0007, 32'h0000_0010);
    read_expect(16'h0006, 32'h0000_0010);
    // Override staging registers keep only their fields
    write_reg(ADDR_OVERRIDE_A, 32'hFFFF_FFFF);
    read_expect(ADDR_OVERRIDE_A, 32'h03FF_03FF);
    write_reg(ADDR_OVERRIDE_B, 32'h1234_5678);
    read_expect(ADDR_OVERRIDE_B, 32'h0234_0278);
    for (int i = 0; i < 20; i++) begin
      value = next_random();
      write_reg(i % 2 == 0 ? ADDR_OVERRIDE_A : ADDR_OVERRIDE_B, value);
      read_expect(i % 2 == 0 ? ADDR_OVERRIDE_A : ADDR_OVERRIDE_B, field_word({value[25:16], value[9:0]}));
    end
    // Read-only and unmapped writes are ignored
    write_reg(ADDR_ID, 32'h0);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_NORMAL_XY, 32'hFFFF_FFFF);
    write_reg(ADDR_NORMAL_Z, 32'hFFFF_FFFF);
    write_reg(ADDR_RETARDER, 32'hFFFF_FFFF);
    write_reg(ADDR_MATRIX_A, 32'hFFFF_FFFF);
    write_reg(ADDR_MATRIX_B, 32'hFFFF_FFFF);
    write_reg(16'h0014, 32'hFFFF_FFFF);
    write_reg(16'h1004, 32'h0000_0020);
    read_expect(ADDR_ID, 32'h5044_4D01);
    read_expect(ADDR_STATUS, 32'h0000_0000);
    read_expect(ADDR_CONTROL, 32'h0000_0010);
    read_expect(16'h0014, 32'd0);
    read_expect(16'h0018, 32'd0);
    read_expect(16'h001C, 32'd0);
    read_expect(16'h0034, 32'd0);
    read_expect(16'h1004, 32'd0);
    read_expect(16'hFFFC, 32'd0);
    read_expect(16'h8000, 32'd0);
    // Restart requests
    restarts_before = restart_pulses;
    write_reg(ADDR_CONTROL, 32'h0000_0010);
    write_reg(ADDR_CONTROL, 32'h0000_0000);
    write_reg(ADDR_CONTROL, 32'h0000_0003);
    write_reg(ADDR_CONTROL, 32'h0000_0104);
    write_reg(ADDR_CONTROL, 32'h0000_0304);
    write_reg(ADDR_CONTROL, 32'h0000_0204);
    write_reg(ADDR_CONTROL, 32'h0000_0108);
    write_reg(ADDR_CONTROL, 32'h0000_0009);
    write_reg(ADDR_CONTROL, 32'h0000_0009);
    idle(2);
    // 16 to 16 none, 16 to 4 one, 4 to 4 none, freeze none, freeze kept none,
    // freeze cleared one, length change with freeze one, both one, same none
    if (restart_pulses - restarts_before != 4)
      fail($sformatf("%0d restart requests, expected 4", restart_pulses - restarts_before));
  endtask

  task automatic check_override_pairs();
    logic [19:0] committed_a;
    logic [19:0] committed_b;
    // A1, B1, A2, B2 back to back: each pair commits whole
    write_reg(ADDR_CONTROL, 32'h0000_0210);
    committed_a = ovr_a;
    committed_b = ovr_b;
    write_reg(ADDR_OVERRIDE_A, 32'h0011_0022);
    if (ovr_a !== committed_a || ovr_b !== committed_b)
      fail("OVERRIDE_A alone changed the pending set");
    write_reg(ADDR_OVERRIDE_B, 32'h0033_0044);
    if (ovr_en !== 1'b1 || ovr_a !== {10'h011, 10'h022} || ovr_b !== {10'h033, 10'h044})
      fail("first pair not committed by OVERRIDE_B");
    write_reg(ADDR_OVERRIDE_A, 32'h0155_0166);
    if (ovr_a !== {10'h011, 10'h022} || ovr_b !== {10'h033, 10'h044})
      fail("second OVERRIDE_A mixed into the committed pair");
    write_reg(ADDR_OVERRIDE_B, 32'h0377_0388);
    if (ovr_a !== {10'h155, 10'h166} || ovr_b !== {10'h377, 10'h388})
      fail("second pair not committed by OVERRIDE_B");
    // OVERRIDE_A, then CONTROL commits with its own override enable
    write_reg(ADDR_OVERRIDE_A, 32'h0001_0002);
    write_reg(ADDR_CONTROL, 32'h0000_0010);
    if (ovr_en !== 1'b0 || ovr_a !== {10'h001, 10'h002} || ovr_b !== {10'h377, 10'h388})
      fail("CONTROL did not commit the staged set with its enable");
    idle(1);
  endtask

  task automatic check_snapshot(input int rounds);
    logic [31:0] xy;
    logic [31:0] z;
    logic [31:0] retarder;
    logic [31:0] matrix_a;
    logic [31:0] matrix_b;
    logic [15:0] id;
    logic [47:0] normal;
    for (int i = 0; i < rounds; i++) begin
      read_reg(ADDR_NORMAL_XY, xy);
      read_reg(ADDR_NORMAL_Z, z);
      read_reg(ADDR_RETARDER, retarder);
      read_reg(ADDR_MATRIX_A, matrix_a);
      read_reg(ADDR_MATRIX_B, matrix_b);
      id = xy[15:0];
      normal = coded_normal(id);
      if (xy == 32'h0000_2000)
        continue;
      if (xy[31:16] !== normal[31:16] || z !== {16'd0, normal[47:32]}
          || retarder !== {15'd0, id[0], coded_delta(id)}
          || matrix_a !== field_word(coded_a(id)) || matrix_b !== field_word(coded_b(id)))
        fail($sformatf("read set mixes solves: %h %h %h %h %h", xy, z, retarder, matrix_a, matrix_b));
    end
  endtask

  task automatic check_freeze_handoff();
    logic [31:0] normal_before;
    logic [31:0] status_before;
    logic [31:0] value;
    generator_mode = 0;
    idle(1);
    core_reset_pulse(8);
    write_reg(ADDR_CONTROL, 32'h0000_0010);
    read_reg(ADDR_NORMAL_XY, normal_before);
    read_reg(ADDR_STATUS, status_before);
    // Freeze set in the hand-off cycle cancels the solve
    generator_mode = 3;
    write_reg(ADDR_CONTROL, 32'h0000_0110);
    generator_mode = 0;
    read_expect(ADDR_NORMAL_XY, normal_before);
    // Freeze cleared in the hand-off cycle keeps it
    generator_mode = 3;
    write_reg(ADDR_CONTROL, 32'h0000_0010);
    generator_mode = 0;
    read_reg(ADDR_NORMAL_XY, value);
    if (value === normal_before)
      fail("hand-off with freeze cleared in its cycle was lost");
    // Degenerate solves: counted with freeze cleared, not with freeze set
    generator_mode = 4;
    write_reg(ADDR_CONTROL, 32'h0000_0110);
    write_reg(ADDR_CONTROL, 32'h0000_0010);
    generator_mode = 0;
    read_reg(ADDR_STATUS, value);
    if (value[31:24] !== status_before[31:24] + 8'd1)
      fail($sformatf("degenerate count %0d, expected %0d", value[31:24], status_before[31:24] + 8'd1));
    idle(1);
  endtask

  task automatic check_status();
    logic [31:0] value;
    generator_mode = 2;
    repeat (300) @(posedge core_clk);
    generator_mode = 0;
    repeat (2) @(posedge core_clk);
    read_reg(ADDR_STATUS, value);
    if (value[31:16] !== 16'hFFFF)
      fail($sformatf("error counts did not stop at 255: %h", value));
    idle(1);
  endtask

  task automatic random_traffic(input int count);
    logic [31:0] value;
    logic [15:0] addresses[12];
    addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_OVERRIDE_A, ADDR_OVERRIDE_B, ADDR_STATUS,
                  ADDR_NORMAL_XY, ADDR_NORMAL_Z, ADDR_RETARDER, ADDR_MATRIX_A, ADDR_MATRIX_B,
                  16'h0014, 16'h0040};
    for (int i = 0; i < count; i++) begin
      if (pick(0, 3) == 0)
        write_reg(addresses[pick(1, 3)], next_random());
      else
        read_reg(addresses[pick(0, 11)], value);
    end
  endtask

  // Reset of the cfg side at a chosen point of a write
  task automatic cfg_reset_during_write(input int delay_cycles, input logic hold_request);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    read_reg(ADDR_OVERRIDE_A, old_value);
    new_value = field_word(20'(next_random()));
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_OVERRIDE_A;
    reg_wdata = new_value;
    repeat (delay_cycles)
      @(posedge cfg_clk);
    #(pick(0, CFG_PERIOD - 1));
    cfg_rst_pin_n = 1'b0;
    repeat (pick(8, 12))
      @(posedge cfg_clk);
    #(HOST_DELAY);
    cfg_rst_pin_n = 1'b1;
    if (hold_request) begin
      // The held request starts a new transfer
      do begin
        @(posedge cfg_clk);
        #(HOST_DELAY);
      end while (reg_ack !== 1'b1);
      @(posedge cfg_clk);
      #(HOST_DELAY);
      read_expect(ADDR_OVERRIDE_A, new_value);
    end else begin
      // A read in the first cycle after the pin rises
      read_reg(ADDR_OVERRIDE_A, value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("OVERRIDE_A %h after an abandoned write, neither %h nor %h", value, old_value, new_value));
    end
    idle(pick(0, 2));
  endtask

  // Reset of the core at a chosen point of a transfer
  task automatic core_reset_during_transfer(input int delay_core, input logic write);
    logic [31:0] value;
    logic [31:0] pre_reset;
    write_reg(ADDR_CONTROL, 32'h0000_0325);
    read_reg(ADDR_CONTROL, pre_reset);
    fork
      begin
        #(delay_core * core_period + pick(0, core_period - 1));
        core_reset_pulse(pick(8, 10));
      end
      transfer(write, ADDR_CONTROL, 32'h0000_0107, value);
    join
    if (!write && value !== pre_reset && value !== 32'h0000_0010)
      fail($sformatf("read across a core reset gives %h", value));
    // A read in the first cycle after the core pin rises
    read_reg(ADDR_CONTROL, value);
    idle(pick(0, 2));
  endtask

  // A core reset just after the core acknowledged a read
  int reads_kept = 0;
  int reads_served_again = 0;

  task automatic core_reset_after_read(input int delay_core);
    logic [31:0] value;
    write_reg(ADDR_CONTROL, 32'h0000_0225);
    fork
      begin
        @(posedge u_port.core_ack);
        #(delay_core * core_period + pick(0, core_period - 1));
        core_reset_pulse(8);
      end
      begin
        read_reg(ADDR_CONTROL, value);
        idle(1);
      end
    join
    if (value === 32'h0000_0225)
      reads_kept = reads_kept + 1;
    else if (value === 32'h0000_0010)
      reads_served_again = reads_served_again + 1;
    else
      fail($sformatf("read just before a core reset gives %h", value));
    repeat (3) begin
      @(posedge cfg_clk);
      #(HOST_DELAY);
      if (reg_rdata !== value)
        fail("reg_rdata changed after a core reset");
    end
  endtask

  // Requests in the first cycle after the pins rise, resets held meanwhile
  task automatic request_after_reset(input logic core_side, input logic during);
    logic [31:0] value;
    if (core_side)
      core_rst_pin_n = 1'b0;
    else
      cfg_rst_pin_n = 1'b0;
    if (during) begin
      // Request raised while the reset is held waits for the release
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = ADDR_ID;
    end
    repeat (4)
      @(posedge cfg_clk);
    if (during && !core_side) begin
      // The host may give up a request during the reset and present another
      #(HOST_DELAY);
      reg_write = 1'b1;
      reg_addr = ADDR_OVERRIDE_B;
      reg_wdata = 32'h0123_0321;
      @(posedge cfg_clk);
      #(HOST_DELAY);
      reg_write = 1'b0;
      reg_addr = ADDR_ID;
    end
    repeat (pick(4, 6))
      @(posedge cfg_clk);
    #(HOST_DELAY);
    if (core_side)
      core_rst_pin_n = 1'b1;
    else
      cfg_rst_pin_n = 1'b1;
    if (during)
      read_expect(ADDR_ID, 32'h5044_4D01);
    else
      read_expect(ADDR_CONTROL, core_side ? 32'h0000_0010 : {22'd0, m_control_ovr, m_freeze, 1'b0, m_len});
    idle(1);
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] value;
    int kept;
    int again;

    // Both resets from power-up
    repeat (10)
      @(posedge cfg_clk);
    #(HOST_DELAY);
    core_rst_pin_n = 1'b1;
    cfg_rst_pin_n = 1'b1;
    idle(2);

    $display("reset values");
    check_reset_values();

    $display("reads and writes");
    check_read_write();

    $display("override pairs");
    check_override_pairs();

    $display("back-to-back traffic with status inputs moving");
    back_to_back = 1'b1;
    generator_mode = 1;
    random_traffic(150);
    back_to_back = 1'b0;
    idle(3);

    $display("snapshot under random hand-offs");
    generator_mode = 1;
    check_snapshot(40);
    $display("snapshot with a hand-off in the access cycle");
    generator_mode = 3;
    check_snapshot(10);
    random_traffic(30);
    $display("freeze written in the hand-off cycle");
    check_freeze_handoff();

    $display("status counters");
    check_status();

    $display("cfg reset during a write");
    generator_mode = 1;
    for (int delay = 0; delay < 8; delay++) begin
      cfg_reset_during_write(delay, 1'b1);
      cfg_reset_during_write(delay, 1'b0);
    end

    $display("core reset during a transfer");
    for (int delay = 0; delay < 12; delay++) begin
      core_reset_during_transfer(delay, 1'b0);
      core_reset_during_transfer(delay, 1'b1);
    end

    $display("core reset just after a read");
    for (int delay = 0; delay < 8; delay++)
      core_reset_after_read(delay);
    for (int delay = 10; delay < 40; delay += 3)
      core_reset_after_read(delay);

    $display("requests around resets");
    request_after_reset(1'b1, 1'b0);
    request_after_reset(1'b1, 1'b1);
    request_after_reset(1'b0, 1'b0);
    request_after_reset(1'b0, 1'b1);

    $display("final traffic");
    back_to_back = 1'b1;
    random_traffic(40);
    back_to_back = 1'b0;
    idle(4);

    $display("transfers %0d, without a reset %0d", transfers, clean_transfers);
    $display("start to reg_ack %0d to %0d cfg_clk cycles, back-to-back period %0d to %0d cycles",
             start_to_ack_min, start_to_ack_max, period_min, period_max);
    $display("write reaches the core at most %0d ps after the start edge, at least %0d ps before reg_ack",
             write_delay_max, write_to_ack_min);
    $display("reads before a core reset: %0d kept, %0d served again after it", reads_kept, reads_served_again);
    $display("hand-offs in an access cycle %0d, restart requests %0d", handoff_with_access, restart_pulses);
    if (errors == 0)
      $display("PASS tb_control_port");
    else
      $display("FAIL tb_control_port: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(longint'(200_000_000));
    $display("FAIL tb_control_port: watchdog");
    $finish;
  end

endmodule
