// Behavioural model of the ASAP7 clock-gating cell for RTL simulation.
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;  // latch, transparent while CLK is low

  always @(CLK or ENA or SE) begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
