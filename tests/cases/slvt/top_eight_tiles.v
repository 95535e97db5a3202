module sqrd_top (clk,
    scan_in,
    scan_out);
 input clk;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire [8:0] link;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(link[0]));
 sqrd_tile u_tile0 (.clk(clk), .scan_in(link[0]), .scan_out(link[1]));
 sqrd_tile u_tile1 (.clk(clk), .scan_in(link[1]), .scan_out(link[2]));
 sqrd_tile u_tile2 (.clk(clk), .scan_in(link[2]), .scan_out(link[3]));
 sqrd_tile u_tile3 (.clk(clk), .scan_in(link[3]), .scan_out(link[4]));
 sqrd_tile u_tile4 (.clk(clk), .scan_in(link[4]), .scan_out(link[5]));
 sqrd_tile u_tile5 (.clk(clk), .scan_in(link[5]), .scan_out(link[6]));
 sqrd_tile u_tile6 (.clk(clk), .scan_in(link[6]), .scan_out(link[7]));
 sqrd_tile u_tile7 (.clk(clk), .scan_in(link[7]), .scan_out(link[8]));
 BUFx2_ASAP7_75t_R output1 (.A(link[8]),
    .Y(scan_out[0]));
endmodule
