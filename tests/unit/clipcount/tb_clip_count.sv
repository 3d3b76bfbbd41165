// Clip count at a small width against a reference in the bench.
`timescale 1ns / 1ps
module tb_clip_count;

  parameter int WIDTH = 5;
  localparam longint LIMIT = (longint'(1) << WIDTH) - 1;
  localparam bit SMALL = WIDTH <= 16;              // all ones reachable in the directed steps

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       clip_lanes = '0;
  logic             clear = 1'b0;
  logic [WIDTH-1:0] count;

  pdm_clip_count #(.CLIP_WIDTH(WIDTH)) dut (.*);

  always #0.4445 clk = ~clk;

  longint expected = 0;
  bit     expected_known = 1'b0;
  int     seed = 1;
  int     random_cycles = 20000;
  int     errors = 0;
  int     checked = 0;
  int     stops = 0;                               // edges whose sum passed all ones
  int     held = 0;                                // edges at all ones with increments
  int     resets = 0;
  int     clears_with [5];

  // REFERENCE
  always @(posedge clk) begin
    longint total;
    longint added;
    added = longint'($countones(clip_lanes));
    if (rst_n !== 1'b1) begin
      if (expected != 0) resets++;
      expected = 0;
    end else begin
      total = (clear ? 0 : expected) + added;
      if (clear) clears_with[int'(added)]++;
      if (total > LIMIT) begin
        stops++;
        if (expected == LIMIT && !clear) held++;
        total = LIMIT;
      end
      expected = total;
    end
    expected_known = 1'b1;
  end

  // CHECK
  always @(negedge clk) begin
    if (expected_known) begin
      checked++;
      if (count !== WIDTH'(expected)) begin
        errors++;
        if (errors <= 10) $display("time %0.1f ns: count %0d, expected %0d", $realtime, count, expected);
      end
    end
  end

  // DRIVE
  function automatic int pick(input int limit);
    int value;
    value = $random(seed);
    return (value < 0 ? -value : value) % limit;
  endfunction

  function automatic logic [3:0] lanes_of(input int ones);
    logic [3:0] lanes;
    do lanes = 4'(pick(16)); while ($countones(lanes) != ones);
    return lanes;
  endfunction

  task automatic step(input logic [3:0] lanes, input logic do_clear, input logic reset = 1'b0);
    clip_lanes = lanes;
    clear = do_clear;
    rst_n = !reset;
    @(negedge clk);
  endtask

  task automatic expect_count(input longint value, input string what);
    if (count !== WIDTH'(value)) begin
      errors++;
      $display("%s: count %0d, expected %0d", what, count, value);
    end
  endtask

  // clear, then increments of up to 4
  task automatic load(input longint value);
    longint left;
    longint ones;
    left = value;
    ones = left > 4 ? 4 : left;
    step(lanes_of(int'(ones)), 1'b1);
    left -= ones;
    while (left > 0) begin
      ones = left > 4 ? 4 : left;
      step(lanes_of(int'(ones)), 1'b0);
      left -= ones;
    end
    expect_count(value, "load");
  endtask

  initial begin
    longint starts [4];
    longint previous;
    int weight;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 20000;
    for (int i = 0; i < 5; i++) clears_with[i] = 0;

    // RESET
    // Increments and clears during reset must not count.
    @(negedge clk);
    for (int i = 0; i < 3; i++) step(4'hF, 1'(i), 1'b1);
    expect_count(0, "in reset");
    step(4'h0, 1'b0);
    expect_count(0, "after reset");

    // STOP AT ALL ONES
    if (SMALL) begin
      previous = 0;
      for (int i = 0; i < int'(LIMIT) / 4 + 4; i++) begin
        step(4'hF, 1'b0);
        if (longint'(count) < previous) begin
          errors++;
          $display("count fell from %0d to %0d without a clear", previous, count);
        end
        previous = longint'(count);
      end
      expect_count(LIMIT, "counting with four lanes");
      for (int i = 0; i < 20; i++) step(4'(pick(16)), 1'b0);
      expect_count(LIMIT, "held at all ones");
      for (longint start = LIMIT - 4; start <= LIMIT; start++) begin
        for (longint ones = 0; ones <= 4; ones++) begin
          load(start);
          step(lanes_of(int'(ones)), 1'b0);
          expect_count(start + ones > LIMIT ? LIMIT : start + ones, "increment near all ones");
        end
      end
    end

    // CLEAR AND INCREMENT IN ONE CYCLE
    starts[0] = 0;
    starts[1] = 1;
    starts[2] = SMALL ? LIMIT / 2 : 37;
    starts[3] = SMALL ? LIMIT : 123;
    foreach (starts[i]) begin
      for (int lanes = 0; lanes < 16; lanes++) begin
        load(starts[i]);
        step(4'(lanes), 1'b1);
        expect_count(longint'($countones(4'(lanes))), "clear with increments");
        step(4'h0, 1'b0);
        expect_count(longint'($countones(4'(lanes))), "after a clear");
      end
    end
    load(9);
    step(4'hF, 1'b1);
    step(4'h3, 1'b1);
    step(4'h8, 1'b1);
    expect_count(1, "clear held for three cycles");

    // RESET IN MID-COUNT
    load(SMALL ? LIMIT - 1 : 200);
    step(4'hF, 1'b0, 1'b1);
    expect_count(0, "reset with increments");
    load(6);
    step(4'hF, 1'b1, 1'b1);
    expect_count(0, "reset with a clear");
    step(4'h0, 1'b0);

    // RANDOM
    // Lanes clip in bursts, so a small width passes all ones often between clears.
    for (int i = 0; i < random_cycles; i++) begin
      weight = pick(100);
      step(weight < 40 ? 4'h0 : (weight < 70 ? 4'(pick(16)) : 4'hF), pick(40) == 0, pick(997) == 0);
    end

    $display("clip count width %0d: %0d cycles checked, %0d stops at all ones (%0d while at all ones), %0d resets, clears with 0 to 4 lanes %0d %0d %0d %0d %0d, %0d errors",
             WIDTH, checked, stops, held, resets, clears_with[0], clears_with[1], clears_with[2], clears_with[3],
             clears_with[4], errors);
    if (errors == 0 && (!SMALL || held > 20) && clears_with[0] > 0 && clears_with[4] > 0 && resets > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
