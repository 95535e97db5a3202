// Norm and pivot unit

module sqrd_npv #(
  parameter int TONES = 2,
  parameter int SLOT_BITS = 1
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [TONES-1:0]           slot_clear,
  input  logic                       update_valid,
  input  logic [SLOT_BITS-1:0]       update_slot,
  input  logic [1:0]                 update_column,
  input  logic signed [19:0]         update_real,
  input  logic signed [19:0]         update_imaginary,
  input  logic                       initial_valid,
  input  logic [SLOT_BITS-1:0]       initial_slot,
  input  logic [1:0]                 initial_column,
  input  logic                       initial_first,
  input  logic                       initial_last,
  input  logic signed [19:0]         initial_real,
  input  logic signed [19:0]         initial_imaginary,
  output logic [TONES-1:0][3:0][1:0] order,
  output logic [TONES-1:0][2:0]      pivot_count
);

  localparam logic [1:0] MODE_FIRST  = 2'd0;
  localparam logic [1:0] MODE_ADD    = 2'd1;
  localparam logic [1:0] MODE_UPDATE = 2'd2;

  // Choose the squarer input
  logic signed [19:0] square_real;
  logic signed [19:0] square_imaginary;
  logic [33:0]        square;

  assign square_real      = update_valid ? update_real : initial_real;
  assign square_imaginary = update_valid ? update_imaginary : initial_imaginary;

  sqrd_square squarer (
    .clk            (clk),
    .real_part      (square_real),
    .imaginary_part (square_imaginary),
    .square         (square)
  );

  // Carry the request through the squarer
  logic [1:0]           square_valid;
  logic [SLOT_BITS-1:0] square_slot [0:1];
  logic [1:0]           square_column [0:1];
  logic [1:0]           square_mode [0:1];
  logic [1:0]           square_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= '0;
    end else begin
      square_valid <= {square_valid[0], update_valid || initial_valid};
    end
  end

  always_ff @(posedge clk) begin
    square_slot[0]   <= update_valid ? update_slot : initial_slot;
    square_column[0] <= update_valid ? update_column : initial_column;
    if (update_valid) begin
      square_mode[0] <= MODE_UPDATE;
    end else if (initial_first) begin
      square_mode[0] <= MODE_FIRST;
    end else begin
      square_mode[0] <= MODE_ADD;
    end
    square_last[0]   <= !update_valid && initial_last;
    square_slot[1]   <= square_slot[0];
    square_column[1] <= square_column[0];
    square_mode[1]   <= square_mode[0];
    square_last[1]   <= square_last[0];
  end

  // Norms and column sets per slot
  logic [33:0]            norm [0:TONES-1][0:3];
  logic [TONES-1:0][3:0]  remaining;
  logic [TONES-1:0][3:0]  pending;

  logic                 ready_valid;
  logic [SLOT_BITS-1:0] ready_slot;
  logic [1:0]           ready_column;
  logic [1:0]           ready_mode;
  logic                 ready_last;
  logic [33:0]          ready_norm;
  logic [34:0]          difference;

  assign ready_valid  = square_valid[1];
  assign ready_slot   = square_slot[1];
  assign ready_column = square_column[1];
  assign ready_mode   = square_mode[1];
  assign ready_last   = square_last[1];

  // Decode the norm select a cycle ahead, one bit per slot and column, so
  // that the read-modify-write below starts from a register instead of a
  // binary decode that fans out to every norm bit.
  logic [TONES-1:0][3:0] ready_select;

  always_ff @(posedge clk) begin
    for (int s = 0; s < TONES; s++) begin
      for (int c = 0; c < 4; c++) begin
        ready_select[s][c] <= (square_slot[0] == SLOT_BITS'(s)) && (square_column[0] == 2'(c));
      end
    end
  end

  // Read the selected norm
  always_comb begin
    ready_norm = '0;
    for (int s = 0; s < TONES; s++) begin
      for (int c = 0; c < 4; c++) begin
        ready_norm = ready_norm | (norm[s][c] & {34{ready_select[s][c]}});
      end
    end
  end

  assign difference = {1'b0, ready_norm} - {1'b0, square};

  // Accumulate, or subtract and clamp at zero
  for (genvar s = 0; s < TONES; s++) begin : norm_slot
    for (genvar c = 0; c < 4; c++) begin : norm_column
      always_ff @(posedge clk) begin
        if (ready_valid && ready_select[s][c]) begin
          case (ready_mode)
            MODE_FIRST: norm[s][c] <= square;
            MODE_ADD:   norm[s][c] <= ready_norm + square;
            default:    norm[s][c] <= difference[34] ? '0 : difference[33:0];
          endcase
        end
      end
    end
  end

  // Request a compare after the last square of a step
  logic                 compare_valid;
  logic [SLOT_BITS-1:0] compare_slot;
  logic [3:0]           pending_after;

  assign pending_after = pending[ready_slot] & ~(4'b0001 << ready_column);

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= ready_valid
                    && (ready_last || ((ready_mode == MODE_UPDATE)
                                       && pending[ready_slot][ready_column]
                                       && (pending_after == '0)));
    end
    compare_slot <= ready_slot;
  end

  // Find the least remaining norm, ties to the lowest index
  logic [3:0]  candidates;
  logic [33:0] compare_norm [0:3];
  logic [3:0]  winner;
  logic [1:0]  pivot;

  assign candidates = remaining[compare_slot];

  for (genvar j = 0; j < 4; j++) begin : candidate
    assign compare_norm[j] = norm[compare_slot][j];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = candidates[i];
      for (int j = 0; j < 4; j++) begin
        if ((j < i) && candidates[j] && !(compare_norm[i] < compare_norm[j])) begin
          winner[i] = 1'b0;
        end
        if ((j > i) && candidates[j] && (compare_norm[j] < compare_norm[i])) begin
          winner[i] = 1'b0;
        end
      end
    end
    pivot = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (winner[i]) begin
        pivot = 2'(i);
      end
    end
  end

  // Record the pivot and the columns still to update
  for (genvar s = 0; s < TONES; s++) begin : slot
    logic comparing;
    logic updating;

    assign comparing = compare_valid && (compare_slot == SLOT_BITS'(s));
    assign updating  = ready_valid && (ready_mode == MODE_UPDATE) && (ready_slot == SLOT_BITS'(s));

    always_ff @(posedge clk) begin
      if (reset || slot_clear[s]) begin
        remaining[s]   <= 4'b1111;
        pending[s]     <= 4'b0000;
        pivot_count[s] <= 3'd0;
      end else if (comparing) begin
        remaining[s]   <= remaining[s] & ~(4'b0001 << pivot);
        pending[s]     <= remaining[s] & ~(4'b0001 << pivot);
        pivot_count[s] <= pivot_count[s] + 3'd1;
      end else if (updating) begin
        pending[s] <= pending_after;
      end
    end

    always_ff @(posedge clk) begin
      if (comparing) begin
        order[s][pivot_count[s][1:0]] <= pivot;
      end
    end
  end

endmodule
