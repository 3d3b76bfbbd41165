// Count of clipped output samples, stopping at all ones.
module pdm_clip_count #(
  parameter int CLIP_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            clip_lanes,
  input  logic                  clear,
  output logic [CLIP_WIDTH-1:0] count
);

  localparam logic [CLIP_WIDTH-1:0] FULL = '1;

  logic [2:0]            clipped;
  logic [CLIP_WIDTH-1:0] base;
  logic [CLIP_WIDTH:0]   sum;

  assign clipped = 3'(clip_lanes[0]) + 3'(clip_lanes[1]) + 3'(clip_lanes[2]) + 3'(clip_lanes[3]);

  // A clear drops the old count but keeps the samples of its own edge.
  assign base = clear ? '0 : count;
  assign sum = {1'b0, base} + (CLIP_WIDTH + 1)'(clipped);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (sum[CLIP_WIDTH])
      count <= FULL;
    else
      count <= sum[CLIP_WIDTH-1:0];
  end

endmodule
