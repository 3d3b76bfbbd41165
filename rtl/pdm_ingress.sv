// Sample capture at the west pins, pilot strobe acceptance and stage-2 taps.
module pdm_ingress #(
  parameter int ESTIMATOR_LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic [127:0]                 in_data,
  input  logic                         in_pilot,
  input  logic [1:0]                   in_pilot_lane,
  input  logic [1:0]                   in_pilot_cat,
  output logic                         buf_valid,
  output logic [127:0]                 buf_data,
  output logic                         est_valid,
  output logic [32*ESTIMATOR_LANES-1:0] est_data,
  output logic                         pilot_valid,
  output logic [1:0]                   pilot_cat,
  output logic [31:0]                  pilot_data,
  output logic                         pilot_ignored
);

  localparam int PILOT_HOLDOFF = 7;

  logic         capture_valid;
  logic [127:0] capture_data;
  logic         capture_pilot;
  logic [1:0]   capture_lane;   // pilot lane select, copied by placement
  logic [1:0]   capture_cat;
  logic         capture_live;   // the capture flops hold a port cycle
  logic [2:0]   pilot_holdoff;
  logic         strobe;
  logic         accept;
  logic [31:0]  lane_word;

  // CAPTURE
  // Nothing but wire may sit between the pins and these flops, because the
  // input delay leaves a third of the cycle. Their reset is therefore
  // applied one stage later through capture_live.
  always_ff @(posedge clk) begin
    capture_valid <= in_valid;
    capture_data  <= in_data;
    capture_pilot <= in_pilot;
    capture_lane  <= in_pilot_lane;
    capture_cat   <= in_pilot_cat;
  end

  always_ff @(posedge clk) begin
    capture_live <= rst_n;
  end

  // PILOT ACCEPTANCE
  assign strobe = capture_live & capture_valid & capture_pilot;
  assign accept = strobe & (pilot_holdoff == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_holdoff <= 3'd0;
    end else if (accept) begin
      pilot_holdoff <= 3'(PILOT_HOLDOFF);
    end else if (pilot_holdoff != 3'd0) begin
      pilot_holdoff <= pilot_holdoff - 3'd1;
    end
  end

  // PILOT LANE
  always_comb begin
    case (capture_lane)
      2'd0:    lane_word = capture_data[31:0];
      2'd1:    lane_word = capture_data[63:32];
      2'd2:    lane_word = capture_data[95:64];
      default: lane_word = capture_data[127:96];
    endcase
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_valid     <= 1'b0;
      pilot_valid   <= 1'b0;
      pilot_ignored <= 1'b0;
    end else begin
      buf_valid     <= capture_live & capture_valid;
      pilot_valid   <= accept;
      pilot_ignored <= strobe & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    buf_data   <= capture_data;
    pilot_data <= lane_word;
    pilot_cat  <= capture_cat;
  end

  // ESTIMATOR TAPS
  assign est_valid = buf_valid;
  assign est_data  = buf_data[32*ESTIMATOR_LANES-1:0];

endmodule
