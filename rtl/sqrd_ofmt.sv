// Output formatter

module sqrd_ofmt #(
  parameter int TONES = 2,
  parameter int SLOT_BITS = 1
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [TONES-1:0]            slot_clear,
  input  logic [TONES-1:0]            slot_finished,
  output logic [TONES-1:0]            drain_start,
  output logic [TONES-1:0]            drain_done,
  input  logic [TONES-1:0][16:0]      header,
  input  logic [TONES-1:0][3:0][1:0]  order,
  input  logic [TONES-1:0][3:0][15:0] diagonal,
  input  logic [TONES-1:0]            diagonal_saturated,
  input  logic                        result_valid,
  input  logic [SLOT_BITS-1:0]        result_slot,
  input  logic [3:0]                  result_column,
  input  logic [1:0]                  result_row,
  input  logic                        result_final,
  input  logic                        result_pair,
  input  logic signed [19:0]          first_x,
  input  logic signed [19:0]          first_y,
  input  logic signed [19:0]          second_x,
  output logic                        read_request,
  output logic [SLOT_BITS-1:0]        read_slot,
  output logic [3:0][3:0]             read_column,
  input  logic                        read_grant,
  input  logic [3:0][39:0]            read_b_data,
  output logic                        res_valid,
  output logic                        res_last,
  output logic [127:0]                res_data,
  input  logic                        res_ready
);

  // Drain steps: three R reads into the staging registers, then the 15 packet words
  localparam logic [4:0] STEP_HEADER = 5'd3;
  localparam logic [4:0] STEP_LAST   = 5'd17;

  // Record saturation as rows become final
  logic [TONES-1:0][2:0][3:0] column_saturated;
  logic [TONES-1:0][11:0]     symbol_saturated;
  logic signed [19:0]         final_i;
  logic signed [19:0]         final_q;
  logic                       final_i_saturated;
  logic                       final_q_saturated;

  assign final_i = first_x;
  assign final_q = result_pair ? second_x : first_y;

  sqrd_round final_i_round (
    .value     (final_i),
    .rounded   (),
    .saturated (final_i_saturated)
  );

  sqrd_round final_q_round (
    .value     (final_q),
    .rounded   (),
    .saturated (final_q_saturated)
  );

  for (genvar s = 0; s < TONES; s++) begin : flags
    logic hit;

    assign hit = result_valid && result_final && (result_slot == SLOT_BITS'(s))
              && (final_i_saturated || final_q_saturated);

    always_ff @(posedge clk) begin
      if (reset || slot_clear[s]) begin
        column_saturated[s] <= '0;
        symbol_saturated[s] <= '0;
      end else if (hit) begin
        if (result_column[3:2] == 2'b00) begin
          if (result_row != 2'd3) begin
            column_saturated[s][result_row][result_column[1:0]] <= 1'b1;
          end
        end else begin
          symbol_saturated[s][result_column - 4'd4] <= 1'b1;
        end
      end
    end
  end

  // Pick the next finished slot
  logic                 active;
  logic [SLOT_BITS-1:0] slot;
  logic [4:0]           step;
  logic                 found;
  logic [SLOT_BITS-1:0] found_slot;

  always_comb begin
    found      = 1'b0;
    found_slot = '0;
    for (int s = TONES - 1; s >= 0; s--) begin
      if (slot_finished[s]) begin
        found      = 1'b1;
        found_slot = SLOT_BITS'(s);
      end
    end
  end

  // Form the read addresses of each step
  logic [3:0] symbol_column;
  logic [1:0] order_1;
  logic [1:0] order_2;
  logic [1:0] order_3;

  assign order_1 = order[slot][1];
  assign order_2 = order[slot][2];
  assign order_3 = order[slot][3];

  // Symbol s is read at step s + 6, from column s + 4
  assign symbol_column = 4'(step - 5'd2);

  always_comb begin
    read_column = {4{symbol_column}};
    case (step)
      5'd0: begin
        read_column[0] = {2'b00, order_1};
        read_column[1] = {2'b00, order_2};
        read_column[2] = {2'b00, order_3};
      end
      5'd1: begin
        read_column[0] = {2'b00, order_2};
        read_column[1] = {2'b00, order_3};
      end
      5'd2: begin
        read_column[0] = {2'b00, order_3};
      end
      default: begin
      end
    endcase
  end

  // Issue one step per cycle, replaying from a word the buffer refused
  logic       stage_1_valid;
  logic [4:0] stage_1_step;
  logic       stage_2_valid;
  logic [4:0] stage_2_step;
  logic       needs_read;
  logic       refuse;
  logic       accept;
  logic       issue;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] full;

  assign needs_read   = (step < STEP_HEADER) || (step > STEP_HEADER + 5'd2);
  assign read_request = active && (step <= STEP_LAST) && needs_read && !refuse;
  assign read_slot    = slot;
  assign issue        = active && (step <= STEP_LAST) && !refuse && (!needs_read || read_grant);
  assign refuse       = stage_2_valid && (stage_2_step >= STEP_HEADER) && full[write_pointer];
  assign accept       = stage_2_valid && (stage_2_step >= STEP_HEADER) && !full[write_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      active        <= 1'b0;
      stage_1_valid <= 1'b0;
      stage_2_valid <= 1'b0;
    end else begin
      stage_1_valid <= issue;
      stage_2_valid <= stage_1_valid && !refuse;
      if (!active && found) begin
        active <= 1'b1;
      end else if (accept && (stage_2_step == STEP_LAST)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!active && found) begin
      slot <= found_slot;
      step <= 5'd0;
    end else if (refuse) begin
      step <= stage_2_step;
    end else if (issue) begin
      step <= step + 5'd1;
    end
    stage_1_step <= step;
    stage_2_step <= stage_1_step;
  end

  for (genvar s = 0; s < TONES; s++) begin : handshake
    assign drain_start[s] = !active && found && (found_slot == SLOT_BITS'(s));
    assign drain_done[s]  = accept && (stage_2_step == STEP_LAST) && (slot == SLOT_BITS'(s));
  end

  // Round the words read from the register file
  logic [3:0][31:0] rounded_word;

  for (genvar r = 0; r < 4; r++) begin : convert
    logic signed [15:0] rounded_i;
    logic signed [15:0] rounded_q;

    sqrd_round round_i (
      .value     (read_b_data[r][19:0]),
      .rounded   (rounded_i),
      .saturated ()
    );

    sqrd_round round_q (
      .value     (read_b_data[r][39:20]),
      .rounded   (rounded_q),
      .saturated ()
    );

    assign rounded_word[r] = {rounded_q, rounded_i};
  end

  // Stage the off-diagonal R values
  logic [31:0] r01;
  logic [31:0] r02;
  logic [31:0] r03;
  logic [31:0] r12;
  logic [31:0] r13;
  logic [31:0] r23;

  always_ff @(posedge clk) begin
    if (stage_2_valid && (stage_2_step == 5'd0)) begin
      r01 <= rounded_word[0];
      r12 <= rounded_word[1];
      r23 <= rounded_word[2];
    end
    if (stage_2_valid && (stage_2_step == 5'd1)) begin
      r02 <= rounded_word[0];
      r13 <= rounded_word[1];
    end
    if (stage_2_valid && (stage_2_step == 5'd2)) begin
      r03 <= rounded_word[0];
    end
  end

  // Assemble the packet word
  logic [13:0]  word_flags;
  logic [127:0] packet_word;

  assign word_flags[0] = diagonal_saturated[slot]
                      || column_saturated[slot][0][order_1]
                      || column_saturated[slot][0][order_2];
  assign word_flags[1] = column_saturated[slot][0][order_3]
                      || column_saturated[slot][1][order_2]
                      || column_saturated[slot][1][order_3]
                      || column_saturated[slot][2][order_3];
  assign word_flags[13:2] = symbol_saturated[slot];

  always_comb begin
    case (stage_2_step)
      STEP_HEADER: begin
        packet_word = {82'd0, word_flags, order_3, order_2, order_1, order[slot][0], 7'd0, header[slot]};
      end
      STEP_HEADER + 5'd1: begin
        packet_word = {r02, r01, diagonal[slot][3], diagonal[slot][2], diagonal[slot][1], diagonal[slot][0]};
      end
      STEP_HEADER + 5'd2: begin
        packet_word = {r23, r13, r12, r03};
      end
      default: begin
        packet_word = rounded_word;
      end
    endcase
  end

  // Two-entry output buffer
  logic [127:0] entry_data [0:1];
  logic [1:0]   entry_last;
  logic         take;

  assign take = full[read_pointer] && res_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data[write_pointer] <= packet_word;
      entry_last[write_pointer] <= (stage_2_step == STEP_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      full          <= 2'b00;
    end else begin
      if (accept) begin
        write_pointer <= !write_pointer;
      end
      if (take) begin
        read_pointer <= !read_pointer;
      end
      for (int e = 0; e < 2; e++) begin
        if (accept && (write_pointer == 1'(e))) begin
          full[e] <= 1'b1;
        end else if (take && (read_pointer == 1'(e))) begin
          full[e] <= 1'b0;
        end
      end
    end
  end

  assign res_valid = full[read_pointer];
  assign res_last  = entry_last[read_pointer];
  assign res_data  = entry_data[read_pointer];

endmodule
