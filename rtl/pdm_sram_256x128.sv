// Single-port 256 x 128 delay buffer bank on the kit's fakeram macro.
module pdm_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The pins must be driven straight from flops and rd_out taken into a
  // flop, because the macro clock runs early and its hold is long.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
