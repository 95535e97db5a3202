// Tone slot sequencer

module sqrd_slot #(
  parameter int SLOT = 0,
  parameter int SLOT_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 load_start,
  input  logic                 columns_loaded,
  input  logic                 load_done,
  input  logic                 drain_start,
  input  logic                 drain_done,
  output logic                 free,
  output logic                 finished,
  input  logic [2:0]           pivot_count,
  input  logic [3:0][1:0]      order,
  input  logic [3:0]           phase_done,
  input  logic [3:0][1:0]      phase_done_step,
  input  logic [3:0]           givens_done,
  input  logic [3:0][1:0]      givens_done_step,
  input  logic                 top_done,
  input  logic [1:0]           top_done_step,
  input  logic [1:0]           top_done_row,
  output logic                 initial_request,
  output logic [1:0]           initial_row,
  output logic [1:0]           initial_column,
  output logic                 initial_first,
  output logic                 initial_last,
  input  logic                 initial_grant,
  output logic                 phase_request,
  output logic [1:0]           phase_row,
  output logic [1:0]           phase_column,
  output logic [1:0]           phase_step,
  input  logic                 phase_grant,
  output logic                 givens_request,
  output logic [1:0]           givens_row,
  output logic                 givens_first,
  output logic [1:0]           givens_step,
  input  logic                 givens_grant,
  output logic                 rotate_request,
  output logic                 rotate_pair,
  output logic [1:0]           rotate_row_a,
  output logic [1:0]           rotate_row_b,
  output logic                 rotate_b_enable,
  output logic [3:0]           rotate_column,
  output logic                 rotate_final,
  output logic                 rotate_square,
  input  logic                 rotate_grant,
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [3:0]           write_column,
  input  logic [1:0]           write_row_a,
  input  logic                 write_b_enable,
  input  logic [1:0]           write_row_b
);

  localparam logic [2:0] SLOT_FREE  = 3'd0;
  localparam logic [2:0] SLOT_LOAD  = 3'd1;
  localparam logic [2:0] SLOT_RUN   = 3'd2;
  localparam logic [2:0] SLOT_DONE  = 3'd3;
  localparam logic [2:0] SLOT_DRAIN = 3'd4;

  localparam logic [1:0] BOUNDARY_PHASE  = 2'd0;
  localparam logic [1:0] BOUNDARY_GIVENS = 2'd1;
  localparam logic [1:0] BOUNDARY_END    = 2'd2;

  localparam logic [2:0] ROTATE_WAIT  = 3'd0;
  localparam logic [2:0] ROTATE_UPPER = 3'd1;
  localparam logic [2:0] ROTATE_LOWER = 3'd2;
  localparam logic [2:0] ROTATE_PAIR  = 3'd3;
  localparam logic [2:0] ROTATE_END   = 3'd4;

  logic [2:0]  state;
  logic [4:0]  initial_count;
  logic [1:0]  boundary_state;
  logic [1:0]  boundary_step;
  logic [1:0]  boundary_row;
  logic [2:0]  rotate_state;
  logic [1:0]  rotate_step;
  logic [1:0]  rotate_lower_row;
  logic [3:0]  column;
  logic [63:0] busy;

  assign free     = (state == SLOT_FREE);
  assign finished = (state == SLOT_DONE);

  // Initial norm reads, column by column
  assign initial_request = ((state == SLOT_RUN) || ((state == SLOT_LOAD) && columns_loaded))
                        && !initial_count[4];
  assign initial_row     = initial_count[1:0];
  assign initial_column  = initial_count[3:2];
  assign initial_first   = (initial_count[1:0] == 2'd0);
  assign initial_last    = (initial_count[3:0] == 4'd15);

  // Boundary stream: phase of rows step to 3, then the Givens chain
  logic [1:0] pivot;
  logic       pivot_known;
  logic       rotations_caught_up;
  logic       top_ready;
  logic       x_ready;
  logic       y_ready;

  assign pivot       = order[boundary_step];
  assign pivot_known = (pivot_count > {1'b0, boundary_step});

  // Request the first phase read in the cycle after the compare, to keep the pivot loop at four cycles
  assign phase_request = (boundary_state == BOUNDARY_PHASE) && pivot_known && !busy[{boundary_row, 2'b00, pivot}];
  assign phase_row     = boundary_row;
  assign phase_column  = pivot;
  assign phase_step    = boundary_step;

  // A new Givens chain must not overwrite angles that older rotations still read
  assign rotations_caught_up = (rotate_state == ROTATE_END) || (rotate_step >= boundary_step);
  assign top_ready = top_done && (top_done_step == boundary_step) && (top_done_row == boundary_row - 2'd1);
  assign y_ready   = phase_done[boundary_row] && (phase_done_step[boundary_row] == boundary_step);
  assign x_ready   = givens_first ? (phase_done[boundary_step] && (phase_done_step[boundary_step] == boundary_step))
                                  : top_ready;

  assign givens_request = (boundary_state == BOUNDARY_GIVENS) && rotations_caught_up && x_ready && y_ready;
  assign givens_row     = boundary_row;
  assign givens_first   = (boundary_row == boundary_step + 2'd1);
  assign givens_step    = boundary_step;

  // Rotation stream: phase rotations of every row, then one pass per lower row
  logic [3:0] taken;
  logic [3:0] first_column;
  logic [3:0] next_column;
  logic       last_column;

  always_comb begin
    taken = 4'b0000;
    for (int j = 0; j < 4; j++) begin
      if (2'(j) <= rotate_step) begin
        taken[order[j]] = 1'b1;
      end
    end
    first_column = 4'd4;
    for (int j = 3; j >= 0; j--) begin
      if (!taken[j]) begin
        first_column = 4'(j);
      end
    end
    next_column = column + 4'd1;
    if (column < 4'd4) begin
      next_column = 4'd4;
      for (int j = 3; j >= 0; j--) begin
        if (!taken[j] && (4'(j) > column)) begin
          next_column = 4'(j);
        end
      end
    end
  end

  assign last_column = (column == 4'd15);

  always_comb begin
    rotate_pair     = 1'b0;
    rotate_row_a    = rotate_step;
    rotate_row_b    = rotate_step + 2'd1;
    rotate_b_enable = (rotate_step != 2'd3);
    case (rotate_state)
      ROTATE_LOWER: begin
        rotate_row_a    = rotate_step + 2'd2;
        rotate_row_b    = 2'd3;
        rotate_b_enable = (rotate_step == 2'd0);
      end
      ROTATE_PAIR: begin
        rotate_pair     = 1'b1;
        rotate_row_b    = rotate_lower_row;
        rotate_b_enable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic a_free;
  logic b_free;
  logic a_phase_ready;
  logic b_phase_ready;
  logic angle_ready;

  assign a_free        = !busy[{rotate_row_a, column}];
  assign b_free        = !rotate_b_enable || !busy[{rotate_row_b, column}];
  assign a_phase_ready = phase_done[rotate_row_a] && (phase_done_step[rotate_row_a] == rotate_step);
  assign b_phase_ready = !rotate_b_enable
                      || (phase_done[rotate_row_b] && (phase_done_step[rotate_row_b] == rotate_step));
  assign angle_ready   = givens_done[rotate_lower_row] && (givens_done_step[rotate_lower_row] == rotate_step);

  always_comb begin
    case (rotate_state)
      ROTATE_UPPER, ROTATE_LOWER: rotate_request = a_free && b_free && a_phase_ready && b_phase_ready;
      ROTATE_PAIR:                rotate_request = a_free && b_free && angle_ready;
      default:                    rotate_request = 1'b0;
    endcase
  end

  assign rotate_column = column;
  assign rotate_final  = ((rotate_state == ROTATE_PAIR) && (rotate_lower_row == 2'd3))
                      || ((rotate_state == ROTATE_UPPER) && (rotate_step == 2'd3));
  assign rotate_square = (rotate_state == ROTATE_PAIR) && (rotate_lower_row == 2'd3) && (column < 4'd4);

  // Slot state
  logic rotations_drained;

  assign rotations_drained = (rotate_state == ROTATE_END) && (boundary_state == BOUNDARY_END) && (busy == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SLOT_FREE;
    end else begin
      case (state)
        SLOT_FREE:  if (load_start) state <= SLOT_LOAD;
        SLOT_LOAD:  if (load_done) state <= SLOT_RUN;
        SLOT_RUN:   if (rotations_drained) state <= SLOT_DONE;
        SLOT_DONE:  if (drain_start) state <= SLOT_DRAIN;
        SLOT_DRAIN: if (drain_done) state <= SLOT_FREE;
        default:    state <= SLOT_FREE;
      endcase
    end
  end

  // Count the initial reads
  always_ff @(posedge clk) begin
    if (reset || load_start) begin
      initial_count <= 5'd0;
    end else if (initial_grant) begin
      initial_count <= initial_count + 5'd1;
    end
  end

  // Advance the boundary stream
  always_ff @(posedge clk) begin
    if (reset || load_start) begin
      boundary_state <= BOUNDARY_PHASE;
      boundary_step  <= 2'd0;
      boundary_row   <= 2'd0;
    end else begin
      case (boundary_state)
        BOUNDARY_PHASE: begin
          if (phase_grant) begin
            if (boundary_row != 2'd3) begin
              boundary_row <= boundary_row + 2'd1;
            end else if (boundary_step == 2'd3) begin
              boundary_state <= BOUNDARY_END;
            end else begin
              boundary_state <= BOUNDARY_GIVENS;
              boundary_row   <= boundary_step + 2'd1;
            end
          end
        end
        BOUNDARY_GIVENS: begin
          if (givens_grant) begin
            if (boundary_row != 2'd3) begin
              boundary_row <= boundary_row + 2'd1;
            end else begin
              boundary_state <= BOUNDARY_PHASE;
              boundary_step  <= boundary_step + 2'd1;
              boundary_row   <= boundary_step + 2'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Advance the rotation stream
  always_ff @(posedge clk) begin
    if (reset || load_start) begin
      rotate_state     <= ROTATE_WAIT;
      rotate_step      <= 2'd0;
      rotate_lower_row <= 2'd1;
      column           <= 4'd0;
    end else begin
      case (rotate_state)
        ROTATE_WAIT: begin
          if (pivot_count > {1'b0, rotate_step}) begin
            rotate_state <= ROTATE_UPPER;
            column       <= first_column;
          end
        end
        ROTATE_UPPER, ROTATE_LOWER, ROTATE_PAIR: begin
          if (rotate_grant) begin
            column <= next_column;
            if (last_column) begin
              column <= first_column;
              if ((rotate_state == ROTATE_UPPER) && (rotate_step == 2'd3)) begin
                rotate_state <= ROTATE_END;
              end else if ((rotate_state == ROTATE_UPPER) && (rotate_step != 2'd2)) begin
                rotate_state <= ROTATE_LOWER;
              end else if (rotate_state != ROTATE_PAIR) begin
                rotate_state     <= ROTATE_PAIR;
                rotate_lower_row <= rotate_step + 2'd1;
              end else if (rotate_lower_row != 2'd3) begin
                rotate_lower_row <= rotate_lower_row + 2'd1;
              end else begin
                rotate_state     <= ROTATE_WAIT;
                rotate_step      <= rotate_step + 2'd1;
                rotate_lower_row <= rotate_step + 2'd2;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Mark words in flight
  logic [63:0] busy_set;
  logic [63:0] busy_clear;

  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    if (rotate_grant) begin
      busy_set[{rotate_row_a, column}] = 1'b1;
      if (rotate_b_enable) begin
        busy_set[{rotate_row_b, column}] = 1'b1;
      end
    end
    if (write_valid && (write_slot == SLOT_BITS'(SLOT))) begin
      busy_clear[{write_row_a, write_column}] = 1'b1;
      if (write_b_enable) begin
        busy_clear[{write_row_b, write_column}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load_start) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~busy_clear) | busy_set;
    end
  end

endmodule
