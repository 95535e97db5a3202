module sqrd_tile (clk,
    scan_in,
    scan_out);
 input clk;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first;
 wire second;

 BUFx2_ASAP7_75t_SL input1 (.A(scan_in[0]),
    .Y(first));
 SDFHx1_ASAP7_75t_L flop (.CLK(clk),
    .QN(second),
    .D(first),
    .SE(first),
    .SI(first));
 INVx1_ASAP7_75t_SL output1 (.A(second),
    .Y(scan_out[0]));
endmodule
