// Release 2.0 and release 4.0 delay buffers side by side on random streams, resets and scan shift.
`timescale 1ns / 1ps

module tb_buffer_equivalence;

  localparam real PERIOD = 0.889;
  localparam int  RUNS = 96;
  localparam int  PHASES = 4;                      // edges of the macro cycle, two pairs
  localparam int  MIN_RESETS = 3;                  // of each length at each phase
  localparam int  MIN_SHIFTS = 4;
  localparam int  MAX_RESET_CYCLES = 16;
  localparam int  MAX_SHIFT_CYCLES = 400;
  localparam int  ROWS = 1024;
  localparam int  LINE_LENGTH = 649;
  localparam int  WRAP_RUN = 4 * ROWS + LINE_LENGTH;   // a run that reads the buffer round four times
  localparam int  MIN_VALID_COMPARES = 60000;
  localparam int  MAX_CYCLES = 400000;

  // PORTS
  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst_n = 1'b0;
  logic         buf_valid = 1'b0;
  logic [127:0] buf_data = '0;
  logic         reference_valid;
  logic [127:0] reference_data;
  logic         candidate_valid;
  logic [127:0] candidate_data;

  pdm_delay_buffer_reference u_reference (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .buf_valid (buf_valid),
    .buf_data  (buf_data),
    .der_valid (reference_valid),
    .der_data  (reference_data)
  );

  pdm_delay_buffer u_candidate (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .buf_valid (buf_valid),
    .buf_data  (buf_data),
    .der_valid (candidate_valid),
    .der_data  (candidate_data)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // STATE
  int  seed = 1;
  int  cycle = 0;
  int  run = -1;
  int  run_edges = 0;                              // edges since the release that sampled rst_n high
  bit  started = 1'b0;
  bit  shifted = 1'b0;                             // from an edge with scan_en high to a reset edge
  int  valid_percent = 100;
  int  valid_choices [6] = '{100, 97, 90, 75, 50, 20};
  int  gap_limit = 1;
  int  gap_left = 0;

  int  compared = 0;
  int  valid_compares = 0;
  int  shift_valid_cycles = 0;
  int  mismatches = 0;
  int  resets [PHASES][2] = '{default: '{default: 0}};
  int  shifts = 0;
  int  shift_cycles = 0;
  int  longest_run = 0;

  task automatic mismatch(input string text);
    mismatches++;
    if (mismatches <= 10) begin
      $display("buffer_equivalence: cycle %0d, run %0d edge %0d: %s", cycle, run, run_edges, text);
    end
  endtask

  // COMPARE
  // Outputs are taken at the falling edge, half a cycle after the edge that
  // set them. From the first shift edge to the reset after the shift,
  // der_data is not compared: with scan_en high the pair registers load at
  // every edge, as their clock gates open, and a tester never reads
  // function out of a shift.
  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      shifted = 1'b1;
    end else if (rst_n === 1'b0) begin
      shifted = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (started) begin
      compared++;
      if (candidate_valid !== reference_valid || $isunknown(reference_valid)) begin
        mismatch($sformatf("der_valid %b, release 2.0 gives %b", candidate_valid, reference_valid));
      end else if (reference_valid && shifted) begin
        shift_valid_cycles++;
      end else if (reference_valid) begin
        valid_compares++;
        if (candidate_data !== reference_data || $isunknown(reference_data)) begin
          mismatch($sformatf("der_data %h, release 2.0 gives %h", candidate_data, reference_data));
        end
      end
    end
  end

  // DRIVE
  // Every input changes at the falling edge. Data is drawn in every cycle,
  // valid or not; gaps come at a rate and length drawn for each run.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    buf_data = {$urandom, $urandom, $urandom, $urandom};
    if (gap_left > 0) begin
      buf_valid = 1'b0;
      gap_left--;
    end else if (($urandom % 100) >= valid_percent) begin
      buf_valid = 1'b0;
      gap_left = $urandom % gap_limit;
    end else begin
      buf_valid = 1'b1;
    end
  endtask

  // Edges are counted at the falling edge before them, where rst_n is set.
  task automatic hold_reset(input int length);
    rst_n = 1'b0;
    repeat (length) next_cycle();
    started = 1'b1;
    rst_n = 1'b1;
    run_edges = 0;
  endtask

  task automatic scan_shift(input int length);
    shifts++;
    shift_cycles += length;
    scan_en = 1'b1;
    repeat (length) next_cycle();
    scan_en = 1'b0;
  endtask

  // RUN LENGTHS
  // A run ends with a reset at edge 4k + phase after its release. Short
  // runs end before the first row leaves the buffer, long ones read it
  // round several times, and every eighth reads it round four times.
  function automatic int run_length(input int index, input int phase);
    int length;
    case ($urandom % 3)
      0: length = 4 * ($urandom % (LINE_LENGTH / 4));
      default: length = 1500 + 4 * ($urandom % 1000);
    endcase
    if (index % 8 == 3) length = WRAP_RUN + 4 * ($urandom % 200);
    return length + phase;
  endfunction

  // SEQUENCE
  // The resets turn through the four phases, with resets of one cycle in
  // one turn and longer ones in the next. About a third of the runs end in
  // a scan shift instead, whose reset counts for no phase.
  initial begin : sequence_run
    int length;
    int phase;
    int reset_index;
    bit shift_next;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("buffer_equivalence: seed %0d, %0d runs", seed, RUNS);

    reset_index = 0;
    phase = 0;
    shift_next = 1'b0;
    hold_reset(1 + $urandom % MAX_RESET_CYCLES);
    for (run = 0; run < RUNS; run++) begin
      valid_percent = valid_choices[$urandom % 6];
      gap_limit = 1 + $urandom % 40;
      gap_left = 0;
      phase = reset_index % PHASES;
      length = run_length(run, phase);
      longest_run = length > longest_run ? length : longest_run;
      repeat (length) begin
        next_cycle();
        run_edges++;
      end
      shift_next = run % 4 == 2 || ($urandom % 8) == 0;
      if (shift_next) begin
        scan_shift(1 + $urandom % MAX_SHIFT_CYCLES);
        hold_reset(1 + $urandom % MAX_RESET_CYCLES);
      end else begin
        resets[phase][(reset_index / PHASES) % 2]++;
        hold_reset((reset_index / PHASES) % 2 == 0 ? 1 : 2 + $urandom % (MAX_RESET_CYCLES - 1));
        reset_index++;
      end
    end
    repeat (4) next_cycle();
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    bit covered;
    covered = shifts >= MIN_SHIFTS && longest_run >= WRAP_RUN;
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("buffer_equivalence: resets at phase %0d: %0d of one cycle, %0d of several", phase,
               resets[phase][0], resets[phase][1]);
      covered &= resets[phase][0] >= MIN_RESETS && resets[phase][1] >= MIN_RESETS;
    end
    $display("buffer_equivalence: %0d scan shifts of %0d cycles in all, longest run %0d edges", shifts,
             shift_cycles, longest_run);
    $display("buffer_equivalence: %0d cycles compared, %0d valid cycles compared, %0d valid cycles in scan shift, %0d mismatches",
             compared, valid_compares, shift_valid_cycles, mismatches);
    if (!covered) $display("buffer_equivalence: the runs missed a phase, a reset length, a shift or a long run");
    if (valid_compares < MIN_VALID_COMPARES) begin
      $display("buffer_equivalence: %0d valid compares, fewer than %0d", valid_compares, MIN_VALID_COMPARES);
    end
    if (mismatches == 0 && covered && valid_compares >= MIN_VALID_COMPARES) begin
      $display("BUFFER EQUIVALENCE PASS");
    end else begin
      $display("BUFFER EQUIVALENCE FAIL");
    end
  endtask

  // WATCHDOG
  initial begin
    #(PERIOD * MAX_CYCLES);
    $display("buffer_equivalence: watchdog after %0d cycles", MAX_CYCLES);
    $display("BUFFER EQUIVALENCE FAIL");
    $finish;
  end

endmodule
