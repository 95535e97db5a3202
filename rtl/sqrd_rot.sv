// Rotation unit

module sqrd_rot #(
  parameter int TAG_BITS = 8,
  parameter int AHEAD    = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic                  in_pair,
  input  logic [1:0]            in_row_a,
  input  logic [1:0]            in_row_b,
  input  logic                  quadrant_a,
  input  logic [15:0]           direction_a,
  input  logic                  quadrant_b,
  input  logic [15:0]           direction_b,
  input  logic [3:0][39:0]      row_data,
  output logic                  out_valid,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic signed [19:0]    first_x,
  output logic signed [19:0]    first_y,
  output logic signed [19:0]    second_x,
  output logic signed [19:0]    second_y,
  output logic                  ahead_valid,
  output logic [TAG_BITS-1:0]   ahead_tag
);

  localparam int LATENCY = 19;

  // Select the operands
  logic [39:0]        word_a;
  logic [39:0]        word_b;
  logic signed [19:0] first_x_in;
  logic signed [19:0] first_y_in;
  logic signed [19:0] second_x_in;
  logic signed [19:0] second_y_in;

  assign word_a = row_data[in_row_a];
  assign word_b = row_data[in_row_b];

  // A pair operation turns the I parts in the first pipeline and the Q parts in the second
  assign first_x_in  = word_a[19:0];
  assign first_y_in  = in_pair ? word_b[19:0] : word_a[39:20];
  assign second_x_in = in_pair ? word_a[39:20] : word_b[19:0];
  assign second_y_in = word_b[39:20];

  sqrd_cordic_rot first (
    .clk       (clk),
    .x_in      (first_x_in),
    .y_in      (first_y_in),
    .quadrant  (quadrant_a),
    .direction (direction_a),
    .x_out     (first_x),
    .y_out     (first_y)
  );

  sqrd_cordic_rot second (
    .clk       (clk),
    .x_in      (second_x_in),
    .y_in      (second_y_in),
    .quadrant  (quadrant_b),
    .direction (direction_b),
    .x_out     (second_x),
    .y_out     (second_y)
  );

  // Carry the tags alongside
  logic [LATENCY-1:0] valid_pipe;
  logic [TAG_BITS-1:0] tag_pipe [0:LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage - 1];
    end
  end

  assign out_valid   = valid_pipe[LATENCY-1];
  assign out_tag     = tag_pipe[LATENCY-1];
  assign ahead_valid = valid_pipe[LATENCY-1-AHEAD];
  assign ahead_tag   = tag_pipe[LATENCY-1-AHEAD];

endmodule
