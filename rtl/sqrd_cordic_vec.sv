// Vectoring CORDIC pipeline

module sqrd_cordic_vec #(
  parameter bit QUADRANT = 1'b1
) (
  input  logic               clk,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  output logic signed [19:0] magnitude,
  output logic               quadrant,
  output logic        [15:0] direction
);

  logic signed [19:0] x_stage [0:16];
  logic signed [19:0] y_stage [0:16];
  logic        [15:0] direction_stage [0:16];
  logic               quadrant_stage [0:16];
  logic signed [19:0] x_register [1:16];
  logic signed [19:0] y_register [1:16];
  logic        [15:0] direction_register [1:16];
  logic               quadrant_register [1:16];

  // Turn the left half plane by 180 degrees
  if (QUADRANT) begin : turn
    logic signed [19:0] x_turned;
    logic signed [19:0] y_turned;
    logic               turned;
    logic        [19:0] x_below;
    logic        [19:0] y_below;

    // Negate through a prefix OR of the lower bits in log depth: bit i of
    // -x is x[i] inverted when any lower bit is set. The ripple form that
    // synthesis made of -x_in was the tile's worst path at global route.
    always_comb begin
      x_below = {x_in[18:0], 1'b0};
      y_below = {y_in[18:0], 1'b0};
      for (int span = 1; span < 20; span = span * 2) begin
        x_below = x_below | (x_below << span);
        y_below = y_below | (y_below << span);
      end
    end

    always_ff @(posedge clk) begin
      turned   <= x_in[19];
      x_turned <= x_in[19] ? (x_in ^ x_below) : x_in;
      y_turned <= x_in[19] ? (y_in ^ y_below) : y_in;
    end

    assign x_stage[0]        = x_turned;
    assign y_stage[0]        = y_turned;
    assign quadrant_stage[0] = turned;
  end else begin : direct
    assign x_stage[0]        = x_in;
    assign y_stage[0]        = y_in;
    assign quadrant_stage[0] = 1'b0;
  end

  assign direction_stage[0] = '0;

  for (genvar s = 1; s <= 16; s++) begin : link
    assign x_stage[s]         = x_register[s];
    assign y_stage[s]         = y_register[s];
    assign direction_stage[s] = direction_register[s];
    assign quadrant_stage[s]  = quadrant_register[s];
  end

  // Micro-rotations toward the x axis
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (y_stage[s][19]) begin
        x_register[s + 1] <= x_stage[s] - (y_stage[s] >>> s);
        y_register[s + 1] <= y_stage[s] + (x_stage[s] >>> s);
      end else begin
        x_register[s + 1] <= x_stage[s] + (y_stage[s] >>> s);
        y_register[s + 1] <= y_stage[s] - (x_stage[s] >>> s);
      end
      direction_register[s + 1]    <= direction_stage[s];
      direction_register[s + 1][s] <= y_stage[s][19];
      quadrant_register[s + 1]     <= quadrant_stage[s];
    end
  end

  // Compensate the gain
  sqrd_gain gain (
    .clk       (clk),
    .value_in  (x_stage[16]),
    .value_out (magnitude)
  );

  // Delay the angle bits to match
  logic [16:0] angle_delay [0:1];

  always_ff @(posedge clk) begin
    angle_delay[0] <= {quadrant_stage[16], direction_stage[16]};
    angle_delay[1] <= angle_delay[0];
  end

  assign quadrant  = angle_delay[1][16];
  assign direction = angle_delay[1][15:0];

endmodule
