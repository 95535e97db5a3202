// Boundary unit

module sqrd_bnd #(
  parameter int TONES = 2,
  parameter int SLOT_BITS = 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [TONES-1:0]            slot_clear,
  input  logic                        phase_valid,
  input  logic [SLOT_BITS-1:0]        phase_slot,
  input  logic [1:0]                  phase_row,
  input  logic [1:0]                  phase_step,
  input  logic [3:0][39:0]            read_b_data,
  input  logic                        givens_valid,
  input  logic [SLOT_BITS-1:0]        givens_slot,
  input  logic [1:0]                  givens_row,
  input  logic                        givens_first,
  input  logic [1:0]                  givens_step,
  input  logic [SLOT_BITS-1:0]        lookup_slot,
  input  logic                        lookup_pair,
  input  logic [1:0]                  lookup_row_a,
  input  logic [1:0]                  lookup_row_b,
  output logic                        lookup_quadrant_a,
  output logic [15:0]                 lookup_direction_a,
  output logic                        lookup_quadrant_b,
  output logic [15:0]                 lookup_direction_b,
  output logic [TONES-1:0][3:0]       phase_done,
  output logic [TONES-1:0][3:0][1:0]  phase_done_step,
  output logic [TONES-1:0][3:0]       givens_done,
  output logic [TONES-1:0][3:0][1:0]  givens_done_step,
  output logic [TONES-1:0]            top_done,
  output logic [TONES-1:0][1:0]       top_done_step,
  output logic [TONES-1:0][1:0]       top_done_row,
  output logic [TONES-1:0][3:0][15:0] diagonal,
  output logic [TONES-1:0]            diagonal_saturated
);

  // Per-slot results
  logic signed [19:0] magnitude [0:TONES-1][0:3];
  logic               phase_quadrant [0:TONES-1][0:3];
  logic [15:0]        phase_direction [0:TONES-1][0:3];
  logic [15:0]        givens_direction [0:TONES-1][0:3];
  logic signed [19:0] top [0:TONES-1];

  // Operands of the phase and Givens vectorings
  logic [39:0]        phase_word;
  logic signed [19:0] givens_x;
  logic signed [19:0] givens_y;

  assign phase_word = read_b_data[phase_row];
  assign givens_x   = givens_first ? magnitude[givens_slot][givens_step] : top[givens_slot];
  assign givens_y   = magnitude[givens_slot][givens_row];

  // One pipeline serves both. A phase vectoring takes the quadrant stage and
  // a Givens vectoring of two magnitudes enters after it.
  logic                 vector_done;
  logic                 vector_givens;
  logic signed [19:0]   vector_magnitude;
  logic                 vector_quadrant;
  logic [15:0]          vector_direction;
  logic [SLOT_BITS-1:0] out_slot;
  logic [1:0]           out_row;
  logic [1:0]           out_step;

  sqrd_cordic_vec #(
    .TAG_BITS (SLOT_BITS + 4)
  ) vector (
    .clk          (clk),
    .reset        (reset),
    .turn_start   (phase_valid),
    .turn_x       (phase_word[19:0]),
    .turn_y       (phase_word[39:20]),
    .turn_tag     ({phase_slot, phase_row, phase_step}),
    .direct_start (givens_valid),
    .direct_x     (givens_x),
    .direct_y     (givens_y),
    .direct_tag   ({givens_slot, givens_row, givens_step}),
    .done         (vector_done),
    .done_direct  (vector_givens),
    .done_tag     ({out_slot, out_row, out_step}),
    .magnitude    (vector_magnitude),
    .quadrant     (vector_quadrant),
    .direction    (vector_direction)
  );

  logic phase_out_valid;
  logic givens_out_valid;

  assign phase_out_valid  = vector_done && !vector_givens;
  assign givens_out_valid = vector_done && vector_givens;

  // Round the diagonal values
  logic signed [15:0] rounded;
  logic               saturated;

  sqrd_round round (
    .value     (vector_magnitude),
    .rounded   (rounded),
    .saturated (saturated)
  );

  // Capture the results
  always_ff @(posedge clk) begin
    if (phase_out_valid) begin
      magnitude[out_slot][out_row]       <= vector_magnitude;
      phase_quadrant[out_slot][out_row]  <= vector_quadrant;
      phase_direction[out_slot][out_row] <= vector_direction;
    end
    if (givens_out_valid) begin
      top[out_slot]                       <= vector_magnitude;
      givens_direction[out_slot][out_row] <= vector_direction;
    end
    if (phase_out_valid && (out_step == 2'd3)) begin
      diagonal[out_slot][3] <= rounded;
    end
    if (givens_out_valid && (out_row == 2'd3)) begin
      diagonal[out_slot][out_step] <= rounded;
    end
  end

  // Track which results are ready
  for (genvar s = 0; s < TONES; s++) begin : status
    logic phase_here;
    logic givens_here;

    assign phase_here  = phase_out_valid && (out_slot == SLOT_BITS'(s));
    assign givens_here = givens_out_valid && (out_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (reset || slot_clear[s]) begin
        phase_done[s]         <= '0;
        givens_done[s]        <= '0;
        top_done[s]           <= 1'b0;
        diagonal_saturated[s] <= 1'b0;
      end else begin
        if (phase_here) begin
          phase_done[s][out_row] <= 1'b1;
        end
        if (givens_here) begin
          givens_done[s][out_row] <= 1'b1;
          top_done[s]             <= 1'b1;
        end
        if ((phase_here && (out_step == 2'd3) && saturated)
            || (givens_here && (out_row == 2'd3) && saturated)) begin
          diagonal_saturated[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (phase_here) begin
        phase_done_step[s][out_row] <= out_step;
      end
      if (givens_here) begin
        givens_done_step[s][out_row] <= out_step;
        top_done_step[s]             <= out_step;
        top_done_row[s]              <= out_row;
      end
    end
  end

  // Look up the angles of a rotation
  assign lookup_quadrant_a  = lookup_pair ? 1'b0 : phase_quadrant[lookup_slot][lookup_row_a];
  assign lookup_quadrant_b  = lookup_pair ? 1'b0 : phase_quadrant[lookup_slot][lookup_row_b];
  assign lookup_direction_a = lookup_pair ? givens_direction[lookup_slot][lookup_row_b]
                                          : phase_direction[lookup_slot][lookup_row_a];
  assign lookup_direction_b = lookup_pair ? givens_direction[lookup_slot][lookup_row_b]
                                          : phase_direction[lookup_slot][lookup_row_b];

endmodule
