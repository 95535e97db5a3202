// Folded vectoring CORDIC

module sqrd_cordic_vec #(
  parameter bit QUADRANT = 1'b1,
  parameter int TAG_BITS = 5,
  parameter int LEAD = 2
) (
  input  logic                clk,
  input  logic                reset,
  output logic                ready,
  input  logic                start,
  input  logic signed [19:0]  x_in,
  input  logic signed [19:0]  y_in,
  input  logic [TAG_BITS-1:0] tag_in,
  output logic                done,
  output logic [TAG_BITS-1:0] tag_out,
  output logic signed [19:0]  magnitude,
  output logic                quadrant,
  output logic        [15:0]  direction
);

  // Four micro-rotation stages in a ring. An operation goes round four times,
  // and stage s applies shift s + 4 * pass, so every micro-rotation still has
  // one add or subtract for each of x and y.
  localparam int STAGES = 4;

  // Entry register, after the quadrant turn where there is one
  logic                entry_valid;
  logic signed [19:0]  entry_x;
  logic signed [19:0]  entry_y;
  logic                entry_quadrant;
  logic [TAG_BITS-1:0] entry_tag;

  if (QUADRANT) begin : turn
    logic [19:0] x_below;
    logic [19:0] y_below;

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
      if (reset) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= start;
      end
    end

    always_ff @(posedge clk) begin
      entry_quadrant <= x_in[19];
      entry_x        <= x_in[19] ? (x_in ^ x_below) : x_in;
      entry_y        <= x_in[19] ? (y_in ^ y_below) : y_in;
      entry_tag      <= tag_in;
    end
  end else begin : direct
    assign entry_valid    = start;
    assign entry_x        = x_in;
    assign entry_y        = y_in;
    assign entry_quadrant = 1'b0;
    assign entry_tag      = tag_in;
  end

  // Ring registers. Stage 0 takes a new operation from the entry whenever
  // no operation comes round to it, so the ring adds no cycle to the latency.
  logic                ring_valid [0:STAGES-1];
  logic [1:0]          ring_pass [0:STAGES-1];
  logic signed [19:0]  ring_x [0:STAGES-1];
  logic signed [19:0]  ring_y [0:STAGES-1];
  logic [15:0]         ring_direction [0:STAGES-1];
  logic                ring_quadrant [0:STAGES-1];
  logic [TAG_BITS-1:0] ring_tag [0:STAGES-1];

  // Stage inputs
  logic [1:0]          stage_pass [0:STAGES-1];
  logic signed [19:0]  stage_x [0:STAGES-1];
  logic signed [19:0]  stage_y [0:STAGES-1];
  logic [15:0]         stage_direction [0:STAGES-1];
  logic                stage_quadrant [0:STAGES-1];
  logic [TAG_BITS-1:0] stage_tag [0:STAGES-1];

  assign stage_pass[0]      = ring_valid[0] ? ring_pass[0] : 2'd0;
  assign stage_x[0]         = ring_valid[0] ? ring_x[0] : entry_x;
  assign stage_y[0]         = ring_valid[0] ? ring_y[0] : entry_y;
  assign stage_direction[0] = ring_valid[0] ? ring_direction[0] : 16'd0;
  assign stage_quadrant[0]  = ring_valid[0] ? ring_quadrant[0] : entry_quadrant;
  assign stage_tag[0]       = ring_valid[0] ? ring_tag[0] : entry_tag;

  for (genvar s = 1; s < STAGES; s++) begin : link
    assign stage_pass[s]      = ring_pass[s];
    assign stage_x[s]         = ring_x[s];
    assign stage_y[s]         = ring_y[s];
    assign stage_direction[s] = ring_direction[s];
    assign stage_quadrant[s]  = ring_quadrant[s];
    assign stage_tag[s]       = ring_tag[s];
  end

  // One micro-rotation per stage
  logic signed [19:0] next_x [0:STAGES-1];
  logic signed [19:0] next_y [0:STAGES-1];
  logic [15:0]        next_direction [0:STAGES-1];

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic signed [19:0] x_fixed;
    logic signed [19:0] y_fixed;
    logic signed [19:0] x_shifted;
    logic signed [19:0] y_shifted;
    logic               negative;

    // Shift by s here, then by 0, 4, 8 or 12 for the pass
    assign x_fixed = stage_x[s] >>> s;
    assign y_fixed = stage_y[s] >>> s;

    always_comb begin
      case (stage_pass[s])
        2'd0: begin
          x_shifted = x_fixed;
          y_shifted = y_fixed;
        end
        2'd1: begin
          x_shifted = x_fixed >>> 4;
          y_shifted = y_fixed >>> 4;
        end
        2'd2: begin
          x_shifted = x_fixed >>> 8;
          y_shifted = y_fixed >>> 8;
        end
        default: begin
          x_shifted = x_fixed >>> 12;
          y_shifted = y_fixed >>> 12;
        end
      endcase
    end

    assign negative = stage_y[s][19];

    always_comb begin
      if (negative) begin
        next_x[s] = stage_x[s] - y_shifted;
        next_y[s] = stage_y[s] + x_shifted;
      end else begin
        next_x[s] = stage_x[s] + y_shifted;
        next_y[s] = stage_y[s] - x_shifted;
      end
      next_direction[s] = stage_direction[s];
      next_direction[s][{stage_pass[s], 2'(s)}] = negative;
    end
  end

  // Advance the ring, sending back what has passes left
  logic recirculate;
  logic finish;

  assign recirculate = ring_valid[STAGES-1] && (ring_pass[STAGES-1] != 2'd3);
  assign finish      = ring_valid[STAGES-1] && (ring_pass[STAGES-1] == 2'd3);

  // Check that no operation arrives while the entry is taken
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(ring_valid[0] && entry_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STAGES; s++) begin
        ring_valid[s] <= 1'b0;
      end
    end else begin
      ring_valid[0] <= recirculate;
      ring_valid[1] <= ring_valid[0] || entry_valid;
      for (int s = 2; s < STAGES; s++) begin
        ring_valid[s] <= ring_valid[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ring_pass[0]      <= ring_pass[STAGES-1] + 2'd1;
    ring_x[0]         <= next_x[STAGES-1];
    ring_y[0]         <= next_y[STAGES-1];
    ring_direction[0] <= next_direction[STAGES-1];
    ring_quadrant[0]  <= ring_quadrant[STAGES-1];
    ring_tag[0]       <= ring_tag[STAGES-1];
    for (int s = 1; s < STAGES; s++) begin
      ring_pass[s]      <= stage_pass[s - 1];
      ring_x[s]         <= next_x[s - 1];
      ring_y[s]         <= next_y[s - 1];
      ring_direction[s] <= next_direction[s - 1];
      ring_quadrant[s]  <= stage_quadrant[s - 1];
      ring_tag[s]       <= stage_tag[s - 1];
    end
  end

  // Tell the caller whether the entry is free LEAD cycles ahead. An operation
  // that will come round to stage 0 then sits DISTANCE stages before it.
  localparam int DISTANCE = LEAD + (QUADRANT ? 1 : 0);

  assign ready = !(ring_valid[STAGES-DISTANCE] && (ring_pass[STAGES-DISTANCE] != 2'd3));

  // Hold the finished operation for the gain stages
  logic                finish_valid;
  logic signed [19:0]  finish_x;
  logic [16:0]         finish_angle;
  logic [TAG_BITS-1:0] finish_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    finish_x     <= next_x[STAGES-1];
    finish_angle <= {ring_quadrant[STAGES-1], next_direction[STAGES-1]};
    finish_tag   <= ring_tag[STAGES-1];
  end

  // Compensate the gain
  sqrd_gain gain (
    .clk       (clk),
    .value_in  (finish_x),
    .value_out (magnitude)
  );

  // Delay the angle bits and tag to match
  logic [1:0]          delay_valid;
  logic [16:0]         delay_angle [0:1];
  logic [TAG_BITS-1:0] delay_tag [0:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[0], finish_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_angle[0] <= finish_angle;
    delay_angle[1] <= delay_angle[0];
    delay_tag[0]   <= finish_tag;
    delay_tag[1]   <= delay_tag[0];
  end

  assign done      = delay_valid[1];
  assign tag_out   = delay_tag[1];
  assign quadrant  = delay_angle[1][16];
  assign direction = delay_angle[1][15:0];

endmodule
