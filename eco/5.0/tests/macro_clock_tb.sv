// Gated clock of every SRAM macro against its ce_in, release 5.0.
//
// Release 4.0's bench with three macros: the two delay macros and the one
// window macro of 5.0, under the window control, in place of 4.0's two.
// The window macro makes up to eight accesses a sub-block, so its clock must
// rise at most eight times in any sub-block and exactly eight times in each
// sub-block with a full window, where 4.0's window macros only had their
// rates printed. Its ce_in carries the estimator's enable, so it is never
// high while est_clk is stopped, and the run must instead see a freeze cut
// the window schedule short.
`timescale 1ns / 1ps

module macro_clock_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_OFFSET = 1.3;                // cfg_clk starts off the core_clk grid
  localparam real EDGE_MATCH = 0.005;              // below the 10 ps flop delay of the cell models
  localparam real FALL_SETTLE = 0.001;
  localparam int  MACROS = 3;
  localparam int  FIRST_WINDOW = 2;                // macros from here on run on the estimator clock
  localparam int  STEADY_CYCLE = 660;              // past edge 649 of the buffer, behind the reset synchronizer
  localparam int  MIN_STEADY_EDGES = 1000;
  localparam int  WATCH_EDGE = 8;                  // macro pins are known from here on
  localparam int  SUB_BLOCK = 64;
  localparam int  WINDOW = 2;                      // the window macro
  localparam int  WINDOW_ACCESSES = 8;             // a sub-block, with the window full
  localparam int  CORE_RESET_CYCLES = 60;
  localparam int  SHIFT_CYCLES = 200;              // each side of the capture
  localparam int  CAPTURE_CYCLES = 2;
  localparam int  IDLE_GAP = 8;                    // cfg_clk cycles between transfers
  localparam int  WRITE_PHASE = 32;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;

  // Schedule in sub-blocks of each segment
  localparam int SHORT_WINDOW_BLOCK = 4;
  localparam int FREEZE_BLOCK = 16;
  localparam int RELEASE_BLOCK = 20;
  localparam int RESTART_BLOCK = 24;
  localparam int BOUNDARY_BLOCK = 27;              // first of the boundary freezes, one every second sub-block
  localparam int BOUNDARY_TRIES = 4;
  localparam int BOUNDARY_LEAD = 4;                // cycles from reg_req to the boundary
  localparam int SECOND_FREEZE_BLOCK = 38;
  localparam int RESET_BLOCK = 41;
  localparam int SCAN_BLOCK = 6;                   // of the second segment
  localparam int LAST_BLOCK = 14;                  // of the third segment

  // Sub-blocks with the window full. The window of 8 written in sub-block 4
  // of the first segment and 1 of the third applies at the next boundary and
  // is full once 8 sub-blocks have closed, up to the freeze in sub-block 16
  // and the end of the run.
  localparam int FULL_FIRST [3] = '{14, 0, 11};
  localparam int FULL_LAST [3] = '{15, -1, 13};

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

  // MACRO PINS
  // The macros and the estimator gate keep their instance names; a flat
  // netlist escapes them.
  wire [MACROS-1:0] macro_clk;
  wire [MACROS-1:0] macro_enable;
  wire              est_clk;

`ifdef MACRO_CLOCKS_NETLIST
  assign macro_clk[0]    = dut.\u_delay_buffer.g_bank[0].u_sram.u_macro .clk;
  assign macro_clk[1]    = dut.\u_delay_buffer.g_bank[1].u_sram.u_macro .clk;
  assign macro_clk[2]    = dut.\u_window_ctrl.u_window.u_macro .clk;
  assign macro_enable[0] = dut.\u_delay_buffer.g_bank[0].u_sram.u_macro .ce_in;
  assign macro_enable[1] = dut.\u_delay_buffer.g_bank[1].u_sram.u_macro .ce_in;
  assign macro_enable[2] = dut.\u_window_ctrl.u_window.u_macro .ce_in;
  assign est_clk         = dut.\u_est_gate.u_icg .GCLK;
`else
  assign macro_clk[0]    = dut.u_delay_buffer.g_bank[0].u_sram.u_macro.clk;
  assign macro_clk[1]    = dut.u_delay_buffer.g_bank[1].u_sram.u_macro.clk;
  assign macro_clk[2]    = dut.u_window_ctrl.u_window.u_macro.clk;
  assign macro_enable[0] = dut.u_delay_buffer.g_bank[0].u_sram.u_macro.ce_in;
  assign macro_enable[1] = dut.u_delay_buffer.g_bank[1].u_sram.u_macro.ce_in;
  assign macro_enable[2] = dut.u_window_ctrl.u_window.u_macro.ce_in;
  assign est_clk         = dut.u_est_gate.u_icg.GCLK;
`endif

  string macro_name [MACROS] = '{
    "u_delay_buffer.g_bank[0].u_sram.u_macro",
    "u_delay_buffer.g_bank[1].u_sram.u_macro",
    "u_window_ctrl.u_window.u_macro"
  };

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
  bit  watching = 1'b0;
  int  segment = -1;
  bit  in_segment = 1'b0;
  int  release_edge [3];
  int  valid_percent = 100;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $error("MACRO CLOCKS FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // CORE EDGES
  // The macro enables and scan_en are taken at the edge itself, before any
  // flop behind it has changed. A segment starts at the first edge that
  // samples core_rst_n high.
  logic             scan_at_edge = 1'b0;
  logic [MACROS-1:0] enable_at_edge;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
    scan_at_edge = scan_en;
    enable_at_edge = macro_enable;
    if (core_edges == WATCH_EDGE) watching = 1'b1;
    if (core_rst_n === 1'b1 && !in_segment) begin
      in_segment = 1'b1;
      shifted_in_segment = 1'b0;
      segment++;
      release_edge[segment] = core_edges;
    end else if (core_rst_n !== 1'b1) begin
      in_segment = 1'b0;
    end
  end

  function automatic int cycle_now();
    return core_edges - release_edge[segment] - 1;
  endfunction

  function automatic string where_now();
    if (segment < 0) return $sformatf("core_clk edge %0d (power-up reset)", core_edges);
    return $sformatf("core_clk edge %0d (segment %0d cycle %0d)", core_edges, segment, cycle_now());
  endfunction

  // COUNTS
  int functional_edges = 0;
  int scan_edges = 0;
  int est_edges = 0;
  int enabled [MACROS] = '{default: 0};
  int clocked [MACROS] = '{default: 0};
  int enabled_stopped [MACROS] = '{default: 0};   // ce_in high while est_clk stays low
  int scan_clocked [MACROS] = '{default: 0};

  // Delay macro rate: functional edges of a segment from STEADY_CYCLE on,
  // up to its end or its first shift edge.
  int steady_edges = 0;
  int steady_clocked [FIRST_WINDOW] = '{default: 0};
  bit shifted_in_segment = 1'b0;

  // Window macro clock events in each sub-block of each segment, counted
  // from the segment's release at the pins.
  int window_events [3][SUB_BLOCK] = '{default: '{default: 0}};

  // ERRORS
  // Macro errors are kept by rule; the first three of each rule and macro
  // are printed.
  typedef enum int {RULE_ENABLE, RULE_SCAN, RULE_GLITCH} rule_t;
  int rule_errors [MACROS][3] = '{default: '{default: 0}};

  task automatic macro_fail(input int m, input rule_t rule, input string message);
    errors++;
    rule_errors[m][rule]++;
    if (rule_errors[m][rule] <= 3) $error("MACRO CLOCKS FAIL at %0.3f ns: %s: %s", $realtime, macro_name[m], message);
  endtask

  // GATED EDGES
  // Every rise is kept with its time; a rise while core_clk is low breaks
  // the high phase rule at once.
  int   rises [MACROS] = '{default: 0};
  real  rise_time [MACROS];
  logic level [MACROS];
  int   est_rises = 0;
  real  est_rise_time = -1.0;
  logic est_level = 1'bx;

  for (genvar m = 0; m < MACROS; m++) begin : g_watch
    always @(macro_clk[m]) begin
      if (macro_clk[m] === 1'b1 && level[m] !== 1'b1) begin
        rises[m]++;
        rise_time[m] = $realtime;
        if (watching && core_clk !== 1'b1) begin
          macro_fail(m, RULE_GLITCH, {"clk rises while core_clk is low, after ", where_now()});
        end
      end
      if (watching && $isunknown(macro_clk[m])) macro_fail(m, RULE_GLITCH, {"clk is unknown after ", where_now()});
      level[m] = macro_clk[m];
    end
  end

  always @(est_clk) begin
    if (est_clk === 1'b1 && est_level !== 1'b1) begin
      est_rises++;
      est_rise_time = $realtime;
    end
    if (watching && $isunknown(est_clk)) fail($sformatf("est_clk is unknown after %s", where_now()));
    est_level = est_clk;
  end

  // CYCLE CHECK
  // Each cycle is judged just after core_clk falls, when the gated clocks
  // must be low again. A gated rise counts for the core_clk edge only if it
  // comes within EDGE_MATCH of it.
  function automatic bit on_edge(input real when);
    return when >= core_edge_time && when < core_edge_time + EDGE_MATCH;
  endfunction

  always begin
    bit est_edge;
    bit seen;
    bit expected;
    bit steady;
    string estimator;
    @(negedge core_clk);
    #(FALL_SETTLE);
    est_edge = est_rises == 1 && on_edge(est_rise_time);
    if (watching) begin
      if (est_rises > 0 && !est_edge) fail($sformatf("est_clk rose %0d times, off the edge, after %s", est_rises,
                                                     where_now()));
      if (scan_at_edge === 1'b1) begin
        scan_edges++;
        shifted_in_segment = 1'b1;
      end else begin
        functional_edges++;
        est_edges += est_edge;
      end
      steady = scan_at_edge === 1'b0 && in_segment && !shifted_in_segment && cycle_now() >= STEADY_CYCLE;
      steady_edges += steady;
      for (int m = 0; m < MACROS; m++) begin
        checks++;
        seen = rises[m] == 1 && on_edge(rise_time[m]);

        // Glitch and high phase
        if (macro_clk[m] !== 1'b0) begin
          macro_fail(m, RULE_GLITCH, $sformatf("clk is %b after core_clk fell, after %s", macro_clk[m], where_now()));
        end
        if (rises[m] > 1) begin
          macro_fail(m, RULE_GLITCH, $sformatf("clk rises %0d times in the cycle of %s", rises[m], where_now()));
        end else if (rises[m] == 1 && !seen) begin
          macro_fail(m, RULE_GLITCH, $sformatf("clk rises %0.3f ns after %s", rise_time[m] - core_edge_time,
                                               where_now()));
        end

        // Scan shift: every edge passes
        if (scan_at_edge === 1'b1) begin
          scan_clocked[m] += seen;
          if (!seen) macro_fail(m, RULE_SCAN, {"no clk edge with scan_en high at ", where_now()});

        // Function: an edge only where ce_in is high and the clock ahead of the gate rises
        end else begin
          expected = enable_at_edge[m] === 1'b1 && (m < FIRST_WINDOW || est_edge);
          enabled[m] += enable_at_edge[m] === 1'b1;
          clocked[m] += seen;
          if (m < FIRST_WINDOW && steady) steady_clocked[m] += seen;
          if (m == WINDOW && in_segment && cycle_now() / SUB_BLOCK < SUB_BLOCK) begin
            window_events[segment][cycle_now() / SUB_BLOCK] += seen;
          end
          if (m >= FIRST_WINDOW && enable_at_edge[m] === 1'b1 && !est_edge) enabled_stopped[m]++;
          if ($isunknown(enable_at_edge[m])) begin
            macro_fail(m, RULE_ENABLE, {"ce_in is unknown at ", where_now()});
          end else if (seen != expected) begin
            estimator = m < FIRST_WINDOW ? "" : est_edge ? " and est_clk rises" : " and est_clk stays low";
            macro_fail(m, RULE_ENABLE, $sformatf("%s at %s, where ce_in is %b%s", seen ? "clk rises" : "no clk edge",
                                                 where_now(), enable_at_edge[m], estimator));
          end
        end
      end
    end
    for (int m = 0; m < MACROS; m++) rises[m] = 0;
    est_rises = 0;
  end

  // TRAFFIC
  // Drawn samples with a pilot strobe every 8th cycle; valid_percent sets
  // the share of valid cycles. scan_in is drawn only while shifting.
  always @(negedge core_clk) begin
    in_valid <= ($urandom % 100) < valid_percent;
    in_data <= {$urandom, $urandom, $urandom, $urandom};
    in_pilot <= (core_edges % 8) == 1;
    in_pilot_lane <= 2'($urandom);
    in_pilot_cat <= 2'($urandom);
    scan_in <= scan_en ? 17'($urandom) : '0;
  end

  // REGISTER ACCESS
  task automatic transfer(input bit write, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = ADDR_CONTROL;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for a %s of the control register", write ? "write" : "read"));
    @(negedge cfg_clk);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // The read-back shows that the write took effect.
  task automatic write_control(input logic [31:0] data);
    logic [31:0] read_data;
    transfer(1'b1, data, read_data);
    repeat (IDLE_GAP) @(negedge cfg_clk);
    transfer(1'b0, '0, read_data);
    repeat (IDLE_GAP) @(negedge cfg_clk);
    $display("macro_clocks: control %08h written by segment %0d cycle %0d, read back %08h", data, segment,
             cycle_now(), read_data);
    if (read_data !== data) fail($sformatf("control reads back %08h after a write of %08h", read_data, data));
  endtask

  task automatic wait_cycle(input int cycle);
    while (!in_segment || cycle_now() < cycle) @(negedge core_clk);
  endtask

  // BOUNDARY FREEZE
  // A freeze that lands in the first cycles of a sub-block stops est_clk
  // while the window macros still take the write of the closed sub-block, so
  // their ce_in is high with no estimator edge. reg_req moves on the
  // cfg_clk grid, which slips against the sub-blocks, so the freeze is tried
  // at several boundaries and some of them land in time. The release follows
  // at once and leaves one unfrozen sub-block before the next try.
  task automatic boundary_freeze(input int sub_block);
    real target;
    logic [31:0] read_data;
    target = core_edge_time + (release_edge[segment] + 1 + SUB_BLOCK * sub_block - BOUNDARY_LEAD - core_edges)
             * CORE_PERIOD;

    // transfer raises reg_req at the cfg_clk falling edge after this one,
    // which is brought within half a cfg_clk cycle of the target.
    @(negedge cfg_clk);
    while ($realtime + 1.5 * CFG_PERIOD < target) @(negedge cfg_clk);
    transfer(1'b1, 32'h0000_0110, read_data);
    wait_cycle(SUB_BLOCK * sub_block + WRITE_PHASE);
    transfer(1'b1, 32'h0000_0010, read_data);
    $display("macro_clocks: boundary freeze at sub-block %0d, window macro enabled with est_clk stopped %0d",
             sub_block, enabled_stopped[WINDOW]);
  endtask

  task automatic release_resets();
    repeat (10) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (in_segment);
  endtask

  // WINDOW MACRO RATE
  // At most eight clock events in any sub-block, and exactly eight in each
  // sub-block with the window full. A sub-block with another count than 0,
  // 4 or 8 is one whose schedule a freeze cut short.
  task automatic window_rate();
    int most;
    int full_blocks;
    int full_events;
    int cut_blocks;
    most = 0;
    full_blocks = 0;
    full_events = 0;
    cut_blocks = 0;
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < SUB_BLOCK; b++) begin
        most = window_events[s][b] > most ? window_events[s][b] : most;
        cut_blocks += window_events[s][b] % (WINDOW_ACCESSES / 2) != 0;
        if (window_events[s][b] > WINDOW_ACCESSES) begin
          fail($sformatf("%s: %0d clock events in sub-block %0d of segment %0d, more than %0d", macro_name[WINDOW],
                         window_events[s][b], b, s, WINDOW_ACCESSES));
        end
        if (b >= FULL_FIRST[s] && b <= FULL_LAST[s]) begin
          full_blocks++;
          full_events += window_events[s][b];
          if (window_events[s][b] != WINDOW_ACCESSES) begin
            fail($sformatf("%s: %0d clock events in sub-block %0d of segment %0d, whose window is full", macro_name[WINDOW],
                           window_events[s][b], b, s));
          end
        end
      end
    end
    $display("macro_clocks: %s %0.3f clock events a cycle over %0d sub-blocks with the window full (%0d), %0.3f expected; at most %0d in a sub-block",
             macro_name[WINDOW], 1.0 * full_events / (full_blocks * SUB_BLOCK), full_blocks, full_events,
             1.0 * WINDOW_ACCESSES / SUB_BLOCK, most);
    $display("macro_clocks: %s schedule cut short by a freeze in %0d sub-blocks", macro_name[WINDOW], cut_blocks);
    if (full_blocks == 0) fail("no sub-block with the window full");
    if (cut_blocks == 0) fail($sformatf("%s: no freeze cut the window schedule short", macro_name[WINDOW]));
  endtask

  // REPORT
  task automatic report();
    $display("macro_clocks: %0d functional edges, est_clk at %0d, %0d scan edges", functional_edges, est_edges,
             scan_edges);
    for (int m = 0; m < MACROS; m++) begin
      $display("macro_clocks: %s enable %0.1f%% (%0d of %0d), clock %0.1f%% (%0d), scan %0d of %0d%s", macro_name[m],
               100.0 * enabled[m] / functional_edges, enabled[m], functional_edges,
               100.0 * clocked[m] / functional_edges, clocked[m], scan_clocked[m], scan_edges,
               m >= FIRST_WINDOW ? $sformatf(", enabled with est_clk stopped %0d", enabled_stopped[m]) : "");
      if (rule_errors[m].sum() > 0) begin
        $display("macro_clocks: %s errors: %0d enable, %0d scan, %0d glitch or high phase", macro_name[m],
                 rule_errors[m][RULE_ENABLE], rule_errors[m][RULE_SCAN], rule_errors[m][RULE_GLITCH]);
      end

      // A pass needs both enable levels and some scan edges.
      if (enabled[m] == 0 || enabled[m] == functional_edges || scan_edges == 0) begin
        fail($sformatf("%s: the run did not drive ce_in both ways and shift", macro_name[m]));
      end

      // A delay macro's clock rises at every second steady edge, give or
      // take the edge at each end of a stretch.
      if (m < FIRST_WINDOW) begin
        $display("macro_clocks: %s %0.3f clock events a cycle over %0d steady edges (%0d), 0.5 expected",
                 macro_name[m], 1.0 * steady_clocked[m] / steady_edges, steady_edges, steady_clocked[m]);
        if (steady_clocked[m] * 2 < steady_edges - 2 * (segment + 1)
            || steady_clocked[m] * 2 > steady_edges + 2 * (segment + 1)) begin
          fail($sformatf("%s: %0d clock events in %0d steady edges, not half of them", macro_name[m],
                         steady_clocked[m], steady_edges));
        end
      end
    end
    window_rate();
    if (steady_edges < MIN_STEADY_EDGES) begin
      fail($sformatf("only %0d steady edges for the delay macro rate, fewer than %0d", steady_edges, MIN_STEADY_EDGES));
    end
    if (est_edges == functional_edges) fail("est_clk never stopped, so no freeze took effect");
    $display("macro_clocks: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("MACRO CLOCKS PASS");
    else $display("MACRO CLOCKS FAIL %0d errors", errors);
  endtask

  // SEQUENCE
  initial begin : sequence_run
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power-up
    release_resets();

    // Idle, a shorter window, then sustained traffic with gaps
    wait_cycle(SUB_BLOCK);
    valid_percent = 0;
    wait_cycle(3 * SUB_BLOCK);
    valid_percent = 100;
    wait_cycle(SUB_BLOCK * SHORT_WINDOW_BLOCK);
    write_control(32'h0000_0008);
    wait_cycle(8 * SUB_BLOCK);
    valid_percent = 50;
    wait_cycle(10 * SUB_BLOCK);
    valid_percent = 100;

    // Freeze, release and a window restart
    wait_cycle(SUB_BLOCK * FREEZE_BLOCK);
    write_control(32'h0000_0108);
    wait_cycle(SUB_BLOCK * RELEASE_BLOCK);
    write_control(32'h0000_0008);
    wait_cycle(SUB_BLOCK * RESTART_BLOCK);
    write_control(32'h0000_0010);

    // Freezes at sub-block boundaries
    for (int try_index = 0; try_index < BOUNDARY_TRIES; try_index++) boundary_freeze(BOUNDARY_BLOCK + 2 * try_index);

    // Freeze again, and a core reset while frozen
    wait_cycle(SUB_BLOCK * SECOND_FREEZE_BLOCK);
    write_control(32'h0000_0110);
    wait_cycle(SUB_BLOCK * RESET_BLOCK);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (in_segment);

    // Scan shift and capture
    // scan_mode hands the reset pins straight to both domains, so the
    // released pins keep the core running while scan_en holds every gate
    // open. The capture cycles in between gate by ce_in again. The shift
    // leaves any state, hence both resets after it.
    wait_cycle(SUB_BLOCK * SCAN_BLOCK);
    @(negedge core_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge core_clk);
    scan_en = 1'b0;
    repeat (CAPTURE_CYCLES) @(negedge core_clk);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge core_clk);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    release_resets();

    // Traffic after the shift
    wait_cycle(SUB_BLOCK);
    write_control(32'h0000_0008);
    wait_cycle(SUB_BLOCK * LAST_BLOCK);
    @(negedge core_clk);
    #(CORE_PERIOD / 4.0);

    report();
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20000.0);
    fail("watchdog: the sequence did not end within 20 us");
    $display("MACRO CLOCKS FAIL watchdog");
    $finish;
  end

endmodule
