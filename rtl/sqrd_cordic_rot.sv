// Rotation CORDIC pipeline

module sqrd_cordic_rot (
  input  logic               clk,
  input  logic signed [19:0] x_in,
  input  logic signed [19:0] y_in,
  input  logic               quadrant,
  input  logic        [15:0] direction,
  output logic signed [19:0] x_out,
  output logic signed [19:0] y_out
);

  logic signed [19:0] x_stage [0:16];
  logic signed [19:0] y_stage [0:16];
  logic        [15:0] direction_stage [0:16];
  logic signed [19:0] x_register [0:16];
  logic signed [19:0] y_register [0:16];
  logic        [15:0] direction_register [0:16];

  for (genvar s = 0; s <= 16; s++) begin : link
    assign x_stage[s]         = x_register[s];
    assign y_stage[s]         = y_register[s];
    assign direction_stage[s] = direction_register[s];
  end

  always_ff @(posedge clk) begin
    // Apply the quadrant bit
    x_register[0]         <= quadrant ? -x_in : x_in;
    y_register[0]         <= quadrant ? -y_in : y_in;
    direction_register[0] <= direction;

    // Apply the direction bits
    for (int s = 0; s < 16; s++) begin
      if (direction_stage[s][s]) begin
        x_register[s + 1] <= x_stage[s] - (y_stage[s] >>> s);
        y_register[s + 1] <= y_stage[s] + (x_stage[s] >>> s);
      end else begin
        x_register[s + 1] <= x_stage[s] + (y_stage[s] >>> s);
        y_register[s + 1] <= y_stage[s] - (x_stage[s] >>> s);
      end
      direction_register[s + 1] <= direction_stage[s];
    end
  end

  // Compensate both outputs
  sqrd_gain gain_x (
    .clk       (clk),
    .value_in  (x_stage[16]),
    .value_out (x_out)
  );

  sqrd_gain gain_y (
    .clk       (clk),
    .value_in  (y_stage[16]),
    .value_out (y_out)
  );

endmodule
