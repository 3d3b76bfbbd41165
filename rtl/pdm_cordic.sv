// Iterative CORDIC engine, two micro-rotations per cycle, seven cycles per operation.
module pdm_cordic #(
  parameter int WIDTH = 20
) (
  input  logic                    clk,
  input  logic                    load,       // first cycle of an operation
  input  logic                    vectoring,  // operation kind, sampled with load
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic signed [15:0]      z_in,       // angle (rotation) or start angle (vectoring)
  input  logic                    z_plus,     // rotation angle was above pi/2, z_in is 16384 less
  input  logic                    z_minus,    // rotation angle was below -pi/2, z_in is 16384 more
  output logic signed [WIDTH-1:0] x,
  output logic signed [WIDTH-1:0] y,
  output logic signed [15:0]      z
);

  // STATE
  logic       vector_mode;
  logic [2:0] pair;  // micro-rotations 2*pair and 2*pair+1 run next

  // ARCTANGENT TABLE
  function automatic logic [15:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      default: arctangent = 16'd1;
    endcase
  endfunction

  // LOAD STAGE
  // The quadrant step and micro-rotation 0 fold into one signed sum per
  // output, x0 = +-x_in +-y_in and y0 = +-x_in +-y_in, so an operation
  // needs no separate pre-rotation cycle. The caller folds a rotation angle
  // into [-pi/2, pi/2] when it stores it, which keeps the comparison off
  // this path.
  logic                    x_negative;
  logic                    y_negative;
  logic                    angle_negative;
  logic                    negate_xx;
  logic                    negate_xy;
  logic                    negate_yx;
  logic                    negate_yy;
  logic signed [15:0]      z_step;
  logic signed [WIDTH-1:0] x_load;
  logic signed [WIDTH-1:0] y_load;
  logic signed [15:0]      z_load;

  assign x_negative = x_in[WIDTH-1];
  assign y_negative = y_in[WIDTH-1];
  assign angle_negative = z_in[15];

  always_comb begin
    if (vectoring) begin
      if (!x_negative && !y_negative) begin
        negate_xx = 1'b0;
        negate_xy = 1'b0;
        negate_yx = 1'b1;
        negate_yy = 1'b0;
        z_step = 16'sd8192;
      end else if (!x_negative) begin
        negate_xx = 1'b0;
        negate_xy = 1'b1;
        negate_yx = 1'b0;
        negate_yy = 1'b0;
        z_step = -16'sd8192;
      end else if (!y_negative) begin
        negate_xx = 1'b1;
        negate_xy = 1'b0;
        negate_yx = 1'b1;
        negate_yy = 1'b1;
        z_step = 16'sd24576;
      end else begin
        negate_xx = 1'b1;
        negate_xy = 1'b1;
        negate_yx = 1'b0;
        negate_yy = 1'b1;
        z_step = -16'sd24576;
      end
    end else begin
      if (z_plus) begin
        negate_xx = 1'b1;
        negate_xy = 1'b1;
        negate_yx = 1'b0;
        negate_yy = 1'b1;
        z_step = -16'sd8192;
      end else if (z_minus) begin
        negate_xx = 1'b1;
        negate_xy = 1'b0;
        negate_yx = 1'b1;
        negate_yy = 1'b1;
        z_step = 16'sd8192;
      end else if (!angle_negative) begin
        negate_xx = 1'b0;
        negate_xy = 1'b1;
        negate_yx = 1'b0;
        negate_yy = 1'b0;
        z_step = -16'sd8192;
      end else begin
        negate_xx = 1'b0;
        negate_xy = 1'b0;
        negate_yx = 1'b1;
        negate_yy = 1'b0;
        z_step = 16'sd8192;
      end
    end
  end

  assign x_load = (x_in ^ {WIDTH{negate_xx}}) + (y_in ^ {WIDTH{negate_xy}}) + WIDTH'(negate_xx) + WIDTH'(negate_xy);
  assign y_load = (x_in ^ {WIDTH{negate_yx}}) + (y_in ^ {WIDTH{negate_yy}}) + WIDTH'(negate_yx) + WIDTH'(negate_yy);
  assign z_load = z_in + z_step;

  // FIRST MICRO-ROTATION OF A PAIR
  // With up set, x gains y >>> i, y loses x >>> i and z gains the arctangent.
  // That is the vectoring step for y >= 0 and the rotation step for z < 0.
  logic [3:0]              first_index;
  logic                    first_up;
  logic signed [WIDTH-1:0] first_x_shift;
  logic signed [WIDTH-1:0] first_y_shift;
  logic signed [WIDTH-1:0] x_first;
  logic signed [WIDTH-1:0] y_first;
  logic signed [15:0]      z_first;
  logic [15:0]             first_angle;

  assign first_index = {pair, 1'b0};
  assign first_up = vector_mode ? !y[WIDTH-1] : z[15];
  assign first_x_shift = x >>> first_index;
  assign first_y_shift = y >>> first_index;
  assign first_angle = arctangent(first_index);

  always_comb begin
    if (load) begin
      x_first = x_load;
      y_first = y_load;
      z_first = z_load;
    end else begin
      x_first = x + (first_y_shift ^ {WIDTH{!first_up}}) + WIDTH'(!first_up);
      y_first = y + (first_x_shift ^ {WIDTH{first_up}}) + WIDTH'(first_up);
      z_first = z + (first_angle ^ {16{!first_up}}) + 16'(!first_up);
    end
  end

  // SECOND MICRO-ROTATION OF A PAIR
  logic [2:0]              second_pair;
  logic                    second_vector;
  logic [3:0]              second_index;
  logic                    second_up;
  logic signed [WIDTH-1:0] second_x_shift;
  logic signed [WIDTH-1:0] second_y_shift;
  logic [15:0]             second_angle;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic signed [15:0]      z_next;

  assign second_pair = load ? 3'd0 : pair;
  assign second_vector = load ? vectoring : vector_mode;
  assign second_index = {second_pair, 1'b1};
  assign second_up = second_vector ? !y_first[WIDTH-1] : z_first[15];
  assign second_x_shift = x_first >>> second_index;
  assign second_y_shift = y_first >>> second_index;
  assign second_angle = arctangent(second_index);
  assign x_next = x_first + (second_y_shift ^ {WIDTH{!second_up}}) + WIDTH'(!second_up);
  assign y_next = y_first + (second_x_shift ^ {WIDTH{second_up}}) + WIDTH'(second_up);
  assign z_next = z_first + (second_angle ^ {16{!second_up}}) + 16'(!second_up);

  // REGISTERS
  // The registers run on after the last pair, so a result must be taken in
  // the cycle after the operation ends.
  always_ff @(posedge clk) begin
    if (load) begin
      vector_mode <= vectoring;
      pair <= 3'd1;
    end else begin
      pair <= pair + 3'd1;
    end
    x <= x_next;
    y <= y_next;
    z <= z_next;
  end

endmodule
