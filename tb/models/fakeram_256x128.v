// Buffer SRAM simulation model

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] mem [0:255];

    integer index;

    // Write the word plainly and return the old word on a read during write
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (index = 0; index < 256; index = index + 1)
                    mem[index] <= 128'bx;
                rd_out <= 128'bx;
                $display("fakeram_256x128 %m: unknown control, we_in=%b addr_in=%h", we_in, addr_in);
            end else begin
                if (we_in)
                    mem[addr_in] <= wd_in;
                rd_out <= mem[addr_in];
            end
        end else begin
            // Read data is undefined after a cycle without ce_in
            rd_out <= 128'bx;
        end
    end

endmodule
