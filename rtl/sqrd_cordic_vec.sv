// Shared vectoring CORDIC pipeline

module sqrd_cordic_vec #(
  parameter int TAG_BITS = 5
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                turn_start,
  input  logic signed [19:0]  turn_x,
  input  logic signed [19:0]  turn_y,
  input  logic [TAG_BITS-1:0] turn_tag,
  input  logic                direct_start,
  input  logic signed [19:0]  direct_x,
  input  logic signed [19:0]  direct_y,
  input  logic [TAG_BITS-1:0] direct_tag,
  output logic                done,
  output logic                done_direct,
  output logic [TAG_BITS-1:0] done_tag,
  output logic signed [19:0]  magnitude,
  output logic                quadrant,
  output logic        [15:0]  direction
);

  // Two entries share one pipeline. An operation on the turn entry passes
  // the quadrant stage first, one on the direct entry goes straight to the
  // first micro-rotation. The caller never starts a direct operation in the
  // cycle after a turn operation, since both would reach that stage together.
  localparam int LATENCY = 18;

  logic signed [19:0] x_stage [0:16];
  logic signed [19:0] y_stage [0:16];
  logic        [15:0] direction_stage [0:16];
  logic               quadrant_stage [0:16];
  logic signed [19:0] x_register [1:16];
  logic signed [19:0] y_register [1:16];
  logic        [15:0] direction_register [1:16];
  logic               quadrant_register [1:16];

  // Turn the left half plane by 180 degrees
  logic               turned_valid;
  logic signed [19:0] x_turned;
  logic signed [19:0] y_turned;
  logic               turned;
  logic [TAG_BITS-1:0] turned_tag;
  logic [19:0]        x_below;
  logic [19:0]        y_below;

  // Negate through a prefix OR of the lower bits in log depth: bit i of
  // -x is x[i] inverted when any lower bit is set. The ripple form that
  // synthesis made of -x was the tile's worst path at global route.
  always_comb begin
    x_below = {turn_x[18:0], 1'b0};
    y_below = {turn_y[18:0], 1'b0};
    for (int span = 1; span < 20; span = span * 2) begin
      x_below = x_below | (x_below << span);
      y_below = y_below | (y_below << span);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      turned_valid <= 1'b0;
    end else begin
      turned_valid <= turn_start;
    end
  end

  always_ff @(posedge clk) begin
    turned     <= turn_x[19];
    x_turned   <= turn_x[19] ? (turn_x ^ x_below) : turn_x;
    y_turned   <= turn_x[19] ? (turn_y ^ y_below) : turn_y;
    turned_tag <= turn_tag;
  end

  // Pick the entry of the first micro-rotation
  logic                entry_valid;
  logic                entry_direct;
  logic [TAG_BITS-1:0] entry_tag;

  assign entry_valid        = turned_valid || direct_start;
  assign entry_direct       = !turned_valid;
  assign entry_tag          = turned_valid ? turned_tag : direct_tag;
  assign x_stage[0]         = turned_valid ? x_turned : direct_x;
  assign y_stage[0]         = turned_valid ? y_turned : direct_y;
  assign quadrant_stage[0]  = turned_valid && turned;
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

  // Carry the valid bit, the entry and the tag alongside
  logic [LATENCY-1:0]  valid_pipe;
  logic [TAG_BITS:0]   tag_pipe [0:LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], entry_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= {entry_direct, entry_tag};
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage - 1];
    end
  end

  assign done = valid_pipe[LATENCY-1];
  assign {done_direct, done_tag} = tag_pipe[LATENCY-1];

endmodule
