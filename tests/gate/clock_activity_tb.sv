`timescale 1ns / 1ps

module clock_activity_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_OFFSET = 1.3;                // cfg_clk starts off the core_clk grid
  localparam real EDGE_MATCH = 0.05;               // a gated edge belongs to the core_clk edge this close
  localparam int  MAX_EDGES = 16384;
  localparam int  SUB_BLOCK = 64;
  localparam int  FIRST_SOLVE = 4 * SUB_BLOCK + 11;  // window of 4 sub-blocks, solve start at phase 11
  localparam int  HANDOFF_EARLY = 139;             // hand-off of solve k from 64k + 139
  localparam int  HANDOFF_LATE = 200;              // to 64k + 200
  localparam int  WRITE_PHASE = 32;
  localparam int  CORE_RESET_CYCLES = 60;          // over 8 cfg_clk cycles
  localparam int  IDLE_GAP = 8;                    // cfg_clk cycles between transfers
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;

  // Schedule in sub-blocks of the first segment
  localparam int FREEZE_BLOCK = 12;
  localparam int RELEASE_BLOCK = 18;
  localparam int RESTART_BLOCK = 28;
  localparam int SECOND_FREEZE_BLOCK = 38;
  localparam int RESET_BLOCK = 42;
  localparam int LAST_BLOCK = 7;                   // of the second segment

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

  // GATED CLOCKS
  // The clock-gating cells keep their instance names; a flat netlist escapes them.
  wire est_gated;
  wire sol_gated;
`ifdef GATES_NETLIST
  assign est_gated = dut.\u_est_gate.u_icg .GCLK;
  assign sol_gated = dut.\u_sol_gate.u_icg .GCLK;
`else
  assign est_gated = dut.u_est_gate.u_icg.GCLK;
  assign sol_gated = dut.u_sol_gate.u_icg.GCLK;
`endif

  // CLOCKS
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(CFG_OFFSET);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // STATE
  int  errors = 0;
  int  checks = 0;
  int  seed = 1;
  int  core_edges = 0;                             // core_clk edges from time 0
  real core_edge_time = -1.0;
  bit  est_edge [MAX_EDGES];
  bit  sol_edge [MAX_EDGES];
  bit  watching = 1'b0;                            // gated clocks must be known from here on
  int  segment = -1;
  bit  in_segment = 1'b0;
  int  release_edge [2];                           // E_r of each segment
  int  valid_percent = 100;
  int  write_window [6];                           // first and last cycle of freeze, release, second freeze

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $error("GATES FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // CORE EDGES AND CYCLES
  // E_r is the first edge that samples core_rst_n high. The edge of port
  // cycle c ends that cycle, and is edge E_r + 2 + c.
  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
    if (core_rst_n === 1'b1 && !in_segment) begin
      in_segment = 1'b1;
      segment++;
      release_edge[segment] = core_edges;
    end else if (core_rst_n !== 1'b1) begin
      in_segment = 1'b0;
    end
  end

  function automatic int edge_of(input int seg, input int cycle);
    return release_edge[seg] + 2 + cycle;
  endfunction

  function automatic int cycle_now();
    return core_edges - release_edge[segment] - 1;
  endfunction

  // GATED EDGES
  // Each rise is put on the core_clk edge it comes with. A rise elsewhere,
  // two rises in one cycle or an unknown level are errors once watched.
  real est_rise = -1.0;
  real sol_rise = -1.0;
  int  est_rises = 0;
  int  sol_rises = 0;
  logic est_level = 1'b0;
  logic sol_level = 1'b0;

  always @(est_gated) begin
    if (est_gated === 1'b1 && est_level === 1'b0) begin
      est_rise = $realtime;
      est_rises++;
    end
    if (watching && $isunknown(est_gated)) fail("est_clk is unknown");
    est_level = est_gated;
  end

  always @(sol_gated) begin
    if (sol_gated === 1'b1 && sol_level === 1'b0) begin
      sol_rise = $realtime;
      sol_rises++;
    end
    if (watching && $isunknown(sol_gated)) fail("sol_clk is unknown");
    sol_level = sol_gated;
  end

  always @(negedge core_clk) begin
    if (core_edges > 0 && core_edges < MAX_EDGES) begin
      if (est_rises == 1 && est_rise >= core_edge_time && est_rise < core_edge_time + EDGE_MATCH) begin
        est_edge[core_edges] = 1'b1;
      end else if (watching && est_rises > 0) begin
        fail($sformatf("est_clk rose %0d times in the cycle after core_clk edge %0d", est_rises, core_edges));
      end
      if (sol_rises == 1 && sol_rise >= core_edge_time && sol_rise < core_edge_time + EDGE_MATCH) begin
        sol_edge[core_edges] = 1'b1;
      end else if (watching && sol_rises > 0) begin
        fail($sformatf("sol_clk rose %0d times in the cycle after core_clk edge %0d", sol_rises, core_edges));
      end
    end
    est_rises = 0;
    sol_rises = 0;
  end

  // TRAFFIC
  // Drawn samples with a pilot strobe every 8th cycle; valid_percent sets
  // the share of valid cycles.
  always @(negedge core_clk) begin
    in_valid <= ($urandom % 100) < valid_percent;
    in_data <= {$urandom, $urandom, $urandom, $urandom};
    in_pilot <= (core_edges % 8) == 1;
    in_pilot_lane <= 2'($urandom);
    in_pilot_cat <= 2'($urandom);
  end

  // REGISTER WRITES
  // The transfer starts at the cfg_clk edge after reg_req rises, and the
  // register takes the value at a core_clk edge within one cfg_clk cycle
  // after it. first and last bound the first cycle that holds the value.
  task automatic timed_write(input int sub_block, input logic [15:0] address, input logic [31:0] data,
                             output int first, output int last);
    real start_edge;
    real target;
    int waited;
    target = (edge_of(segment, SUB_BLOCK * sub_block + WRITE_PHASE) - core_edges) * CORE_PERIOD + core_edge_time
             - CFG_PERIOD;
    @(negedge cfg_clk);
    while ($realtime + CFG_PERIOD / 2.0 < target) @(negedge cfg_clk);
    start_edge = $realtime + CFG_PERIOD / 2.0;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    first = cycle_at(start_edge, 1'b1);
    last = cycle_at(start_edge + CFG_PERIOD, 1'b0);
    if (first < SUB_BLOCK * sub_block + 16 || last > SUB_BLOCK * sub_block + 55) begin
      fail($sformatf("write to %04h reaches the core in cycles %0d to %0d, outside phases 16 to 55 of sub-block %0d",
                     address, first, last, sub_block));
    end
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for a write to %04h", address));
    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    repeat (IDLE_GAP) @(negedge cfg_clk);
    $display("gates: write %08h to %04h reaches the core in cycles %0d to %0d", data, address, first, last);
  endtask

  // Cycle of the current segment that starts with the first core_clk edge
  // after when (after_edge set), or with the last edge at or before it.
  function automatic int cycle_at(input real when, input bit after_edge);
    real steps;
    int edge_index;
    steps = (when - core_edge_time) / CORE_PERIOD;
    edge_index = core_edges + (after_edge ? int'($floor(steps + 1.0e-6)) + 1 : int'($floor(steps + 1.0e-6)));
    return edge_index - release_edge[segment] - 1;
  endfunction

  task automatic wait_cycle(input int cycle);
    while (!in_segment || cycle_now() < cycle) @(negedge core_clk);
  endtask

  // COUNTS

  function automatic int passed(input bit sol, input int first_edge, input int last_edge);
    int count;
    count = 0;
    for (int e = first_edge; e <= last_edge; e++) begin
      if (e > 0 && e < MAX_EDGES) count += sol ? sol_edge[e] : est_edge[e];
    end
    return count;
  endfunction

  task automatic expect_edges(input string stretch, input bit sol, input int first_edge, input int last_edge,
                              input int expected);
    int count;
    count = passed(sol, first_edge, last_edge);
    checks++;
    $display("gates: %s: %s %0d of %0d edges, expected %0d", stretch, sol ? "sol_clk" : "est_clk", count,
             last_edge - first_edge + 1, expected);
    if (count != expected) begin
      fail($sformatf("%s: %s passed %0d edges from core_clk edge %0d to %0d, expected %0d", stretch,
                     sol ? "sol_clk" : "est_clk", count, first_edge, last_edge, expected));
    end
  endtask

  task automatic expect_cycles(input string stretch, input int seg, input int first, input int last,
                               input int est_expected, input int sol_expected);
    expect_edges(stretch, 1'b0, edge_of(seg, first), edge_of(seg, last), est_expected);
    expect_edges(stretch, 1'b1, edge_of(seg, first), edge_of(seg, last), sol_expected);
  endtask

  // Last passed edge of a run that starts at first_edge, or first_edge - 1
  // if that edge is already stopped.
  function automatic int run_end(input bit sol, input int first_edge, input int limit_edge);
    int e;
    e = first_edge;
    while (e <= limit_edge && (sol ? sol_edge[e] : est_edge[e])) e++;
    return e - 1;
  endfunction

  // A freeze in sustained traffic: both clocks pass every edge up to and
  // including that of the first frozen cycle, which must lie in the write's
  // window, and none from the second frozen cycle to the end of the stretch.
  task automatic check_freeze(input string name, input int sub_block, input int first, input int last,
                              input int stopped_last, output int frozen);
    int est_end;
    int sol_end;
    int onset;
    onset = SUB_BLOCK * sub_block + 16;
    est_end = run_end(1'b0, edge_of(0, onset), edge_of(0, SUB_BLOCK * sub_block + 63));
    sol_end = run_end(1'b1, edge_of(0, onset), edge_of(0, SUB_BLOCK * sub_block + 63));
    frozen = est_end - release_edge[0] - 2;
    checks++;
    $display("gates: %s: first frozen cycle %0d, write window %0d to %0d", name, frozen, first, last);
    if (frozen < first || frozen > last) begin
      fail($sformatf("%s: est_clk stops after the edge of cycle %0d, but freeze can first hold in cycles %0d to %0d",
                     name, frozen, first, last));
    end
    expect_cycles({name, " onset"}, 0, onset, frozen, frozen - onset + 1, frozen - onset + 1);
    checks++;
    if (sol_end != est_end) begin
      fail($sformatf("%s: sol_clk passes up to edge %0d and est_clk up to edge %0d; both must pass the first frozen cycle",
                     name, sol_end, est_end));
    end
    expect_edges({name, ", frozen"}, 1'b0, est_end + 1, stopped_last, 0);
    expect_edges({name, ", frozen"}, 1'b1, est_end + 1, stopped_last, 0);
  endtask

  // SEQUENCE
  initial begin : sequence_run
    int first;
    int last;
    int frozen;
    int second_frozen;
    int cleared;
    int handoff;
    int reset_edge;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power-up: both resets low, the core released later
    repeat (10) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (in_segment);
    watching = 1'b1;

    // Idle solver: no valid samples in sub-blocks 1 and 2
    wait_cycle(SUB_BLOCK);
    valid_percent = 0;
    wait_cycle(3 * SUB_BLOCK);
    valid_percent = 100;

    // Sustained traffic, with gaps in sub-blocks 8 and 9
    wait_cycle(8 * SUB_BLOCK);
    valid_percent = 50;
    wait_cycle(10 * SUB_BLOCK);
    valid_percent = 100;

    // Freeze, release, then a new window length
    timed_write(FREEZE_BLOCK, ADDR_CONTROL, 32'h0000_0110, first, last);
    write_window[0] = first;
    write_window[1] = last;
    timed_write(RELEASE_BLOCK, ADDR_CONTROL, 32'h0000_0010, first, last);
    write_window[2] = first;
    write_window[3] = last;
    timed_write(RESTART_BLOCK, ADDR_CONTROL, 32'h0000_0008, first, last);

    // Freeze again, and a core reset while frozen
    timed_write(SECOND_FREEZE_BLOCK, ADDR_CONTROL, 32'h0000_0108, first, last);
    write_window[4] = first;
    write_window[5] = last;
    wait_cycle(SUB_BLOCK * RESET_BLOCK + WRITE_PHASE);
    core_rst_n = 1'b0;
    reset_edge = core_edges + 1;                 // first edge that samples the pin low
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (in_segment);
    wait_cycle(SUB_BLOCK * LAST_BLOCK + 2);

    // RESET AND IDLE
    // The synchronizer asserts the core reset two edges after the pin is
    // sampled low and releases it at E_r + 1.
    expect_edges("power-up reset", 1'b0, 3, release_edge[0] + 1, release_edge[0] - 1);
    expect_edges("power-up reset", 1'b1, 3, release_edge[0] + 1, release_edge[0] - 1);
    expect_cycles("idle after reset", 0, 0, FIRST_SOLVE - 1, FIRST_SOLVE, 0);
    expect_cycles("first solve start", 0, FIRST_SOLVE, FIRST_SOLVE, 1, 1);

    // SUSTAINED
    expect_cycles("sustained", 0, FIRST_SOLVE, SUB_BLOCK * FREEZE_BLOCK + 15,
                  SUB_BLOCK * FREEZE_BLOCK + 16 - FIRST_SOLVE, SUB_BLOCK * FREEZE_BLOCK + 16 - FIRST_SOLVE);

    // FREEZE AND RELEASE
    check_freeze("freeze", FREEZE_BLOCK, write_window[0], write_window[1],
                 edge_of(0, SUB_BLOCK * RELEASE_BLOCK + 15), frozen);

    // est_clk comes back with the first cycle after freeze; the restarted
    // window holds 4 sub-blocks after RELEASE_BLOCK + 4 closes.
    cleared = -1;
    for (int e = edge_of(0, SUB_BLOCK * RELEASE_BLOCK + 16); e <= edge_of(0, SUB_BLOCK * RELEASE_BLOCK + 63); e++) begin
      if (est_edge[e]) begin
        cleared = e - release_edge[0] - 2;
        break;
      end
    end
    checks++;
    $display("gates: release: first cycle without freeze %0d, write window %0d to %0d", cleared,
             write_window[2], write_window[3]);
    if (cleared < write_window[2] || cleared > write_window[3]) begin
      fail($sformatf("est_clk restarts with cycle %0d, but freeze can first be clear in cycles %0d to %0d", cleared,
                     write_window[2], write_window[3]));
    end
    expect_cycles("release sub-block", 0, SUB_BLOCK * RELEASE_BLOCK + 16, SUB_BLOCK * RELEASE_BLOCK + 63,
                  SUB_BLOCK * RELEASE_BLOCK + 64 - cleared, 0);
    expect_cycles("after release", 0, SUB_BLOCK * (RELEASE_BLOCK + 1), SUB_BLOCK * (RELEASE_BLOCK + 1) + FIRST_SOLVE - 1,
                  FIRST_SOLVE, 0);
    expect_cycles("sustained after release", 0, SUB_BLOCK * (RELEASE_BLOCK + 1) + FIRST_SOLVE,
                  SUB_BLOCK * (RESTART_BLOCK + 1) - 1,
                  SUB_BLOCK * (RESTART_BLOCK - RELEASE_BLOCK) - FIRST_SOLVE,
                  SUB_BLOCK * (RESTART_BLOCK - RELEASE_BLOCK) - FIRST_SOLVE);

    // WINDOW RESTART
    // Solve RESTART_BLOCK still runs to its hand-off, then sol_clk waits for
    // the restarted window to hold 4 sub-blocks.
    handoff = run_end(1'b1, edge_of(0, SUB_BLOCK * (RESTART_BLOCK + 1)),
                      edge_of(0, SUB_BLOCK * (RESTART_BLOCK + 1) + FIRST_SOLVE - 1)) - release_edge[0] - 2;
    checks++;
    $display("gates: restart: last sol_clk edge in cycle %0d, hand-off window %0d to %0d", handoff,
             SUB_BLOCK * RESTART_BLOCK + HANDOFF_EARLY, SUB_BLOCK * RESTART_BLOCK + HANDOFF_LATE);
    if (handoff < SUB_BLOCK * RESTART_BLOCK + HANDOFF_EARLY || handoff > SUB_BLOCK * RESTART_BLOCK + HANDOFF_LATE) begin
      fail($sformatf("sol_clk stops after cycle %0d, outside the hand-off window of solve %0d", handoff,
                     RESTART_BLOCK));
    end
    expect_cycles("restarted window", 0, SUB_BLOCK * (RESTART_BLOCK + 1), SUB_BLOCK * (RESTART_BLOCK + 1) + FIRST_SOLVE - 1,
                  FIRST_SOLVE, handoff - SUB_BLOCK * (RESTART_BLOCK + 1) + 1);
    expect_cycles("sustained after restart", 0, SUB_BLOCK * (RESTART_BLOCK + 1) + FIRST_SOLVE,
                  SUB_BLOCK * SECOND_FREEZE_BLOCK + 15,
                  SUB_BLOCK * (SECOND_FREEZE_BLOCK - RESTART_BLOCK - 1) + 16 - FIRST_SOLVE,
                  SUB_BLOCK * (SECOND_FREEZE_BLOCK - RESTART_BLOCK - 1) + 16 - FIRST_SOLVE);

    // RESET WHILE FROZEN
    check_freeze("second freeze", SECOND_FREEZE_BLOCK, write_window[4], write_window[5], reset_edge + 1,
                 second_frozen);
    expect_edges("reset while frozen", 1'b0, reset_edge + 2, release_edge[1] + 1, release_edge[1] - reset_edge);
    expect_edges("reset while frozen", 1'b1, reset_edge + 2, release_edge[1] + 1, release_edge[1] - reset_edge);
    expect_cycles("idle after second reset", 1, 0, FIRST_SOLVE - 1, FIRST_SOLVE, 0);
    expect_cycles("sustained after reset", 1, FIRST_SOLVE, SUB_BLOCK * LAST_BLOCK - 1,
                  SUB_BLOCK * LAST_BLOCK - FIRST_SOLVE, SUB_BLOCK * LAST_BLOCK - FIRST_SOLVE);

    $display("gates: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("GATES PASS");
    else $display("GATES FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(100000.0);
    fail("watchdog: the sequence did not end within 100 us");
    $display("GATES FAIL watchdog");
    $finish;
  end

endmodule
