// Output rounding and saturation

module sqrd_round (
  input  logic signed [19:0] value,
  output logic signed [15:0] rounded,
  output logic               saturated
);

  logic signed [20:0] biased;
  logic signed [18:0] shifted;

  // Round half up to Q2.14
  assign biased  = 21'(value) + 21'sd2;
  assign shifted = biased[20:2];

  // Clamp to 16 bits
  always_comb begin
    saturated = (shifted[18:15] != 4'b0000) && (shifted[18:15] != 4'b1111);
    if (!saturated) begin
      rounded = shifted[15:0];
    end else if (shifted[18]) begin
      rounded = 16'sh8000;
    end else begin
      rounded = 16'sh7fff;
    end
  end

endmodule
