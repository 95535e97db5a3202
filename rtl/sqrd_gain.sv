// CORDIC gain compensation

module sqrd_gain (
  input  logic               clk,
  input  logic signed [19:0] value_in,
  output logic signed [19:0] value_out
);

  // The product x * 159188 rounded at bit 18 equals (x * 39797 + 2^15) >> 16.
  // 39797 is split as 40965 - 1168 so that each stage holds one carry chain.
  logic signed [35:0] wide;
  logic signed [35:0] plus_term;
  logic signed [35:0] minus_term;
  logic signed [35:0] difference;

  assign wide = 36'(value_in);

  // Add the shifted terms
  always_ff @(posedge clk) begin
    plus_term  <= (wide <<< 15) + (wide <<< 13) + (wide <<< 2) + wide + 36'sd32768;
    minus_term <= (wide <<< 10) + (wide <<< 7) + (wide <<< 4);
  end

  // Subtract and keep bits 35:16
  assign difference = plus_term - minus_term;

  always_ff @(posedge clk) begin
    value_out <= difference[35:16];
  end

endmodule
