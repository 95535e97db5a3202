// Squared magnitude pipeline

module sqrd_square (
  input  logic               clk,
  input  logic signed [19:0] real_part,
  input  logic signed [19:0] imaginary_part,
  output logic        [33:0] square
);

  // Split each part into a signed high half and an unsigned low half
  logic signed [9:0]  real_high;
  logic        [9:0]  real_low;
  logic signed [9:0]  imaginary_high;
  logic        [9:0]  imaginary_low;

  assign real_high      = real_part[19:10];
  assign real_low       = real_part[9:0];
  assign imaginary_high = imaginary_part[19:10];
  assign imaginary_low  = imaginary_part[9:0];

  // Form the partial products
  logic        [19:0] real_high_square;
  logic signed [20:0] real_cross;
  logic        [19:0] real_low_square;
  logic        [19:0] imaginary_high_square;
  logic signed [20:0] imaginary_cross;
  logic        [19:0] imaginary_low_square;

  always_ff @(posedge clk) begin
    real_high_square      <= 20'(real_high * real_high);
    real_cross            <= real_high * $signed({1'b0, real_low});
    real_low_square       <= real_low * real_low;
    imaginary_high_square <= 20'(imaginary_high * imaginary_high);
    imaginary_cross       <= imaginary_high * $signed({1'b0, imaginary_low});
    imaginary_low_square  <= imaginary_low * imaginary_low;
  end

  // Sum both squares, drop two bits and clamp to 34 bits
  logic signed [41:0] total;
  logic        [39:0] scaled;

  assign total = $signed({2'b00, real_high_square, real_low_square})
               + $signed({2'b00, imaginary_high_square, imaginary_low_square})
               + (42'(real_cross) <<< 11)
               + (42'(imaginary_cross) <<< 11);
  assign scaled = total[41:2];

  always_ff @(posedge clk) begin
    square <= (scaled[39:34] != '0) ? '1 : scaled[33:0];
  end

endmodule
