// Unit testbench of the synchronizers and the clock gate.
`timescale 1ps/1ps
module tb_control_cells;

  localparam int PERIOD = 889;

  logic clk = 1'b0;
  int   errors = 0;

  always #(PERIOD / 2) clk = ~clk;

  // SYNCHRONIZER
  logic sync_rst_n;
  logic sync_d;
  logic sync_q;
  logic sync_previous;

  pdm_sync u_sync (
    .clk(clk),
    .rst_n(sync_rst_n),
    .d(sync_d),
    .q(sync_q)
  );

  // RESET SYNCHRONIZER
  logic rst_pin_n;
  logic scan_mode;
  logic rst_n;

  pdm_reset_sync u_reset_sync (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .scan_mode(scan_mode),
    .rst_n(rst_n)
  );

  // CLOCK GATE
  logic enable;
  logic test_enable;
  logic gated_clk;
  logic [7:0] source;
  logic [7:0] gated_copy;
  logic [7:0] sink;
  int   gated_edges;

  pdm_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge clk)
    source <= source + 8'd1;

  always @(posedge gated_clk)
    gated_copy <= source;

  always @(posedge clk)
    sink <= gated_copy;

  always @(posedge gated_clk)
    gated_edges = gated_edges + 1;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, what);
  endtask

  task automatic settle();
    @(posedge clk);
    #(PERIOD / 4);
  endtask

  // CHECKS
  initial begin
    int seed;
    int opened;
    logic [7:0] held;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    sync_rst_n = 1'b0;
    sync_d = 1'b1;
    rst_pin_n = 1'b1;
    scan_mode = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;
    source = 8'd0;
    gated_copy = 8'd0;
    gated_edges = 0;

    // Synchronizer reset and delay
    settle();
    settle();
    if (sync_q !== 1'b0)
      fail("synchronizer not cleared by reset");
    sync_rst_n = 1'b1;
    sync_previous = 1'b0;
    for (int i = 0; i < 200; i++) begin
      sync_d = 1'($urandom_range(1));
      settle();
      if (sync_q !== sync_previous)
        fail("synchronizer output is not the input of the edge before");
      sync_previous = sync_d;
    end

    // Reset synchronizer, functional mode
    rst_pin_n = 1'b0;
    settle();
    if (rst_n !== 1'b1)
      fail("reset asserted after one edge");
    settle();
    if (rst_n !== 1'b0)
      fail("reset not asserted after two edges");
    rst_pin_n = 1'b1;
    settle();
    if (rst_n !== 1'b0)
      fail("reset released after one edge");
    settle();
    if (rst_n !== 1'b1)
      fail("reset not released after two edges");

    // Reset synchronizer, test mode passes the pin
    scan_mode = 1'b1;
    #(PERIOD / 8);
    rst_pin_n = 1'b0;
    #1;
    if (rst_n !== 1'b0)
      fail("test mode does not pass the pin low");
    rst_pin_n = 1'b1;
    #1;
    if (rst_n !== 1'b1)
      fail("test mode does not pass the pin high");
    scan_mode = 1'b0;

    // Clock gate closed
    settle();
    gated_edges = 0;
    held = gated_copy;
    repeat (10) settle();
    if (gated_edges != 0 || gated_copy !== held)
      fail("closed gate passed an edge");

    // Clock gate open, gated flop sees the value before the edge
    enable = 1'b1;
    settle();
    gated_edges = 0;
    for (int i = 0; i < 20; i++) begin
      settle();
      if (gated_copy !== source - 8'd1)
        fail("gated flop did not take the value before the edge");
      if (sink !== source - 8'd2)
        fail("flop behind the gated flop out of step");
    end
    if (gated_edges != 20)
      fail("open gate dropped edges");

    // Enable toggled while the clock is high makes no glitch
    enable = 1'b0;
    settle();
    gated_edges = 0;
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      #(PERIOD / 8);
      enable = 1'b1;
      #(PERIOD / 8);
      enable = 1'b0;
    end
    settle();
    if (gated_edges != 0)
      fail("enable pulse in the high phase passed an edge");

    // Random enable from a clk flop, counted edges
    gated_edges = 0;
    opened = 0;
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      #(PERIOD / 4);
      enable = 1'($urandom_range(1));
      if (enable)
        opened = opened + 1;
    end
    @(posedge clk);
    #(PERIOD / 4);
    enable = 1'b0;
    settle();
    if (gated_edges != opened)
      fail($sformatf("gated edges %0d, enabled cycles %0d", gated_edges, opened));

    // Test enable opens the gate
    test_enable = 1'b1;
    settle();
    gated_edges = 0;
    repeat (10) settle();
    if (gated_edges != 10)
      fail("test enable does not open the gate");
    test_enable = 1'b0;

    if (errors == 0)
      $display("PASS tb_control_cells");
    else
      $display("FAIL tb_control_cells: %0d errors", errors);
    $finish;
  end

endmodule
