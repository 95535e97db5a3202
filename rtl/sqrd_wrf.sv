// Working register file

module sqrd_wrf #(
  parameter int TONES = 2,
  parameter int SLOT_BITS = 1
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load_valid,
  input  logic [SLOT_BITS-1:0] load_slot,
  input  logic [3:0]           load_column,
  input  logic [127:0]         load_data,
  input  logic                 write_valid,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [3:0]           write_column,
  input  logic                 write_pair,
  input  logic [1:0]           write_row_a,
  input  logic                 write_b_enable,
  input  logic [1:0]           write_row_b,
  input  logic signed [19:0]   first_x,
  input  logic signed [19:0]   first_y,
  input  logic signed [19:0]   second_x,
  input  logic signed [19:0]   second_y,
  input  logic [SLOT_BITS-1:0] read_a_slot,
  input  logic [3:0]           read_a_column,
  output logic [3:0][39:0]     read_a_data,
  input  logic [SLOT_BITS-1:0] read_b_slot,
  input  logic [3:0][3:0]      read_b_column,
  output logic [3:0][39:0]     read_b_data
);

  // Route the rotation results to rows
  logic [39:0] result_a;
  logic [39:0] result_b;
  logic [39:0] result_row [0:3];

  assign result_a = write_pair ? {second_x, first_x} : {first_y, first_x};
  assign result_b = write_pair ? {second_y, first_y} : {second_y, second_x};

  for (genvar r = 0; r < 4; r++) begin : route
    assign result_row[r] = (write_row_a == 2'(r)) ? result_a : result_b;
  end

  // Widen the loaded samples from Q1.15 to Q4.16
  logic [39:0] loaded_row [0:3];

  for (genvar r = 0; r < 4; r++) begin : widen
    logic [15:0] sample_i;
    logic [15:0] sample_q;

    assign sample_i      = load_data[32*r +: 16];
    assign sample_q      = load_data[32*r+16 +: 16];
    assign loaded_row[r] = {{3{sample_q[15]}}, sample_q, 1'b0, {3{sample_i[15]}}, sample_i, 1'b0};
  end

  // Store every word behind its own clock gate
  logic [39:0] stored [0:TONES-1][0:3][0:15];

  for (genvar s = 0; s < TONES; s++) begin : slot
    for (genvar r = 0; r < 4; r++) begin : row
      logic        loading;
      logic        row_written;
      logic [39:0] bank_data;

      assign loading     = load_valid && (load_slot == SLOT_BITS'(s));
      assign row_written = write_valid && (write_slot == SLOT_BITS'(s))
                        && ((write_row_a == 2'(r)) || (write_b_enable && (write_row_b == 2'(r))));
      assign bank_data   = loading ? loaded_row[r] : result_row[r];

      for (genvar c = 0; c < 16; c++) begin : word
        logic        enable;
        logic        word_clock;
        logic [39:0] value;

        assign enable = (loading && (load_column == 4'(c))) || (row_written && (write_column == 4'(c)));

        sqrd_icg gate (
          .clock       (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gated_clock (word_clock)
        );

        always_ff @(posedge word_clock) begin
          value <= bank_data;
        end

        assign stored[s][r][c] = value;
      end
    end
  end

  // Decode the read addresses into one-hot word selects
  localparam int WORDS = TONES * 16;

  logic [WORDS-1:0] select_a;
  logic [WORDS-1:0] select_b [0:3];

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      select_a[w] = ({read_a_slot, read_a_column} == (SLOT_BITS + 4)'(w));
      for (int r = 0; r < 4; r++) begin
        select_b[r][w] = ({read_b_slot, read_b_column[r]} == (SLOT_BITS + 4)'(w));
      end
    end
  end

  // Read both ports of every row as AND-OR trees, which map far smaller than an indexed array
  logic [39:0] word_a [0:3];
  logic [39:0] word_b [0:3];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      word_a[r] = '0;
      word_b[r] = '0;
      for (int w = 0; w < WORDS; w++) begin
        word_a[r] = word_a[r] | (stored[w / 16][r][w % 16] & {40{select_a[w]}});
        word_b[r] = word_b[r] | (stored[w / 16][r][w % 16] & {40{select_b[r][w]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      read_a_data[r] <= word_a[r];
      read_b_data[r] <= word_b[r];
    end
  end

endmodule
