// Derotator arithmetic and latency against vectors from the formula.
module tb_derotator;

  localparam int COUNT = 20000;
  localparam int LATENCY = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         der_valid = 1'b0;
  logic [127:0] der_data = '0;
  logic [19:0]  coef_a = '0;
  logic [19:0]  coef_b = '0;
  logic         out_valid;
  logic [127:0] out_data;

  logic [167:0] stimulus [COUNT];
  logic [127:0] expected [COUNT];
  string        folder;
  int           errors = 0;
  int           checked = 0;
  int           cycle = 0;

  pdm_derotator dut (.*);

  always #0.4445 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/samplepath/vectors";
    end
    $readmemh({folder, "/derotator_stimulus.hex"}, stimulus);
    $readmemh({folder, "/derotator_expected.hex"}, expected);
    if (^stimulus[COUNT-1] === 1'bx || ^expected[COUNT-1] === 1'bx) begin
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
      if (errors == 0 && checked > COUNT * 5 / 6) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
  end

endmodule
