// Two-flop synchronizer that turns a reset pin into a synchronous reset.
module pdm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic stable;

  // STAGES
  // Both stages sample the pin like data, since no ASAP7 scan flop has an
  // asynchronous clear. The reset therefore acts only while the clock runs.
  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    stable <= meta;
  end

  // TEST BYPASS
  assign rst_n = scan_mode ? rst_pin_n : stable;

endmodule
