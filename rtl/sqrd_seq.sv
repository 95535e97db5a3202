// Tile sequencer

module sqrd_seq #(
  parameter int TONES = 2,
  parameter int SLOT_BITS = 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        capture_valid,
  input  logic                        capture_sop,
  input  logic [16:0]                 capture_header,
  output logic                        load_valid,
  output logic [SLOT_BITS-1:0]        load_slot,
  output logic [3:0]                  load_column,
  output logic [TONES-1:0]            slot_clear,
  output logic [TONES-1:0][16:0]      header,
  input  logic [TONES-1:0][2:0]       pivot_count,
  input  logic [TONES-1:0][3:0][1:0]  order,
  input  logic [TONES-1:0][3:0]       phase_done,
  input  logic [TONES-1:0][3:0][1:0]  phase_done_step,
  input  logic [TONES-1:0][3:0]       givens_done,
  input  logic [TONES-1:0][3:0][1:0]  givens_done_step,
  input  logic [TONES-1:0]            top_done,
  input  logic [TONES-1:0][1:0]       top_done_step,
  input  logic [TONES-1:0][1:0]       top_done_row,
  output logic [SLOT_BITS-1:0]        read_a_slot,
  output logic [3:0]                  read_a_column,
  output logic [SLOT_BITS-1:0]        read_b_slot,
  output logic [3:0][3:0]             read_b_column,
  output logic                        phase_valid,
  output logic [SLOT_BITS-1:0]        phase_slot,
  output logic [1:0]                  phase_row,
  output logic [1:0]                  phase_step,
  output logic                        givens_valid,
  output logic [SLOT_BITS-1:0]        givens_slot,
  output logic [1:0]                  givens_row,
  output logic                        givens_first,
  output logic [1:0]                  givens_step,
  output logic                        initial_valid,
  output logic [SLOT_BITS-1:0]        initial_slot,
  output logic [1:0]                  initial_row,
  output logic [1:0]                  initial_column,
  output logic                        initial_first,
  output logic                        initial_last,
  output logic [SLOT_BITS-1:0]        lookup_slot,
  output logic                        lookup_pair,
  output logic [1:0]                  lookup_row_a,
  output logic [1:0]                  lookup_row_b,
  input  logic                        lookup_quadrant_a,
  input  logic [15:0]                 lookup_direction_a,
  input  logic                        lookup_quadrant_b,
  input  logic [15:0]                 lookup_direction_b,
  output logic                        rotate_valid,
  output logic [SLOT_BITS+11:0]       rotate_tag,
  output logic                        rotate_pair,
  output logic [1:0]                  rotate_row_a,
  output logic [1:0]                  rotate_row_b,
  output logic                        rotate_quadrant_a,
  output logic [15:0]                 rotate_direction_a,
  output logic                        rotate_quadrant_b,
  output logic [15:0]                 rotate_direction_b,
  input  logic                        result_valid,
  input  logic [SLOT_BITS+11:0]       result_tag,
  input  logic                        ahead_valid,
  input  logic [SLOT_BITS+11:0]       ahead_tag,
  output logic                        write_valid,
  output logic [SLOT_BITS-1:0]        write_slot,
  output logic [3:0]                  write_column,
  output logic                        write_pair,
  output logic [1:0]                  write_row_a,
  output logic                        write_b_enable,
  output logic [1:0]                  write_row_b,
  output logic                        write_final,
  output logic                        write_square,
  output logic [TONES-1:0]            slot_finished,
  input  logic [TONES-1:0]            drain_start,
  input  logic [TONES-1:0]            drain_done,
  input  logic                        drain_request,
  input  logic [SLOT_BITS-1:0]        drain_slot,
  input  logic [3:0][3:0]             drain_column,
  output logic                        drain_grant
);

  // Capture packets into a free slot
  logic [TONES-1:0]     slot_free;
  logic                 load_active;
  logic                 found;
  logic [SLOT_BITS-1:0] found_slot;
  logic [TONES-1:0]     load_done;
  logic [TONES-1:0]     columns_loaded;

  always_comb begin
    found      = 1'b0;
    found_slot = '0;
    for (int s = TONES - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        found      = 1'b1;
        found_slot = SLOT_BITS'(s);
      end
    end
  end

  assign load_valid = capture_valid && !capture_sop && load_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
    end else if (capture_valid && capture_sop) begin
      load_active <= found;
    end else if (load_valid && (load_column == 4'd15)) begin
      load_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && capture_sop) begin
      load_slot   <= found_slot;
      load_column <= 4'd0;
    end else if (load_valid) begin
      load_column <= load_column + 4'd1;
    end
  end

  for (genvar s = 0; s < TONES; s++) begin : capture
    assign slot_clear[s]     = capture_valid && capture_sop && found && (found_slot == SLOT_BITS'(s));
    assign load_done[s]      = load_valid && (load_column == 4'd15) && (load_slot == SLOT_BITS'(s));
    assign columns_loaded[s] = load_active && (load_slot == SLOT_BITS'(s)) && (load_column >= 4'd4);

    // Keep the batch, tone and last-tone fields of the header
    always_ff @(posedge clk) begin
      if (slot_clear[s]) begin
        header[s] <= {capture_header[16], 2'b00, capture_header[13:0]};
      end
    end
  end

  // Tone slots
  logic [TONES-1:0]      initial_request;
  logic [TONES-1:0][1:0] slot_initial_row;
  logic [TONES-1:0][1:0] slot_initial_column;
  logic [TONES-1:0]      slot_initial_first;
  logic [TONES-1:0]      slot_initial_last;
  logic [TONES-1:0]      initial_grant;
  logic [TONES-1:0]      phase_request;
  logic [TONES-1:0][1:0] slot_phase_row;
  logic [TONES-1:0][1:0] slot_phase_column;
  logic [TONES-1:0][1:0] slot_phase_step;
  logic [TONES-1:0]      phase_grant;
  logic [TONES-1:0]      givens_request;
  logic [TONES-1:0][1:0] slot_givens_row;
  logic [TONES-1:0]      slot_givens_first;
  logic [TONES-1:0][1:0] slot_givens_step;
  logic [TONES-1:0]      givens_grant;
  logic [TONES-1:0]      rotate_request;
  logic [TONES-1:0]      slot_rotate_pair;
  logic [TONES-1:0][1:0] slot_rotate_row_a;
  logic [TONES-1:0][1:0] slot_rotate_row_b;
  logic [TONES-1:0]      slot_rotate_b_enable;
  logic [TONES-1:0][3:0] slot_rotate_column;
  logic [TONES-1:0]      slot_rotate_final;
  logic [TONES-1:0]      slot_rotate_square;
  logic [TONES-1:0]      rotate_grant;

  for (genvar s = 0; s < TONES; s++) begin : slot
    sqrd_slot #(
      .SLOT      (s),
      .SLOT_BITS (SLOT_BITS)
    ) sequencer (
      .clk              (clk),
      .reset            (reset),
      .load_start       (slot_clear[s]),
      .columns_loaded   (columns_loaded[s]),
      .load_done        (load_done[s]),
      .drain_start      (drain_start[s]),
      .drain_done       (drain_done[s]),
      .free             (slot_free[s]),
      .finished         (slot_finished[s]),
      .pivot_count      (pivot_count[s]),
      .order            (order[s]),
      .phase_done       (phase_done[s]),
      .phase_done_step  (phase_done_step[s]),
      .givens_done      (givens_done[s]),
      .givens_done_step (givens_done_step[s]),
      .top_done         (top_done[s]),
      .top_done_step    (top_done_step[s]),
      .top_done_row     (top_done_row[s]),
      .initial_request  (initial_request[s]),
      .initial_row      (slot_initial_row[s]),
      .initial_column   (slot_initial_column[s]),
      .initial_first    (slot_initial_first[s]),
      .initial_last     (slot_initial_last[s]),
      .initial_grant    (initial_grant[s]),
      .phase_request    (phase_request[s]),
      .phase_row        (slot_phase_row[s]),
      .phase_column     (slot_phase_column[s]),
      .phase_step       (slot_phase_step[s]),
      .phase_grant      (phase_grant[s]),
      .givens_request   (givens_request[s]),
      .givens_row       (slot_givens_row[s]),
      .givens_first     (slot_givens_first[s]),
      .givens_step      (slot_givens_step[s]),
      .givens_grant     (givens_grant[s]),
      .rotate_request   (rotate_request[s]),
      .rotate_pair      (slot_rotate_pair[s]),
      .rotate_row_a     (slot_rotate_row_a[s]),
      .rotate_row_b     (slot_rotate_row_b[s]),
      .rotate_b_enable  (slot_rotate_b_enable[s]),
      .rotate_column    (slot_rotate_column[s]),
      .rotate_final     (slot_rotate_final[s]),
      .rotate_square    (slot_rotate_square[s]),
      .rotate_grant     (rotate_grant[s]),
      .write_valid      (write_valid),
      .write_slot       (write_slot),
      .write_column     (write_column),
      .write_row_a      (write_row_a),
      .write_b_enable   (write_b_enable),
      .write_row_b      (write_row_b)
    );
  end

  // Grant port B: phase reads first, then the drain, then initial norm reads
  logic                 phase_any;
  logic [SLOT_BITS-1:0] phase_pick;
  logic                 initial_any;
  logic [SLOT_BITS-1:0] initial_pick;
  logic                 square_landing;

  // An initial read must not reach the squarer in the cycle a norm update does
  assign square_landing = ahead_valid && ahead_tag[0];

  always_comb begin
    phase_any    = 1'b0;
    phase_pick   = '0;
    initial_any  = 1'b0;
    initial_pick = '0;
    for (int s = TONES - 1; s >= 0; s--) begin
      if (phase_request[s]) begin
        phase_any  = 1'b1;
        phase_pick = SLOT_BITS'(s);
      end
      if (initial_request[s]) begin
        initial_any  = 1'b1;
        initial_pick = SLOT_BITS'(s);
      end
    end
  end

  assign drain_grant = !phase_any && drain_request;

  for (genvar s = 0; s < TONES; s++) begin : port_b_grant
    assign phase_grant[s]   = phase_any && (phase_pick == SLOT_BITS'(s));
    assign initial_grant[s] = !phase_any && !drain_request && initial_any && !square_landing
                           && (initial_pick == SLOT_BITS'(s));
  end

  // Register the port B access
  logic                 phase_issue;
  logic [1:0]           phase_issue_row;
  logic [1:0]           phase_issue_step;
  logic                 initial_issue;
  logic [1:0]           initial_issue_row;
  logic [1:0]           initial_issue_column;
  logic                 initial_issue_first;
  logic                 initial_issue_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_issue   <= 1'b0;
      initial_issue <= 1'b0;
      phase_valid   <= 1'b0;
      initial_valid <= 1'b0;
    end else begin
      phase_issue   <= phase_any;
      initial_issue <= |initial_grant;
      phase_valid   <= phase_issue;
      initial_valid <= initial_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_any) begin
      read_b_slot                                     <= phase_pick;
      read_b_column[slot_phase_row[phase_pick]]       <= {2'b00, slot_phase_column[phase_pick]};
      phase_issue_row                                 <= slot_phase_row[phase_pick];
      phase_issue_step                                <= slot_phase_step[phase_pick];
    end else if (drain_request) begin
      read_b_slot   <= drain_slot;
      read_b_column <= drain_column;
    end else begin
      read_b_slot                                      <= initial_pick;
      read_b_column[slot_initial_row[initial_pick]]    <= {2'b00, slot_initial_column[initial_pick]};
      initial_issue_row                                <= slot_initial_row[initial_pick];
      initial_issue_column                             <= slot_initial_column[initial_pick];
      initial_issue_first                              <= slot_initial_first[initial_pick];
      initial_issue_last                               <= slot_initial_last[initial_pick];
    end
    phase_slot     <= read_b_slot;
    phase_row      <= phase_issue_row;
    phase_step     <= phase_issue_step;
    initial_slot   <= read_b_slot;
    initial_row    <= initial_issue_row;
    initial_column <= initial_issue_column;
    initial_first  <= initial_issue_first;
    initial_last   <= initial_issue_last;
  end

  // Grant the shared vectoring pipeline to a Givens operation. A phase word
  // starting now leaves the quadrant stage just as this grant would enter, so
  // the Givens operation waits a cycle and the pivot loop never does.
  logic                 givens_any;
  logic [SLOT_BITS-1:0] givens_pick;

  always_comb begin
    givens_any  = 1'b0;
    givens_pick = '0;
    for (int s = TONES - 1; s >= 0; s--) begin
      if (givens_request[s] && !phase_valid) begin
        givens_any  = 1'b1;
        givens_pick = SLOT_BITS'(s);
      end
    end
  end

  for (genvar s = 0; s < TONES; s++) begin : givens_arbiter
    assign givens_grant[s] = givens_any && (givens_pick == SLOT_BITS'(s));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      givens_valid <= 1'b0;
    end else begin
      givens_valid <= givens_any;
    end
  end

  always_ff @(posedge clk) begin
    givens_slot  <= givens_pick;
    givens_row   <= slot_givens_row[givens_pick];
    givens_first <= slot_givens_first[givens_pick];
    givens_step  <= slot_givens_step[givens_pick];
  end

  // Grant the rotation pipelines round robin
  logic [SLOT_BITS-1:0] rotate_last;
  logic                 rotate_any;
  logic [SLOT_BITS-1:0] rotate_pick;

  always_comb begin
    rotate_any  = 1'b0;
    rotate_pick = '0;
    for (int offset = TONES; offset >= 1; offset--) begin
      if (rotate_request[(int'(rotate_last) + offset) % TONES]) begin
        rotate_any  = 1'b1;
        rotate_pick = SLOT_BITS'((int'(rotate_last) + offset) % TONES);
      end
    end
  end

  for (genvar s = 0; s < TONES; s++) begin : rotate_arbiter
    assign rotate_grant[s] = rotate_any && (rotate_pick == SLOT_BITS'(s));
  end

  // Register the rotation issue
  logic                  issue_valid;
  logic [SLOT_BITS+11:0] issue_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid  <= 1'b0;
      rotate_valid <= 1'b0;
      rotate_last  <= '0;
    end else begin
      issue_valid  <= rotate_any;
      rotate_valid <= issue_valid;
      if (rotate_any) begin
        rotate_last <= rotate_pick;
      end
    end
  end

  // Tag fields: slot, column, pair, row a, row b, b enable, final, square
  always_ff @(posedge clk) begin
    issue_tag <= {rotate_pick,
                  slot_rotate_column[rotate_pick],
                  slot_rotate_pair[rotate_pick],
                  slot_rotate_row_a[rotate_pick],
                  slot_rotate_row_b[rotate_pick],
                  slot_rotate_b_enable[rotate_pick],
                  slot_rotate_final[rotate_pick],
                  slot_rotate_square[rotate_pick]};
  end

  assign read_a_slot   = issue_tag[SLOT_BITS+11:12];
  assign read_a_column = issue_tag[11:8];
  assign lookup_slot   = issue_tag[SLOT_BITS+11:12];
  assign lookup_pair   = issue_tag[7];
  assign lookup_row_a  = issue_tag[6:5];
  assign lookup_row_b  = issue_tag[4:3];

  // Register the operands' angles beside the read data
  always_ff @(posedge clk) begin
    rotate_tag         <= issue_tag;
    rotate_quadrant_a  <= lookup_quadrant_a;
    rotate_direction_a <= lookup_direction_a;
    rotate_quadrant_b  <= lookup_quadrant_b;
    rotate_direction_b <= lookup_direction_b;
  end

  assign rotate_pair  = rotate_tag[7];
  assign rotate_row_a = rotate_tag[6:5];
  assign rotate_row_b = rotate_tag[4:3];

  // Decode the finished rotation
  assign write_valid    = result_valid;
  assign write_slot     = result_tag[SLOT_BITS+11:12];
  assign write_column   = result_tag[11:8];
  assign write_pair     = result_tag[7];
  assign write_row_a    = result_tag[6:5];
  assign write_row_b    = result_tag[4:3];
  assign write_b_enable = result_tag[2];
  assign write_final    = result_tag[1];
  assign write_square   = result_valid && result_tag[0];

endmodule
