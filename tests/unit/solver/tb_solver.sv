// Unit testbench of the solver against solve vectors from the reference model.
`timescale 1ns / 1ps
module tb_solver;

  localparam int MAX_SOLVES = 20000;
  localparam int HANDOFF = 116;  // cycles from the solve_start cycle to the pulse
  localparam int WARM_CHECK = 63;

  // VECTORS
  // stimulus: {pilot_sums, moment_sums}; control: {gap[15:0], freeze offset[7:0], freeze length[7:0]};
  // expected: {kind[1:0], normal[47:0], delta[15:0], turn, a[19:0], b[19:0], warm[47:0]}
  // with kind 0 result, 1 degenerate, 2 cancelled by freeze.
  logic [521:0] stimulus [MAX_SOLVES];
  logic [31:0]  control [MAX_SOLVES];
  logic [154:0] expected [MAX_SOLVES];
  int           solves;
  string        prefix;

  // DUT
  // With +gated the solver runs on a clock that is enabled only by
  // solve_start, busy and reset, as the clock gate of the top level does.
  logic         clk = 1'b0;
  logic         solver_clk;
  logic         gate_enable;
  logic         gated;
  logic         rst_n = 1'b0;
  logic         solve_start = 1'b0;
  logic [197:0] moment_sums = '0;
  logic [323:0] pilot_sums = '0;
  logic         freeze = 1'b0;
  logic         busy;
  logic         result_valid;
  logic         result_degenerate;
  logic [47:0]  result_normal;
  logic [15:0]  result_delta;
  logic         result_turn;
  logic [19:0]  result_a;
  logic [19:0]  result_b;

  always_latch begin
    if (!clk) begin
      gate_enable = solve_start || busy || !rst_n;
    end
  end

  assign solver_clk = gated ? (clk && gate_enable) : clk;

  pdm_solver dut (
    .clk(solver_clk),
    .rst_n(rst_n),
    .solve_start(solve_start),
    .moment_sums(moment_sums),
    .pilot_sums(pilot_sums),
    .freeze(freeze),
    .busy(busy),
    .result_valid(result_valid),
    .result_degenerate(result_degenerate),
    .result_normal(result_normal),
    .result_delta(result_delta),
    .result_turn(result_turn),
    .result_a(result_a),
    .result_b(result_b)
  );

  always #0.5 clk = !clk;

  // SCHEDULE
  // Every solve has its start cycle, hand-off cycle and warm-start check cycle
  // on one cycle counter; the checker looks them up each cycle.
  int cycle = 0;
  int start_cycle [MAX_SOLVES];
  int errors = 0;
  int checked = 0;
  int pulses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic string show_result(input logic [154:0] e);
    return $sformatf("kind %0d normal %h delta %h turn %0d a %h b %h warm %h",
                     e[154:153], e[152:105], e[104:89], e[88], e[87:68], e[67:48], e[47:0]);
  endfunction

  // CHECKER
  int due = 0;  // oldest solve whose hand-off is still to come
  always @(negedge clk) begin
    if (rst_n) begin
      if (due < solves && start_cycle[due] >= 0 && cycle == start_cycle[due] + HANDOFF) begin
        logic [154:0] e;
        e = expected[due];
        checked++;
        if (e[154:153] == 2'd2) begin
          if (result_valid || result_degenerate) begin
            errors++;
            $display("FAIL solve %0d: pulse after a freeze", due);
          end
        end else if (e[154:153] == 2'd1) begin
          if (!result_degenerate || result_valid) begin
            errors++;
            $display("FAIL solve %0d: expected a degenerate pulse, valid %0d degenerate %0d", due, result_valid, result_degenerate);
          end
        end else begin
          if (!result_valid || result_degenerate) begin
            errors++;
            $display("FAIL solve %0d: expected a result pulse, valid %0d degenerate %0d", due, result_valid, result_degenerate);
          end
        end
        if (result_normal !== e[152:105] || result_delta !== e[104:89] || result_turn !== e[88]
            || result_a !== e[87:68] || result_b !== e[67:48]) begin
          errors++;
          $display("FAIL solve %0d: result registers differ", due);
          $display("  expected %s", show_result(e));
          $display("  got      normal %h delta %h turn %0d a %h b %h", result_normal, result_delta, result_turn, result_a, result_b);
        end
        due++;
      end else if ((result_valid || result_degenerate) && !(due < solves && cycle == start_cycle[due] + HANDOFF)) begin
        errors++;
        $display("FAIL cycle %0d: pulse out of schedule", cycle);
      end
      if (result_valid || result_degenerate) begin
        pulses++;
      end
    end
  end

  // FREEZE
  // One cycle after a freeze every solve in flight is cancelled, so the
  // clock gate may close.
  logic freeze_seen = 1'b0;
  always @(negedge clk) begin
    if (freeze_seen && busy) begin
      errors++;
      $display("FAIL cycle %0d: busy after a freeze", cycle);
    end
    freeze_seen <= freeze && rst_n;
  end

  // WARM START
  int warm_due = 0;
  always @(negedge clk) begin
    if (warm_due < solves && start_cycle[warm_due] >= 0 && cycle == start_cycle[warm_due] + WARM_CHECK) begin
      if (dut.warm_normal !== expected[warm_due][47:0]) begin
        errors++;
        $display("FAIL solve %0d: warm start %h, expected %h", warm_due, dut.warm_normal, expected[warm_due][47:0]);
      end
      warm_due++;
    end
  end

  // STIMULUS
  initial begin
    int gap;
    int freeze_offset;
    int freeze_length;
    if (!$value$plusargs("vectors=%s", prefix)) begin
      prefix = "build/solver/vectors";
    end
    gated = $test$plusargs("gated");
    if (!$value$plusargs("solves=%d", solves)) begin
      solves = 1000;
    end
    $readmemh({prefix, "_in.hex"}, stimulus, 0, solves - 1);
    $readmemh({prefix, "_ctl.hex"}, control, 0, solves - 1);
    $readmemh({prefix, "_exp.hex"}, expected, 0, solves - 1);
    for (int k = 0; k < solves; k++) begin
      start_cycle[k] = -1;
    end
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (int k = 0; k < solves; k++) begin
      gap = int'(control[k][31:16]);
      freeze_offset = int'(control[k][15:8]);
      freeze_length = int'(control[k][7:0]);
      if (k > 0) begin
        repeat (gap - 1) @(posedge clk);
      end
      #0.2;
      {pilot_sums, moment_sums} = stimulus[k];
      solve_start = 1'b1;
      start_cycle[k] = cycle;
      fork
        begin
          @(posedge clk);
          #0.2;
          solve_start = 1'b0;
        end
        begin
          automatic int offset = freeze_offset;
          automatic int length = freeze_length;
          if (length > 0) begin
            repeat (offset) @(posedge clk);
            #0.2;
            freeze = 1'b1;
            repeat (length) @(posedge clk);
            #0.2;
            freeze = 1'b0;
          end
        end
      join_none
      @(posedge clk);
    end
    repeat (HANDOFF + 10) @(posedge clk);
    if (due != solves || warm_due != solves) begin
      errors++;
      $display("FAIL checked %0d hand-offs and %0d warm starts of %0d solves", due, warm_due, solves);
    end
    if (busy) begin
      errors++;
      $display("FAIL busy still high after the last solve");
    end
    $display("solves %0d, checked %0d, pulses %0d, mismatches %0d", solves, checked, pulses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(1000.0 * MAX_SOLVES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
