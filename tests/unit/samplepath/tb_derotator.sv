// Derotator arithmetic and latency against vectors from the formula.
module tb_derotator;

  localparam int COUNT = 24000;
  localparam int LATENCY = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         der_valid = 1'b0;
  logic [127:0] der_data = '0;
  logic [19:0]  coef_a = '0;
  logic [19:0]  coef_b = '0;
  logic         out_valid;
  logic [127:0] out_data;
  logic [3:0]   clip_lanes;

  logic [167:0] stimulus [COUNT];
  logic [127:0] expected [COUNT];
  logic [7:0]   clip_expected [COUNT];      // unclipped lanes at -128 or 127 in [7:4]
  string        folder;
  int           errors = 0;
  int           checked = 0;
  int           cycle = 0;
  int           clip_errors = 0;
  int           clip_cycles = 0;
  int           flagged_cycles = 0;
  int           flagged_lanes = 0;
  int           all_lane_cycles = 0;
  int           single_lane_cycles = 0;
  int           edge_lanes = 0;
  int           quiet_cycles = 0;
  int           masked_clips = 0;

  pdm_derotator dut (.*);

  always #0.4445 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/samplepath/vectors";
    end
    $readmemh({folder, "/derotator_stimulus.hex"}, stimulus);
    $readmemh({folder, "/derotator_expected.hex"}, expected);
    $readmemh({folder, "/derotator_clip.hex"}, clip_expected);
    if (^stimulus[COUNT-1] === 1'bx || ^expected[COUNT-1] === 1'bx || ^clip_expected[COUNT-1] === 1'bx) begin
      $fatal(1, "vector files missing in %s", folder);
    end
  end

  // DRIVE
  // Vector n is presented before edge n + 5, so with valid gaps every 7th
  // cycle. A new matrix comes with every vector.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 3) begin
      rst_n <= 1'b1;
    end
    if (cycle >= 4 && cycle - 4 < COUNT) begin
      der_valid <= ((cycle % 7) != 0);
      coef_a    <= stimulus[cycle - 4][167:148];
      coef_b    <= stimulus[cycle - 4][147:128];
      der_data  <= stimulus[cycle - 4][127:0];
    end else begin
      der_valid <= 1'b0;
    end
  end

  // CLIP FLAG CHECK
  // The flags seen here go with the sample that the next edge loads, one
  // vector ahead of the one on out_data. Stimulus in the valid gaps still
  // carries a matrix and data, so a flag not gated by valid shows there.
  always @(negedge clk) begin
    int index;
    logic [3:0] want;
    logic loading;
    index = cycle - 4 - LATENCY + 1;
    loading = (index >= 0 && index < COUNT) ? ((index + 4) % 7 != 0) : 1'b0;
    want = loading ? clip_expected[index][3:0] : 4'd0;
    if (cycle >= 1 && cycle < COUNT + 20) begin
      clip_cycles++;
      if (clip_lanes !== want) begin
        clip_errors++;
        if (clip_errors < 10 && loading) begin
          $display("cycle %0d: clip_lanes %b, want %b for vector %0d", cycle, clip_lanes, want, index);
        end else if (clip_errors < 10) begin
          $display("cycle %0d: clip_lanes %b, want 0000 with no valid sample", cycle, clip_lanes);
        end
      end
      if (loading) begin
        flagged_cycles += (want != 0);
        flagged_lanes += $countones(want);
        all_lane_cycles += (want == 4'hf);
        single_lane_cycles += ($countones(want) == 1);
        edge_lanes += $countones(clip_expected[index][7:4]);
      end else begin
        quiet_cycles++;
        masked_clips += (index >= 0 && index < COUNT && clip_expected[index][3:0] != 0);
      end
    end
  end

  // CHECK
  always @(negedge clk) begin
    int index;
    logic want_valid;
    index = cycle - 4 - LATENCY;
    want_valid = (index >= 0 && index < COUNT) ? ((index + 4) % 7 != 0) : 1'b0;
    if (cycle >= 1) begin
      if (out_valid !== want_valid) begin
        errors++;
        if (errors < 10) $display("cycle %0d: out_valid %b, want %b", cycle, out_valid, want_valid);
      end else if (want_valid && out_data !== expected[index]) begin
        errors++;
        if (errors < 10) $display("vector %0d: out_data %h, want %h", index, out_data, expected[index]);
      end else if (!want_valid && out_data !== 128'd0) begin
        errors++;
        if (errors < 10) $display("cycle %0d: out_data %h while not valid", cycle, out_data);
      end else if (want_valid) begin
        checked++;
      end
    end
    if (cycle == COUNT + 20) begin
      $display("derotator: %0d vectors checked, %0d errors", checked, errors);
      $display("clip_lanes: %0d cycles checked, %0d with flags (%0d lanes, %0d all four, %0d single), %0d unclipped lanes at -128 or 127, %0d cycles without a valid sample (%0d holding a clipped one), %0d errors",
               clip_cycles, flagged_cycles, flagged_lanes, all_lane_cycles, single_lane_cycles, edge_lanes,
               quiet_cycles, masked_clips, clip_errors);
      if (errors == 0 && checked > COUNT * 5 / 6 && clip_errors == 0 && clip_cycles > COUNT
          && all_lane_cycles > 100 && single_lane_cycles > 100 && edge_lanes > 100 && masked_clips > 100) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
  end

endmodule
