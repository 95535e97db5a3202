// Sorted QR tile

module sqrd_tile #(
  parameter int TONES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         chain_in_valid,
  input  logic         chain_in_sop,
  input  logic [2:0]   chain_in_hop,
  input  logic [127:0] chain_in_data,
  output logic         chain_out_valid,
  output logic         chain_out_sop,
  output logic [2:0]   chain_out_hop,
  output logic [127:0] chain_out_data,
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  input  logic         res_ready,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLOT_BITS = (TONES > 1) ? $clog2(TONES) : 1;
  localparam int TAG_BITS  = SLOT_BITS + 12;

  // Scan chains are stitched by the flow
  assign scan_out = 4'b0000;

  // Reset pipeline
  logic reset_delay;
  logic reset;

  always_ff @(posedge clk) begin
    reset_delay <= rst_n;
    reset       <= !reset_delay;
  end

  // Chain register, with the hop count and forward flag formed ahead of it
  logic capture_valid;
  logic capture_sop;

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_out_valid <= 1'b0;
      capture_valid   <= 1'b0;
    end else begin
      chain_out_valid <= chain_in_valid && (chain_in_hop != 3'd0);
      capture_valid   <= chain_in_valid && (chain_in_hop == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    chain_out_sop  <= chain_in_sop;
    chain_out_hop  <= chain_in_hop - 3'd1;
    chain_out_data <= chain_in_data;
    capture_sop    <= chain_in_sop;
  end

  // Sequencer
  logic                        load_valid;
  logic [SLOT_BITS-1:0]        load_slot;
  logic [3:0]                  load_column;
  logic [TONES-1:0]            slot_clear;
  logic [TONES-1:0][16:0]      header;
  logic [TONES-1:0][2:0]       pivot_count;
  logic [TONES-1:0][3:0][1:0]  order;
  logic [TONES-1:0][3:0]       phase_done;
  logic [TONES-1:0][3:0][1:0]  phase_done_step;
  logic [TONES-1:0][3:0]       givens_done;
  logic [TONES-1:0][3:0][1:0]  givens_done_step;
  logic [TONES-1:0]            top_done;
  logic [TONES-1:0][1:0]       top_done_step;
  logic [TONES-1:0][1:0]       top_done_row;
  logic [TONES-1:0][3:0][15:0] diagonal;
  logic [TONES-1:0]            diagonal_saturated;
  logic [SLOT_BITS-1:0]        read_a_slot;
  logic [3:0]                  read_a_column;
  logic [3:0][39:0]            read_a_data;
  logic [SLOT_BITS-1:0]        read_b_slot;
  logic [3:0][3:0]             read_b_column;
  logic [3:0][39:0]            read_b_data;
  logic                        phase_valid;
  logic [SLOT_BITS-1:0]        phase_slot;
  logic [1:0]                  phase_row;
  logic [1:0]                  phase_step;
  logic                        givens_valid;
  logic [SLOT_BITS-1:0]        givens_slot;
  logic [1:0]                  givens_row;
  logic                        givens_first;
  logic [1:0]                  givens_step;
  logic                        initial_valid;
  logic [SLOT_BITS-1:0]        initial_slot;
  logic [1:0]                  initial_row;
  logic [1:0]                  initial_column;
  logic                        initial_first;
  logic                        initial_last;
  logic [SLOT_BITS-1:0]        lookup_slot;
  logic                        lookup_pair;
  logic [1:0]                  lookup_row_a;
  logic [1:0]                  lookup_row_b;
  logic                        lookup_quadrant_a;
  logic [15:0]                 lookup_direction_a;
  logic                        lookup_quadrant_b;
  logic [15:0]                 lookup_direction_b;
  logic                        rotate_valid;
  logic [TAG_BITS-1:0]         rotate_tag;
  logic                        rotate_pair;
  logic [1:0]                  rotate_row_a;
  logic [1:0]                  rotate_row_b;
  logic                        rotate_quadrant_a;
  logic [15:0]                 rotate_direction_a;
  logic                        rotate_quadrant_b;
  logic [15:0]                 rotate_direction_b;
  logic                        result_valid;
  logic [TAG_BITS-1:0]         result_tag;
  logic                        ahead_valid;
  logic [TAG_BITS-1:0]         ahead_tag;
  logic signed [19:0]          first_x;
  logic signed [19:0]          first_y;
  logic signed [19:0]          second_x;
  logic signed [19:0]          second_y;
  logic                        write_valid;
  logic [SLOT_BITS-1:0]        write_slot;
  logic [3:0]                  write_column;
  logic                        write_pair;
  logic [1:0]                  write_row_a;
  logic                        write_b_enable;
  logic [1:0]                  write_row_b;
  logic                        write_final;
  logic                        write_square;
  logic [TONES-1:0]            slot_finished;
  logic [TONES-1:0]            drain_start;
  logic [TONES-1:0]            drain_done;
  logic                        drain_request;
  logic [SLOT_BITS-1:0]        drain_slot;
  logic [3:0][3:0]             drain_column;
  logic                        drain_grant;

  sqrd_seq #(
    .TONES     (TONES),
    .SLOT_BITS (SLOT_BITS)
  ) seq (
    .clk                (clk),
    .reset              (reset),
    .capture_valid      (capture_valid),
    .capture_sop        (capture_sop),
    .capture_header     (chain_out_data[16:0]),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_column        (load_column),
    .slot_clear         (slot_clear),
    .header             (header),
    .pivot_count        (pivot_count),
    .order              (order),
    .phase_done         (phase_done),
    .phase_done_step    (phase_done_step),
    .givens_done        (givens_done),
    .givens_done_step   (givens_done_step),
    .top_done           (top_done),
    .top_done_step      (top_done_step),
    .top_done_row       (top_done_row),
    .read_a_slot        (read_a_slot),
    .read_a_column      (read_a_column),
    .read_b_slot        (read_b_slot),
    .read_b_column      (read_b_column),
    .phase_valid        (phase_valid),
    .phase_slot         (phase_slot),
    .phase_row          (phase_row),
    .phase_step         (phase_step),
    .givens_valid       (givens_valid),
    .givens_slot        (givens_slot),
    .givens_row         (givens_row),
    .givens_first       (givens_first),
    .givens_step        (givens_step),
    .initial_valid      (initial_valid),
    .initial_slot       (initial_slot),
    .initial_row        (initial_row),
    .initial_column     (initial_column),
    .initial_first      (initial_first),
    .initial_last       (initial_last),
    .lookup_slot        (lookup_slot),
    .lookup_pair        (lookup_pair),
    .lookup_row_a       (lookup_row_a),
    .lookup_row_b       (lookup_row_b),
    .lookup_quadrant_a  (lookup_quadrant_a),
    .lookup_direction_a (lookup_direction_a),
    .lookup_quadrant_b  (lookup_quadrant_b),
    .lookup_direction_b (lookup_direction_b),
    .rotate_valid       (rotate_valid),
    .rotate_tag         (rotate_tag),
    .rotate_pair        (rotate_pair),
    .rotate_row_a       (rotate_row_a),
    .rotate_row_b       (rotate_row_b),
    .rotate_quadrant_a  (rotate_quadrant_a),
    .rotate_direction_a (rotate_direction_a),
    .rotate_quadrant_b  (rotate_quadrant_b),
    .rotate_direction_b (rotate_direction_b),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .ahead_valid        (ahead_valid),
    .ahead_tag          (ahead_tag),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_column       (write_column),
    .write_pair         (write_pair),
    .write_row_a        (write_row_a),
    .write_b_enable     (write_b_enable),
    .write_row_b        (write_row_b),
    .write_final        (write_final),
    .write_square       (write_square),
    .slot_finished      (slot_finished),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .drain_request      (drain_request),
    .drain_slot         (drain_slot),
    .drain_column       (drain_column),
    .drain_grant        (drain_grant)
  );

  // Working register file
  sqrd_wrf #(
    .TONES     (TONES),
    .SLOT_BITS (SLOT_BITS)
  ) wrf (
    .clk            (clk),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_column    (load_column),
    .load_data      (chain_out_data),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_column   (write_column),
    .write_pair     (write_pair),
    .write_row_a    (write_row_a),
    .write_b_enable (write_b_enable),
    .write_row_b    (write_row_b),
    .first_x        (first_x),
    .first_y        (first_y),
    .second_x       (second_x),
    .second_y       (second_y),
    .read_a_slot    (read_a_slot),
    .read_a_column  (read_a_column),
    .read_a_data    (read_a_data),
    .read_b_slot    (read_b_slot),
    .read_b_column  (read_b_column),
    .read_b_data    (read_b_data)
  );

  // Rotation unit
  sqrd_rot #(
    .TAG_BITS (TAG_BITS),
    .AHEAD    (2)
  ) rot (
    .clk         (clk),
    .reset       (reset),
    .in_valid    (rotate_valid),
    .in_tag      (rotate_tag),
    .in_pair     (rotate_pair),
    .in_row_a    (rotate_row_a),
    .in_row_b    (rotate_row_b),
    .quadrant_a  (rotate_quadrant_a),
    .direction_a (rotate_direction_a),
    .quadrant_b  (rotate_quadrant_b),
    .direction_b (rotate_direction_b),
    .row_data    (read_a_data),
    .out_valid   (result_valid),
    .out_tag     (result_tag),
    .first_x     (first_x),
    .first_y     (first_y),
    .second_x    (second_x),
    .second_y    (second_y),
    .ahead_valid (ahead_valid),
    .ahead_tag   (ahead_tag)
  );

  // Boundary unit
  sqrd_bnd #(
    .TONES     (TONES),
    .SLOT_BITS (SLOT_BITS)
  ) bnd (
    .clk                (clk),
    .reset              (reset),
    .slot_clear         (slot_clear),
    .phase_valid        (phase_valid),
    .phase_slot         (phase_slot),
    .phase_row          (phase_row),
    .phase_step         (phase_step),
    .read_b_data        (read_b_data),
    .givens_valid       (givens_valid),
    .givens_slot        (givens_slot),
    .givens_row         (givens_row),
    .givens_first       (givens_first),
    .givens_step        (givens_step),
    .lookup_slot        (lookup_slot),
    .lookup_pair        (lookup_pair),
    .lookup_row_a       (lookup_row_a),
    .lookup_row_b       (lookup_row_b),
    .lookup_quadrant_a  (lookup_quadrant_a),
    .lookup_direction_a (lookup_direction_a),
    .lookup_quadrant_b  (lookup_quadrant_b),
    .lookup_direction_b (lookup_direction_b),
    .phase_done         (phase_done),
    .phase_done_step    (phase_done_step),
    .givens_done        (givens_done),
    .givens_done_step   (givens_done_step),
    .top_done           (top_done),
    .top_done_step      (top_done_step),
    .top_done_row       (top_done_row),
    .diagonal           (diagonal),
    .diagonal_saturated (diagonal_saturated)
  );

  // Norm and pivot unit
  logic [39:0] initial_word;

  assign initial_word = read_b_data[initial_row];

  sqrd_npv #(
    .TONES     (TONES),
    .SLOT_BITS (SLOT_BITS)
  ) npv (
    .clk               (clk),
    .reset             (reset),
    .slot_clear        (slot_clear),
    .update_valid      (write_square),
    .update_slot       (write_slot),
    .update_column     (write_column[1:0]),
    .update_real       (first_x),
    .update_imaginary  (second_x),
    .initial_valid     (initial_valid),
    .initial_slot      (initial_slot),
    .initial_column    (initial_column),
    .initial_first     (initial_first),
    .initial_last      (initial_last),
    .initial_real      (initial_word[19:0]),
    .initial_imaginary (initial_word[39:20]),
    .order             (order),
    .pivot_count       (pivot_count)
  );

  // Output formatter
  sqrd_ofmt #(
    .TONES     (TONES),
    .SLOT_BITS (SLOT_BITS)
  ) ofmt (
    .clk                (clk),
    .reset              (reset),
    .slot_clear         (slot_clear),
    .slot_finished      (slot_finished),
    .drain_start        (drain_start),
    .drain_done         (drain_done),
    .header             (header),
    .order              (order),
    .diagonal           (diagonal),
    .diagonal_saturated (diagonal_saturated),
    .result_valid       (write_valid),
    .result_slot        (write_slot),
    .result_column      (write_column),
    .result_row         (write_row_a),
    .result_final       (write_final),
    .result_pair        (write_pair),
    .first_x            (first_x),
    .first_y            (first_y),
    .second_x           (second_x),
    .read_request       (drain_request),
    .read_slot          (drain_slot),
    .read_column        (drain_column),
    .read_grant         (drain_grant),
    .read_b_data        (read_b_data),
    .res_valid          (res_valid),
    .res_last           (res_last),
    .res_data           (res_data),
    .res_ready          (res_ready)
  );

endmodule
