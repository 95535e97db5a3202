// Compute reset synchronizer

module sqrd_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n,
    output logic rst_port_n
);

    logic synced_n;
    logic delayed_n;

    // Sample the pin level through two stages
    sqrd_sync #(
        .STAGES(2)
    ) u_sync (
        .clk(clk),
        .data_in(rst_n),
        .data_out(synced_n)
    );

    // Delay the compute reset a cycle behind the port reset. est_ready and
    // det_valid take the earlier one, so that they are low by the first edge
    // at which the logic behind them resets. Both come from one chain, so
    // their cycle apart holds whatever the first stage resolves to.
    always_ff @(posedge clk) begin
        delayed_n <= synced_n;
    end

    // Bypass in test mode so scan controls the reset directly
    assign rst_port_n = scan_mode ? rst_n : synced_n;
    assign rst_sync_n = scan_mode ? rst_n : delayed_n;

endmodule
