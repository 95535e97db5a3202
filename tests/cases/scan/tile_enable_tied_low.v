module sqrd_tile (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first;
 wire second;
 wire third;
 wire gated;

 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(gated),
    .QN(first),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_SL flop2 (.CLK(clk),
    .QN(second),
    .D(1'b1),
    .SE(1'b0),
    .SI(first));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(gated),
    .QN(third),
    .D(1'b0),
    .SE(scan_en),
    .SI(second));
 BUFx2_ASAP7_75t_R output1 (.A(third),
    .Y(scan_out[0]));
endmodule
