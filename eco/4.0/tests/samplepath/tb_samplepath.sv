// Sample path from the pins to the output flops against reference vectors.
//
// Release 4.0: the vectors, the output check and its figures are 2.0's, and
// the pin monitor follows the two 256 x 256 macros, which hold a pair of
// rows a word. A write now comes at every even edge and a read at every odd
// one, 645 edges after its pair's write, where 2.0's four banks took a
// write and a read at every edge, 646 apart.
module tb_samplepath;

  localparam int MAX_CYCLES = 8192;
  localparam int READ_DISTANCE = 645;              // pair p written at edge 2p + 4, read at 2p + 649
  localparam int FIRST_PAIR_EDGE = 4;
  localparam int MACROS = 2;
  localparam int ROWS_PER_READ = 2;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;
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
  logic [3:0]   clip_lanes;

  logic [217:0] stimulus [MAX_CYCLES];
  logic [293:0] expected [MAX_CYCLES];
  int           cycles;
  int           cycle = 0;
  int           errors = 0;
  int           outputs_checked = 0;
  int           bank_reads = 0;                 // rows, two to a checked macro read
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
      $display("sample path: %0d cycles, %0d valid outputs checked, %0d bank reads checked (rows of %0d macro reads), %0d errors",
               cycles, outputs_checked, bank_reads, bank_reads / ROWS_PER_READ, errors);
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
  // MACRO RULE AT THE PINS
  // From the first pair's write on, every even edge out of reset writes
  // one macro and reads none, every odd edge reads one and writes none, and
  // each macro is written and read once in four edges. A read hits the
  // word written 645 edges earlier, and the capture select at the edge
  // after a read names the macro read.
  logic [MACROS-1:0] pin_enable;
  logic [MACROS-1:0] pin_write;
  logic [7:0]        pin_address [MACROS];
  int                write_edge [MACROS][256];
  int                edge_count = 0;
  int                last_written = -1;
  int                last_read = -1;
  int                read_before = -1;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_pins
    assign pin_enable[macro]  = u_buffer.g_bank[macro].u_sram.u_macro.ce_in;
    assign pin_write[macro]   = u_buffer.g_bank[macro].u_sram.u_macro.we_in;
    assign pin_address[macro] = u_buffer.g_bank[macro].u_sram.u_macro.addr_in;
  end

  always @(posedge clk) begin
    int writes;
    int reads;
    int written;
    int read;
    bit write_edge_now;
    if (rst_n === 1'b0) begin
      edge_count = 0;
      last_written = -1;
      last_read = -1;
      read_before = -1;
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int address = 0; address < 256; address++) begin
          write_edge[macro][address] = -1;
        end
      end
    end
    writes = 0;
    reads = 0;
    written = -1;
    read = -1;
    write_edge_now = edge_count % 2 == 0;
    if (rst_n === 1'b1 && edge_count > FIRST_PAIR_EDGE && write_edge_now && u_buffer.read_select !== read_before) begin
      report($sformatf("capture select %0d, macro %0d read at the edge before", u_buffer.read_select, read_before));
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (pin_enable[macro] === 1'b1 && pin_write[macro] === 1'b1) begin
        writes++;
        written = macro;
        write_edge[macro][pin_address[macro]] = edge_count;
      end else if (pin_enable[macro] === 1'b1) begin
        reads++;
        read = macro;
        if (write_edge[macro][pin_address[macro]] >= 0) begin
          bank_reads += ROWS_PER_READ;
          if (edge_count - write_edge[macro][pin_address[macro]] != READ_DISTANCE) begin
            report($sformatf("macro %0d address %0d read %0d edges after its write", macro, pin_address[macro],
                             edge_count - write_edge[macro][pin_address[macro]]));
          end
        end
      end else if (pin_enable[macro] !== 1'b0 && cycle > 0) begin
        report($sformatf("macro %0d enable unknown", macro));
      end
    end
    if (rst_n === 1'b1 && edge_count >= FIRST_PAIR_EDGE) begin
      if (write_edge_now && (writes != 1 || reads != 0)) begin
        report($sformatf("%0d writes and %0d reads at an even edge", writes, reads));
      end else if (!write_edge_now && (writes != 0 || reads != 1)) begin
        report($sformatf("%0d writes and %0d reads at an odd edge", writes, reads));
      end
      if (written >= 0 && written == last_written) begin
        report($sformatf("macro %0d written twice with no write of the other between", written));
      end
      if (read >= 0 && read == last_read) begin
        report($sformatf("macro %0d read twice with no read of the other between", read));
      end
    end
    if (written >= 0) last_written = written;
    if (read >= 0) last_read = read;
    read_before = read;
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
