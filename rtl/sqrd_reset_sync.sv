// Compute reset synchronizer

module sqrd_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic synced_n;

    // Sample the pin level through three stages
    sqrd_sync #(
        .STAGES(3)
    ) u_sync (
        .clk(clk),
        .data_in(rst_n),
        .data_out(synced_n)
    );

    // Bypass in test mode so scan controls the reset directly
    assign rst_sync_n = scan_mode ? rst_n : synced_n;

endmodule
