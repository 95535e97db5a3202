// Boundary unit

module sqrd_bnd #(
  parameter int TONES = 2,
  parameter int SLOT_BITS = 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [TONES-1:0]            slot_clear,
  output logic                        phase_ready,
  input  logic                        phase_valid,
  input  logic [SLOT_BITS-1:0]        phase_slot,
  input  logic [1:0]                  phase_row,
  input  logic [1:0]                  phase_step,
  input  logic [3:0][39:0]            read_b_data,
  output logic                        givens_ready,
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

  // Phase vectoring of the pivot element
  logic [39:0]        phase_word;
  logic signed [19:0] phase_magnitude;
  logic               phase_quadrant_out;
  logic [15:0]        phase_direction_out;

  assign phase_word = read_b_data[phase_row];

  logic                 phase_out_valid;
  logic [SLOT_BITS-1:0] phase_out_slot;
  logic [1:0]           phase_out_row;
  logic [1:0]           phase_out_step;

  // The sequencer grants a phase read two cycles before the word arrives
  sqrd_cordic_vec #(
    .QUADRANT (1'b1),
    .TAG_BITS (SLOT_BITS + 4),
    .LEAD     (2)
  ) phase (
    .clk       (clk),
    .reset     (reset),
    .ready     (phase_ready),
    .start     (phase_valid),
    .x_in      (phase_word[19:0]),
    .y_in      (phase_word[39:20]),
    .tag_in    ({phase_slot, phase_row, phase_step}),
    .done      (phase_out_valid),
    .tag_out   ({phase_out_slot, phase_out_row, phase_out_step}),
    .magnitude (phase_magnitude),
    .quadrant  (phase_quadrant_out),
    .direction (phase_direction_out)
  );

  // Real Givens vectoring of two magnitudes
  logic signed [19:0] givens_x;
  logic signed [19:0] givens_y;
  logic signed [19:0] givens_magnitude;
  logic               givens_quadrant_out;
  logic [15:0]        givens_direction_out;

  assign givens_x = givens_first ? magnitude[givens_slot][givens_step] : top[givens_slot];
  assign givens_y = magnitude[givens_slot][givens_row];

  logic                 givens_out_valid;
  logic [SLOT_BITS-1:0] givens_out_slot;
  logic [1:0]           givens_out_row;
  logic [1:0]           givens_out_step;

  // The sequencer grants a Givens operation one cycle before it starts. Each
  // tone has at most one in flight, since each needs the last one's result.
  sqrd_cordic_vec #(
    .QUADRANT (1'b0),
    .TAG_BITS (SLOT_BITS + 4),
    .LEAD     (1)
  ) givens (
    .clk       (clk),
    .reset     (reset),
    .ready     (givens_ready),
    .start     (givens_valid),
    .x_in      (givens_x),
    .y_in      (givens_y),
    .tag_in    ({givens_slot, givens_row, givens_step}),
    .done      (givens_out_valid),
    .tag_out   ({givens_out_slot, givens_out_row, givens_out_step}),
    .magnitude (givens_magnitude),
    .quadrant  (givens_quadrant_out),
    .direction (givens_direction_out)
  );

  // Round the diagonal values
  logic signed [15:0] phase_rounded;
  logic               phase_saturated;
  logic signed [15:0] givens_rounded;
  logic               givens_saturated;

  sqrd_round phase_round (
    .value     (phase_magnitude),
    .rounded   (phase_rounded),
    .saturated (phase_saturated)
  );

  sqrd_round givens_round (
    .value     (givens_magnitude),
    .rounded   (givens_rounded),
    .saturated (givens_saturated)
  );

  // Capture the results
  always_ff @(posedge clk) begin
    if (phase_out_valid) begin
      magnitude[phase_out_slot][phase_out_row]       <= phase_magnitude;
      phase_quadrant[phase_out_slot][phase_out_row]  <= phase_quadrant_out;
      phase_direction[phase_out_slot][phase_out_row] <= phase_direction_out;
    end
    if (givens_out_valid) begin
      top[givens_out_slot]                              <= givens_magnitude;
      givens_direction[givens_out_slot][givens_out_row] <= givens_direction_out;
    end
    if (phase_out_valid && (phase_out_step == 2'd3)) begin
      diagonal[phase_out_slot][3] <= phase_rounded;
    end
    if (givens_out_valid && (givens_out_row == 2'd3)) begin
      diagonal[givens_out_slot][givens_out_step] <= givens_rounded;
    end
  end

  // Track which results are ready
  for (genvar s = 0; s < TONES; s++) begin : status
    logic phase_here;
    logic givens_here;

    assign phase_here  = phase_out_valid && (phase_out_slot == SLOT_BITS'(s));
    assign givens_here = givens_out_valid && (givens_out_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (reset || slot_clear[s]) begin
        phase_done[s]         <= '0;
        givens_done[s]        <= '0;
        top_done[s]           <= 1'b0;
        diagonal_saturated[s] <= 1'b0;
      end else begin
        if (phase_here) begin
          phase_done[s][phase_out_row] <= 1'b1;
        end
        if (givens_here) begin
          givens_done[s][givens_out_row] <= 1'b1;
          top_done[s]                    <= 1'b1;
        end
        if ((phase_here && (phase_out_step == 2'd3) && phase_saturated)
            || (givens_here && (givens_out_row == 2'd3) && givens_saturated)) begin
          diagonal_saturated[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (phase_here) begin
        phase_done_step[s][phase_out_row] <= phase_out_step;
      end
      if (givens_here) begin
        givens_done_step[s][givens_out_row] <= givens_out_step;
        top_done_step[s]                    <= givens_out_step;
        top_done_row[s]                     <= givens_out_row;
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
