// Sample path from the pins to the output flops against reference vectors.
module tb_samplepath;

  localparam int MAX_CYCLES = 8192;
  localparam int READ_DISTANCE = 646;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_pilot;
  logic [1:0]   in_pilot_lane;
  logic [1:0]   in_pilot_cat;
  logic         result_valid;
  logic [19:0]  result_a;
  logic [19:0]  result_b;
  logic         freeze;
  logic         ovr_en;
  logic [19:0]  ovr_a;
  logic [19:0]  ovr_b;

  logic         buf_valid;
  logic [127:0] buf_data;
  logic         est_valid;
  logic [63:0]  est_data;
  logic         pilot_valid;
  logic [1:0]   pilot_cat;
  logic [31:0]  pilot_data;
  logic         pilot_ignored;
  logic         der_valid;
  logic [127:0] der_data;
  logic [19:0]  coef_a;
  logic [19:0]  coef_b;
  logic         out_valid;
  logic [127:0] out_data;

  logic [217:0] stimulus [MAX_CYCLES];
  logic [293:0] expected [MAX_CYCLES];
  int           cycles;
  int           cycle = 0;
  int           errors = 0;
  int           outputs_checked = 0;
  int           bank_reads = 0;
  string        folder;

  // The pin monitor needs the RTL hierarchy of the buffer.
`ifdef GATE_LEVEL
  localparam bit PIN_MONITOR = 1'b0;
`else
  localparam bit PIN_MONITOR = 1'b1;
`endif

  // DESIGN
  pdm_ingress u_ingress (.*);
  pdm_delay_buffer u_buffer (.*);
  pdm_coeff u_coeff (.*);
  pdm_derotator u_derotator (.*);

  always #0.4445 clk = ~clk;

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/samplepath/vectors";
    end
    handle = $fopen({folder, "/chain_length.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "vector files missing in %s", folder);
    end
    void'($fscanf(handle, "%d", cycles));
    $fclose(handle);
    $readmemh({folder, "/chain_stimulus.hex"}, stimulus);
    $readmemh({folder, "/chain_expected.hex"}, expected);
    if (cycles < 1000 || cycles > MAX_CYCLES || ^expected[cycles-1] === 1'bx) begin
      $fatal(1, "vector files in %s are incomplete", folder);
    end
    apply();
  end

  // DRIVE
  // Line n of the stimulus is set up before edge n.
  task automatic apply();
    {rst_n, in_valid, in_data, in_pilot, in_pilot_lane, in_pilot_cat,
     result_valid, result_a, result_b, freeze, ovr_en, ovr_a, ovr_b} = stimulus[cycle];
  endtask

  always @(negedge clk) begin
    apply();
  end

  // CHECK
  // Line n of the expected file holds the flops after edge n.
  logic [127:0] want_out;
  logic [127:0] want_buf;
  logic [31:0]  want_pilot_data;
  logic         want_out_valid;
  logic         want_buf_valid;
  logic         want_pilot_valid;
  logic         want_pilot_ignored;
  logic [1:0]   want_pilot_cat;

  always @(posedge clk) begin
    #0.2;
    {want_out_valid, want_out, want_buf_valid, want_buf, want_pilot_valid, want_pilot_ignored,
     want_pilot_cat, want_pilot_data} = expected[cycle];
    if (out_valid !== want_out_valid || out_data !== want_out) begin
      report($sformatf("out %b %h, want %b %h", out_valid, out_data, want_out_valid, want_out));
    end else if (want_out_valid) begin
      outputs_checked++;
    end
    if (buf_valid !== want_buf_valid || est_valid !== want_buf_valid) begin
      report($sformatf("buf_valid %b est_valid %b, want %b", buf_valid, est_valid, want_buf_valid));
    end
    if (want_buf_valid && (buf_data !== want_buf || est_data !== want_buf[63:0])) begin
      report($sformatf("buf_data %h, want %h", buf_data, want_buf));
    end
    if (pilot_valid !== want_pilot_valid || pilot_ignored !== want_pilot_ignored) begin
      report($sformatf("pilot_valid %b ignored %b, want %b %b", pilot_valid, pilot_ignored,
                       want_pilot_valid, want_pilot_ignored));
    end
    if (want_pilot_valid && (pilot_cat !== want_pilot_cat || pilot_data !== want_pilot_data)) begin
      report($sformatf("pilot %0d %h, want %0d %h", pilot_cat, pilot_data, want_pilot_cat, want_pilot_data));
    end
    cycle++;
    if (cycle == cycles) begin
      $display("sample path: %0d cycles, %0d valid outputs checked, %0d bank reads checked, %0d errors",
               cycles, outputs_checked, bank_reads, errors);
      if (errors == 0 && outputs_checked > 2000 && (bank_reads > 4000 || !PIN_MONITOR)) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
  end

  task automatic report(input string text);
    errors++;
    if (errors <= 10) begin
      $display("edge %0d: %s", cycle, text);
    end
  endtask

`ifndef GATE_LEVEL
  // BANK RULE AT THE MACRO PINS
  // Every edge out of reset writes exactly one bank and reads another, the
  // read hits the word written 646 edges earlier, and the bank-read mux
  // selects the capture register of the bank read two edges before.
  logic [3:0] pin_enable;
  logic [3:0] pin_write;
  logic [7:0] pin_address [4];
  int         write_edge [4][256];
  int         edge_count = 0;
  logic [3:0] read_last = '0;
  logic [3:0] read_before_last = '0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_pins
    assign pin_enable[bank]  = u_buffer.g_bank[bank].u_sram.u_macro.ce_in;
    assign pin_write[bank]   = u_buffer.g_bank[bank].u_sram.u_macro.we_in;
    assign pin_address[bank] = u_buffer.g_bank[bank].u_sram.u_macro.addr_in;
  end

  always @(posedge clk) begin
    int writes;
    int reads;
    if (rst_n === 1'b0) begin
      edge_count = 0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int address = 0; address < 256; address++) begin
          write_edge[bank][address] = -1;
        end
      end
    end
    writes = 0;
    reads = 0;
    if (rst_n === 1'b1 && edge_count > 3 && !read_before_last[u_buffer.read_select]) begin
      report($sformatf("bank %0d selected without a read", u_buffer.read_select));
    end
    read_before_last = read_last;
    read_last = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (pin_enable[bank] === 1'b1 && pin_write[bank] === 1'b1) begin
        writes++;
        write_edge[bank][pin_address[bank]] = edge_count;
      end else if (pin_enable[bank] === 1'b1) begin
        reads++;
        read_last[bank] = 1'b1;
        if (write_edge[bank][pin_address[bank]] >= 0) begin
          bank_reads++;
          if (edge_count - write_edge[bank][pin_address[bank]] != READ_DISTANCE) begin
            report($sformatf("bank %0d address %0d read %0d edges after its write", bank, pin_address[bank],
                             edge_count - write_edge[bank][pin_address[bank]]));
          end
        end
      end else if (pin_enable[bank] !== 1'b0 && cycle > 0) begin
        report($sformatf("bank %0d enable unknown", bank));
      end
    end
    if (rst_n === 1'b1 && edge_count >= 1 && (writes != 1 || reads != 1)) begin
      report($sformatf("%0d writes and %0d reads at one edge", writes, reads));
    end
    if (rst_n === 1'b1) begin
      edge_count++;
    end
  end

`endif

  initial begin
    #(0.889 * (MAX_CYCLES + 10));
    $display("FAIL watchdog");
    $finish;
  end

endmodule
