// Release 4.0 and release 5.0 window paths side by side on random streams, register writes, resets and scan shift.
`timescale 1ns / 1ps

module tb_window_equivalence;

  localparam real PERIOD = 0.889;
  localparam int  SUB_BLOCK = 64;
  localparam int  RUNS = 120;
  localparam int  WRAP_EVERY = 12;                 // every twelfth run holds a window of 64 until it wraps
  localparam int  WRAP_BLOCKS = 70;                // from the length write to some sub-blocks past the first wrap
  localparam int  SHIFT_EVERY = 5;                 // every fifth run ends in a scan shift
  localparam int  ELSEWHERE_EVERY = 5;             // of the other runs, every fifth resets away from the accesses
  localparam int  SOLVE_PHASE = 11;
  localparam int  SUM_CYCLES = 3;                  // the solve start cycle and the two after it
  localparam int  FIRST_ACCESS = 1;                // phases of the eight window macro accesses
  localparam int  LAST_ACCESS = 8;
  localparam int  RESET_TURN = 10;                 // phases 0 to 9: the accesses and one phase each side
  localparam int  EARLY_PHASES = 16;
  localparam int  SHORT_WINDOW = 16;               // longest window that a run fills before its reset
  localparam int  MIN_WRITE_GAP = 16;              // cycles between register writes
  localparam int  MAX_RESET_CYCLES = 16;
  localparam int  MAX_SHIFT_CYCLES = 400;
  localparam int  MIN_RESTARTS = 2;                // at each phase
  localparam int  MIN_FREEZES = 1;                 // of each kind at each phase
  localparam int  MIN_EARLY_FREEZES = 4;           // of each kind at each early phase
  localparam int  MIN_RESETS = 3;                  // of each length at each access, window full
  localparam int  MIN_ACCESS_EVENTS = 3;           // of each kind at each access, window full
  localparam int  MIN_OTHER_RESETS = 8;
  localparam int  MIN_FROZEN_RESETS = 2;
  localparam int  MIN_SHIFTS = 4;
  localparam int  MIN_SOLVES = 1000;
  localparam int  MIN_SUM_COMPARES = 6000;
  localparam int  MIN_WRAP_COMPARES = 300;         // at a full window of 64
  localparam int  MAX_CYCLES = 1000000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;

  // PORTS
  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst_n = 1'b0;
  logic         est_valid = 1'b0;
  logic [63:0]  est_data = '0;
  logic         pilot_valid = 1'b0;
  logic [1:0]   pilot_cat = '0;
  logic [31:0]  pilot_data = '0;
  logic         pilot_ignored = 1'b0;
  logic         acc_valid = 1'b0;
  logic         acc_write = 1'b0;
  logic [15:0]  acc_addr = ADDR_STATUS;
  logic [31:0]  acc_wdata = '0;
  logic         result_valid = 1'b0;
  logic         result_degenerate = 1'b0;

  logic [31:0]  reference_rdata;
  logic         reference_solve;
  logic [6:0]   reference_fill;
  logic [197:0] reference_moments;
  logic [323:0] reference_pilots;
  logic [31:0]  candidate_rdata;
  logic         candidate_solve;
  logic [6:0]   candidate_fill;
  logic [197:0] candidate_moments;
  logic [323:0] candidate_pilots;

  estimator_reference u_reference (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .est_valid         (est_valid),
    .est_data          (est_data),
    .pilot_valid       (pilot_valid),
    .pilot_cat         (pilot_cat),
    .pilot_data        (pilot_data),
    .pilot_ignored     (pilot_ignored),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (reference_rdata),
    .result_valid      (result_valid),
    .result_degenerate (result_degenerate),
    .solve_start       (reference_solve),
    .fill              (reference_fill),
    .moment_sums       (reference_moments),
    .pilot_sums        (reference_pilots)
  );

  estimator_candidate u_candidate (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .est_valid         (est_valid),
    .est_data          (est_data),
    .pilot_valid       (pilot_valid),
    .pilot_cat         (pilot_cat),
    .pilot_data        (pilot_data),
    .pilot_ignored     (pilot_ignored),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_rdata         (candidate_rdata),
    .result_valid      (result_valid),
    .result_degenerate (result_degenerate),
    .solve_start       (candidate_solve),
    .fill              (candidate_fill),
    .moment_sums       (candidate_moments),
    .pilot_sums        (candidate_pilots)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // STATE
  int  seed = 1;
  int  cycle = 0;
  int  run = -1;
  int  phase = 0;                                  // the window control's phase in this cycle
  bit  started = 1'b0;
  bit  shifted = 1'b0;                             // from an edge with scan_en high to a reset edge
  int  valid_percent = 100;
  int  valid_choices [6] = '{100, 97, 90, 75, 50, 20};
  int  pilot_choices [5] = '{100, 50, 20, 5, 0};
  int  gap_limit = 1;
  int  gap_left = 0;
  int  pilot_percent = 50;
  int  pilot_wait = 0;
  int  data_style = 0;
  int  last_write = -MIN_WRITE_GAP;
  logic [6:0] window_len = 7'd16;                  // the registers' view of CONTROL
  bit  frozen = 1'b0;

  int  compared = 0;
  int  solves = 0;
  int  sum_compares = 0;
  int  frozen_sum_compares = 0;
  int  wrap_compares = 0;
  int  mismatches = 0;
  int  signal_mismatches [string];
  int  bench_errors = 0;
  int  restarts [SUB_BLOCK] = '{default: 0};
  int  freezes [SUB_BLOCK][2] = '{default: '{default: 0}};
  int  resets [SUB_BLOCK][2] = '{default: '{default: 0}};
  int  full_resets [SUB_BLOCK][2] = '{default: '{default: 0}};
  int  full_restarts [SUB_BLOCK] = '{default: 0};
  int  full_freezes [SUB_BLOCK][2] = '{default: '{default: 0}};
  int  frozen_resets = 0;
  int  shifts = 0;
  int  shift_cycles = 0;
  int  longest_run = 0;
  int  run_cycles = 0;

  task automatic mismatch(input string name, input string text);
    mismatches++;
    if (signal_mismatches.exists(name)) signal_mismatches[name]++;
    else signal_mismatches[name] = 1;
    if (mismatches <= 10) begin
      $display("window_equivalence: cycle %0d, run %0d phase %0d%s: %s %s", cycle, run, phase,
               u_reference.freeze === 1'b1 ? " (frozen)" : "", name, text);
    end
  endtask

  task automatic bench_error(input string text);
    bench_errors++;
    if (bench_errors <= 5) $display("window_equivalence: cycle %0d, bench error: %s", cycle, text);
  endtask

  // PHASE
  // Counted as the window control counts it, from zero after an edge that
  // samples rst_n low.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) phase <= 0;
    else phase <= (phase + 1) % SUB_BLOCK;
    if (rst_n === 1'b0) started <= 1'b1;
    if (scan_en === 1'b1) shifted <= 1'b1;
    else if (rst_n === 1'b0) shifted <= 1'b0;
  end

  // COMPARE
  // Inputs change at the falling edge, so every cycle is judged a quarter
  // period before its closing edge. The sums are compared in the solve
  // start cycle and the two after it in every sub-block, where 4.0 holds
  // them exact, and not from the first shift edge to the reset after it,
  // when the gated clocks run at every edge.
  function automatic int first_difference(input logic [323:0] a, input logic [323:0] b, input int width,
                                          input int count);
    logic [323:0] mask;
    mask = (324'd1 << width) - 324'd1;
    for (int i = 0; i < count; i++) begin
      if (((a >> (width * i)) & mask) !== ((b >> (width * i)) & mask)) return i;
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    int term;
    #(PERIOD / 4.0);
    if (started) begin
      compared++;
      if (u_reference.u_window_ctrl.phase !== 6'(phase)) begin
        bench_error($sformatf("phase %0d, release 4.0 counts %0d", phase, u_reference.u_window_ctrl.phase));
      end
      if (reference_solve === 1'b1 && phase != SOLVE_PHASE) begin
        bench_error($sformatf("release 4.0 starts a solve at phase %0d", phase));
      end
      if (candidate_solve !== reference_solve || $isunknown(reference_solve)) begin
        mismatch("solve_start", $sformatf("%b, release 4.0 gives %b", candidate_solve, reference_solve));
      end
      solves += reference_solve === 1'b1;
      if (candidate_fill !== reference_fill || $isunknown(reference_fill)) begin
        mismatch("fill", $sformatf("%0d, release 4.0 gives %0d", candidate_fill, reference_fill));
      end
      if (candidate_rdata !== reference_rdata || $isunknown(reference_rdata)) begin
        mismatch("acc_rdata", $sformatf("%h at address %h, release 4.0 gives %h", candidate_rdata, acc_addr,
                                        reference_rdata));
      end
      if (u_candidate.u_regs.solve_count !== u_reference.u_regs.solve_count
          || u_candidate.u_regs.ignored_count !== u_reference.u_regs.ignored_count
          || u_candidate.u_regs.degenerate_count !== u_reference.u_regs.degenerate_count) begin
        mismatch("status counters", $sformatf("%0d, %0d, %0d, release 4.0 gives %0d, %0d, %0d",
                 u_candidate.u_regs.solve_count, u_candidate.u_regs.ignored_count,
                 u_candidate.u_regs.degenerate_count, u_reference.u_regs.solve_count,
                 u_reference.u_regs.ignored_count, u_reference.u_regs.degenerate_count));
      end

      if (phase >= SOLVE_PHASE && phase < SOLVE_PHASE + SUM_CYCLES && !shifted) begin
        sum_compares++;
        frozen_sum_compares += u_reference.freeze === 1'b1;
        wrap_compares += reference_fill == 7'd64;
        if (candidate_moments !== reference_moments || $isunknown(reference_moments)) begin
          term = first_difference(324'(candidate_moments), 324'(reference_moments), 33, 6);
          mismatch("moment_sums", $sformatf("term %0d is %0d, release 4.0 gives %0d (fill %0d)", term,
                   $signed(candidate_moments[33 * term +: 33]), $signed(reference_moments[33 * term +: 33]),
                   reference_fill));
        end
        if (candidate_pilots !== reference_pilots || $isunknown(reference_pilots)) begin
          term = first_difference(candidate_pilots, reference_pilots, 27, 12);
          mismatch("pilot_sums", $sformatf("component %0d is %0d, release 4.0 gives %0d (fill %0d)", term,
                   $signed(candidate_pilots[27 * term +: 27]), $signed(reference_pilots[27 * term +: 27]),
                   reference_fill));
        end
      end
    end
  end

  // HOLD REGISTER EDGES
  // 5.0's hold register (moment terms 3 to 5, pilot sums 6 to 11) must load
  // only at a rising edge of clk. An inverted gate clock loads the same
  // partials half a cycle early and leaves the sums exact, so the register
  // is sampled after each rising edge and checked after the falling edge and
  // before the next rising edge. 4.0 has no such register.
  logic [80:0]  moment_hold_after_rise;
  logic [125:0] pilot_hold_after_rise;
  realtime      hold_rise_time = 0.0;
  bit           hold_sampled = 1'b0;

  function automatic logic [80:0] moment_hold();
    return {u_candidate.u_moments.hold[2], u_candidate.u_moments.hold[1], u_candidate.u_moments.hold[0]};
  endfunction

  function automatic logic [125:0] pilot_hold();
    logic [125:0] value;
    for (int j = 0; j < 6; j++) value[21 * j +: 21] = u_candidate.u_pilot_sums.hold[j];
    return value;
  endfunction

  task automatic check_hold(input string when);
    logic [80:0]  moment_now;
    logic [125:0] pilot_now;
    moment_now = moment_hold();
    pilot_now = pilot_hold();
    if (!hold_sampled) return;
    if (moment_now !== moment_hold_after_rise) begin
      mismatch("moment_hold", $sformatf("changed from %h to %h by %.3f ns (%s), after the rising edge at %.3f ns",
               moment_hold_after_rise, moment_now, $realtime, when, hold_rise_time));
      moment_hold_after_rise = moment_now;
    end
    if (pilot_now !== pilot_hold_after_rise) begin
      mismatch("pilot_hold", $sformatf("changed from %h to %h by %.3f ns (%s), after the rising edge at %.3f ns",
               pilot_hold_after_rise, pilot_now, $realtime, when, hold_rise_time));
      pilot_hold_after_rise = pilot_now;
    end
  endtask

  always @(posedge clk) begin
    hold_rise_time = $realtime;
    #(PERIOD / 8.0);
    moment_hold_after_rise = moment_hold();
    pilot_hold_after_rise = pilot_hold();
    hold_sampled = 1'b1;
  end

  always @(negedge clk) begin
    #(PERIOD / 8.0);
    check_hold("after the falling edge");
    #(PERIOD / 4.0);
    check_hold("before the rising edge");
  end

  // DRIVE
  // Every input changes at the falling edge. Samples are drawn in every
  // cycle, valid or not, with gaps at a rate and length drawn for each run.
  // Pilot strobes keep the 8 cycles apart that the ingress lets through.
  function automatic logic [7:0] component();
    logic [7:0] full_scale [4] = '{8'h80, 8'h7F, 8'h81, 8'h7E};
    case (data_style)
      0: return 8'($urandom);
      1: return full_scale[$urandom % 4];
      default: return 8'($urandom % 16) - 8'd8;
    endcase
  endfunction

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    run_cycles++;
    acc_valid = 1'b0;
    acc_write = 1'b0;
    acc_addr = ADDR_STATUS;
    acc_wdata = '0;
    for (int i = 0; i < 8; i++) est_data[8 * i +: 8] = component();
    for (int i = 0; i < 4; i++) pilot_data[8 * i +: 8] = component();
    if (gap_left > 0) begin
      est_valid = 1'b0;
      gap_left--;
    end else if (($urandom % 100) >= valid_percent) begin
      est_valid = 1'b0;
      gap_left = $urandom % gap_limit;
    end else begin
      est_valid = 1'b1;
    end
    pilot_wait = pilot_wait > 0 ? pilot_wait - 1 : 0;
    pilot_valid = pilot_wait == 0 && ($urandom % 100) < pilot_percent;
    if (pilot_valid) pilot_wait = 8;
    pilot_cat = 2'($urandom);
    pilot_ignored = ($urandom % 64) == 0;
    result_valid = ($urandom % 128) == 0;
    result_degenerate = result_valid && $urandom % 2;
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // The window is full when the open sub-block reads the oldest slot and
  // writes the closed one, as 4.0 decides at the boundary, and no freeze
  // has cleared it since.
  function automatic bit window_full();
    return u_reference.u_window_ctrl.win_sub === 1'b1 && u_reference.u_window_ctrl.block_frozen === 1'b0
           && u_reference.freeze === 1'b0;
  endfunction

  // REGISTER WRITES
  // A CONTROL write in a cycle of phase p raises freeze or restart_req in
  // the next cycle, p + 1. Lengths outside 4 to 64 are written now and then
  // and clamped by the registers.
  //
  // Writes stay MIN_WRITE_GAP cycles apart. The register port takes about
  // 33 cycles between accesses, and a freeze short enough to fall within
  // phases 0 to 10 of one sub-block lets 4.0 start a solve on the sums that
  // the freeze cleared, so the reference has no defined result there.
  function automatic logic [6:0] clamped(input logic [6:0] raw);
    return raw < 7'd4 ? 7'd4 : raw > 7'd64 ? 7'd64 : raw;
  endfunction

  function automatic logic [6:0] draw_length(input bit short);
    case ($urandom % (short ? 2 : 10))
      0: return 7'(4 + $urandom % 5);
      1: return 7'(9 + $urandom % (SHORT_WINDOW - 8));
      2, 3: return 7'(4 + $urandom % 61);
      4: return 7'd64;
      5: return 7'($urandom % 4);
      6: return 7'(65 + $urandom % 63);
      default: return 7'(4 + $urandom % 13);
    endcase
  endfunction

  task automatic write_control(input logic [6:0] raw, input bit freeze);
    acc_valid = 1'b1;
    acc_write = 1'b1;
    acc_addr = ADDR_CONTROL;
    acc_wdata = {23'd0, freeze, 1'b0, raw};
    window_len = clamped(raw);
    frozen = freeze;
    last_write = cycle;
  endtask

  // Waits out the write gap, then for the next cycle of the phase before
  // the target.
  task automatic wait_to_write(input int target);
    while (cycle - last_write < MIN_WRITE_GAP) next_cycle();
    do next_cycle(); while (phase != (target + SUB_BLOCK - 1) % SUB_BLOCK);
  endtask

  task automatic wait_for_phase(input int target);
    do next_cycle(); while (phase != target);
  endtask

  // EVENTS
  // An event is a new window length, a freeze of 16 to 63 cycles or a
  // freeze of one to five sub-blocks. Each kind turns through the phases,
  // and freezes take turns between the first sixteen phases and all 64.
  int restart_turn = 0;
  int freeze_turn [2] = '{0, 0};
  int event_turn = 0;
  int access_turn = 0;

  function automatic int freeze_target(input int kind);
    int turn;
    turn = freeze_turn[kind]++;
    return turn % 2 == 0 ? (turn / 2) % EARLY_PHASES : (turn / 2) % SUB_BLOCK;
  endfunction

  task automatic change_length(input int target, input bit short, input logic [6:0] forced = 7'd0);
    logic [6:0] raw;
    raw = forced;
    while (raw == 7'd0 || clamped(raw) == window_len) raw = draw_length(short);
    wait_to_write(target);
    write_control(raw, 1'b0);
    full_restarts[target] += window_full();
    next_cycle();
    if (phase != target || u_reference.restart_req !== 1'b1) begin
      bench_error($sformatf("restart_req is %b at phase %0d, aimed at %0d", u_reference.restart_req, phase, target));
    end
    restarts[target]++;
  endtask

  task automatic freeze_for(input int target, input int kind);
    int length;
    length = kind == 0 ? MIN_WRITE_GAP + $urandom % (SUB_BLOCK - MIN_WRITE_GAP)
                       : SUB_BLOCK + $urandom % (4 * SUB_BLOCK);
    wait_to_write(target);
    write_control(window_len, 1'b1);
    full_freezes[target][kind] += window_full();
    next_cycle();
    if (phase != target || u_reference.freeze !== 1'b1) begin
      bench_error($sformatf("freeze is %b at phase %0d, aimed at %0d", u_reference.freeze, phase, target));
    end
    freezes[target][kind]++;
    if (kind == 1 && $urandom % 3 == 0) begin
      cycles(length / 2);
      write_control(draw_length(1'b0), 1'b1);
      cycles(length - length / 2 - 1);
    end else begin
      cycles(length - 1);
    end
    write_control($urandom % 4 == 0 ? draw_length(1'b0) : window_len, 1'b0);
  endtask

  task automatic settle(input int blocks);
    cycles(SUB_BLOCK * blocks + $urandom % SUB_BLOCK);
  endtask

  // A long window is first made short, then the run waits until it is full.
  task automatic fill_window();
    int waited;
    if (window_full()) return;
    if (window_len > SHORT_WINDOW) change_length(restart_turn++ % SUB_BLOCK, 1'b1);
    waited = 0;
    while (!window_full() && waited < SUB_BLOCK * (SHORT_WINDOW + 3)) begin
      next_cycle();
      waited++;
    end
    if (!window_full()) bench_error($sformatf("a window of %0d did not fill", window_len));
  endtask

  task automatic run_event();
    case (event_turn++ % 3)
      0: change_length(restart_turn++ % SUB_BLOCK, 1'b0);
      1: freeze_for(freeze_target(0), 0);
      default: freeze_for(freeze_target(1), 1);
    endcase
    settle($urandom % 5);
  endtask

  // Each run has one event at an access with the window full, and the three
  // kinds turn through the eight accesses.
  task automatic access_event();
    int target;
    target = FIRST_ACCESS + (access_turn / 3) % (LAST_ACCESS - FIRST_ACCESS + 1);
    fill_window();
    case (access_turn++ % 3)
      0: change_length(target, 1'b0);
      1: freeze_for(target, 0);
      default: freeze_for(target, 1);
    endcase
    settle($urandom % 5);
  endtask

  // RUN ENDS
  // rst_n is set at a falling edge, so a reset at phase p is first sampled
  // by the edge that closes the cycle of phase p, which is the edge of the
  // access at that phase.
  task automatic hold_reset(input int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    window_len = 7'd16;
    frozen = 1'b0;
    last_write = cycle - MIN_WRITE_GAP;
    pilot_wait = 0;
  endtask

  task automatic reset_at(input int target, input int length);
    bit full;
    wait_for_phase(target);
    full = window_full();
    resets[target][length > 1]++;
    full_resets[target][length > 1] += full;
    frozen_resets += frozen;
    hold_reset(length);
  endtask

  task automatic scan_shift(input int length);
    shifts++;
    shift_cycles += length;
    scan_en = 1'b1;
    cycles(length);
    scan_en = 1'b0;
  endtask

  int reset_turn = 0;
  int reset_runs = 0;
  int other_turn = 0;

  // A reset at an access comes with the window full, after fill_window. One
  // in two resets away from the accesses comes during a long freeze.
  task automatic end_run(input int index);
    int target;
    int length;
    if (index % SHIFT_EVERY == SHIFT_EVERY - 1) begin
      scan_shift(1 + $urandom % MAX_SHIFT_CYCLES);
      hold_reset(1 + $urandom % MAX_RESET_CYCLES);
    end else if (reset_runs++ % ELSEWHERE_EVERY == ELSEWHERE_EVERY - 1) begin
      target = RESET_TURN + $urandom % (SUB_BLOCK - RESET_TURN);
      if (other_turn++ % 2 == 1) begin
        wait_to_write(SUB_BLOCK / 2);
        write_control(window_len, 1'b1);
        cycles(SUB_BLOCK + $urandom % SUB_BLOCK);
      end
      reset_at(target, 1 + $urandom % MAX_RESET_CYCLES);
    end else begin
      target = reset_turn % RESET_TURN;
      length = (reset_turn / RESET_TURN) % 2 == 0 ? 1 : 2 + $urandom % (MAX_RESET_CYCLES - 1);
      reset_turn++;
      fill_window();
      settle($urandom % 3);
      reset_at(target, length);
    end
  endtask

  // SEQUENCE
  initial begin : sequence_run
    int events;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("window_equivalence: seed %0d, %0d runs", seed, RUNS);

    hold_reset(1 + $urandom % MAX_RESET_CYCLES);
    for (run = 0; run < RUNS; run++) begin
      run_cycles = 0;
      valid_percent = valid_choices[$urandom % 6];
      gap_limit = 1 + $urandom % 40;
      gap_left = 0;
      pilot_percent = pilot_choices[$urandom % 5];
      data_style = $urandom % 4 == 0 ? 1 : $urandom % 8 == 0 ? 2 : 0;
      if (run % WRAP_EVERY == WRAP_EVERY / 2) begin
        if (window_len != 7'd64) change_length(restart_turn++ % SUB_BLOCK, 1'b0, 7'd64);
        settle(WRAP_BLOCKS + $urandom % 30);
      end
      events = 2 + $urandom % 5;
      access_event();
      repeat (events) run_event();
      end_run(run);
      longest_run = run_cycles > longest_run ? run_cycles : longest_run;
    end
    cycles(SUB_BLOCK);
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    bit covered;
    int fewest_restarts;
    int fewest_full [3];
    int fewest_freezes [2];
    int fewest_early [2];
    int other_resets;
    covered = 1'b1;
    fewest_restarts = MAX_CYCLES;
    for (int p = 0; p < SUB_BLOCK; p++) begin
      if (restarts[p] < fewest_restarts) fewest_restarts = restarts[p];
    end
    for (int kind = 0; kind < 2; kind++) begin
      fewest_freezes[kind] = MAX_CYCLES;
      fewest_early[kind] = MAX_CYCLES;
      for (int p = 0; p < SUB_BLOCK; p++) begin
        if (freezes[p][kind] < fewest_freezes[kind]) fewest_freezes[kind] = freezes[p][kind];
        if (p < EARLY_PHASES && freezes[p][kind] < fewest_early[kind]) fewest_early[kind] = freezes[p][kind];
      end
    end
    $display("window_equivalence: restarts with a new length at each of the 64 phases: at least %0d", fewest_restarts);
    $display("window_equivalence: freezes of under a sub-block at each phase: at least %0d, at phases 0 to 15 at least %0d",
             fewest_freezes[0], fewest_early[0]);
    $display("window_equivalence: freezes of one to five sub-blocks at each phase: at least %0d, at phases 0 to 15 at least %0d",
             fewest_freezes[1], fewest_early[1]);
    fewest_full = '{MAX_CYCLES, MAX_CYCLES, MAX_CYCLES};
    for (int p = FIRST_ACCESS; p <= LAST_ACCESS; p++) begin
      if (full_restarts[p] < fewest_full[0]) fewest_full[0] = full_restarts[p];
      if (full_freezes[p][0] < fewest_full[1]) fewest_full[1] = full_freezes[p][0];
      if (full_freezes[p][1] < fewest_full[2]) fewest_full[2] = full_freezes[p][1];
    end
    $display("window_equivalence: at each access with the window full: at least %0d restarts and %0d and %0d freezes",
             fewest_full[0], fewest_full[1], fewest_full[2]);
    covered &= fewest_full[0] >= MIN_ACCESS_EVENTS && fewest_full[1] >= MIN_ACCESS_EVENTS
               && fewest_full[2] >= MIN_ACCESS_EVENTS;
    covered &= fewest_restarts >= MIN_RESTARTS && fewest_freezes[0] >= MIN_FREEZES && fewest_freezes[1] >= MIN_FREEZES
               && fewest_early[0] >= MIN_EARLY_FREEZES && fewest_early[1] >= MIN_EARLY_FREEZES;
    for (int p = 0; p < RESET_TURN; p++) begin
      $display("window_equivalence: resets at phase %0d: %0d of one cycle (%0d with the window full), %0d of several (%0d)",
               p, resets[p][0], full_resets[p][0], resets[p][1], full_resets[p][1]);
      if (p >= FIRST_ACCESS && p <= LAST_ACCESS) begin
        covered &= full_resets[p][0] >= MIN_RESETS && full_resets[p][1] >= MIN_RESETS;
      end
    end
    other_resets = 0;
    for (int p = RESET_TURN; p < SUB_BLOCK; p++) other_resets += resets[p][0] + resets[p][1];
    $display("window_equivalence: %0d resets at other phases, %0d of all resets while frozen", other_resets,
             frozen_resets);
    $display("window_equivalence: %0d scan shifts of %0d cycles in all, longest run %0d cycles", shifts, shift_cycles,
             longest_run);
    covered &= other_resets >= MIN_OTHER_RESETS && frozen_resets >= MIN_FROZEN_RESETS && shifts >= MIN_SHIFTS;
    $display("window_equivalence: %0d cycles compared, %0d solve starts, %0d sum compares (%0d frozen, %0d at a full window of 64), %0d mismatches",
             compared, solves, sum_compares, frozen_sum_compares, wrap_compares, mismatches);
    foreach (signal_mismatches[name]) begin
      $display("window_equivalence: %s differs in %0d cycles", name, signal_mismatches[name]);
    end
    if (!covered) $display("window_equivalence: the runs missed a phase, a reset, a freeze or a shift");
    if (solves < MIN_SOLVES || sum_compares < MIN_SUM_COMPARES || wrap_compares < MIN_WRAP_COMPARES) begin
      $display("window_equivalence: too few compares (at least %0d solves, %0d sum compares and %0d at a window of 64)",
               MIN_SOLVES, MIN_SUM_COMPARES, MIN_WRAP_COMPARES);
    end
    if (bench_errors > 0) $display("window_equivalence: %0d bench errors", bench_errors);
    if (mismatches == 0 && bench_errors == 0 && covered && solves >= MIN_SOLVES && sum_compares >= MIN_SUM_COMPARES
        && wrap_compares >= MIN_WRAP_COMPARES) begin
      $display("WINDOW EQUIVALENCE PASS");
    end else begin
      $display("WINDOW EQUIVALENCE FAIL");
    end
  endtask

  // WATCHDOG
  initial begin
    #(PERIOD * MAX_CYCLES);
    $display("window_equivalence: watchdog after %0d cycles", MAX_CYCLES);
    $display("WINDOW EQUIVALENCE FAIL");
    $finish;
  end

endmodule
