// Result merge

module sqrd_merge #(
    parameter int TILES = 8
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   port_rst_n,

    // tile result ports
    input  logic [TILES-1:0]       res_valid,
    input  logic [TILES-1:0]       res_last,
    input  logic [TILES-1:0][127:0] res_data,
    output logic [TILES-1:0]       res_ready,

    // detector stream
    output logic                   det_valid,
    output logic                   det_last,
    output logic [127:0]           det_data,
    input  logic                   det_ready,

    // credits and counters
    output logic [TILES-1:0]       credit_return,
    output logic [31:0]            tones_out
);

    logic [TILES-1:0] waiting;
    logic [TILES-1:0] grant;
    logic             granted;
    logic [TILES-1:0] above;
    logic [TILES-1:0] waiting_above;
    logic [TILES-1:0] pick;
    logic [TILES-1:0] grant_next;
    logic             granted_next;
    logic [TILES-1:0] taken;
    logic             take;
    logic             take_last;
    logic [TILES-1:0][127:0] result_data;
    logic [TILES-1:0] result_last;
    logic             merge_valid;
    logic             merge_last;
    logic [127:0]     merge_data;
    logic             skid_valid;
    logic             skid_last;
    logic [127:0]     skid_data;
    logic             pop;
    logic             push;
    logic [2:0]       held;
    logic [2:0]       held_next;
    logic             space;
    logic             packet_sent;
    logic             accepting;

    function automatic logic [TILES-1:0] lowest(input logic [TILES-1:0] requests);
        logic [TILES-1:0] below;
        below[0] = 1'b0;
        for (int tile = 1; tile < TILES; tile++)
            below[tile] = below[tile - 1] || requests[tile - 1];
        return requests & ~below;
    endfunction

    // Words taken from the tiles at this edge
    assign taken = res_valid & res_ready;
    assign take = |taken;
    assign take_last = |(taken & res_last);

    // Note the tiles with a word waiting that is not being taken
    always_ff @(posedge clk) begin
        if (!rst_n)
            waiting <= '0;
        else
            waiting <= res_valid & ~res_ready;
    end

    // Pick the next waiting tile after the last one granted: the lowest
    // waiting tile above the grant, else the lowest waiting tile
    always_comb begin
        above = '0;
        for (int tile = 1; tile < TILES; tile++)
            above[tile] = above[tile - 1] || grant[tile - 1];
        waiting_above = waiting & above;
        pick = (waiting_above != '0) ? lowest(waiting_above) : lowest(waiting);
    end

    // Hold the grant for a whole packet. Some tile is picked whenever one is
    // waiting, so granted_next tests the waiting tiles directly and stays off
    // the pick logic.
    always_comb begin
        if (granted) begin
            grant_next = grant;
            granted_next = !take_last;
        end else if (waiting != '0) begin
            grant_next = pick;
            granted_next = 1'b1;
        end else begin
            grant_next = grant;
            granted_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant <= {1'b1, {(TILES - 1){1'b0}}};
            granted <= 1'b0;
        end else begin
            grant <= grant_next;
            granted <= granted_next;
        end
    end

    // Count the words held after this edge. Assume a word arrives whenever
    // a ready is high, because res_valid arrives too late to be used.
    assign pop = det_valid && det_ready;
    assign held = 3'(merge_valid) + 3'(skid_valid) + 3'(det_valid);
    assign held_next = held + 3'(accepting) - 3'(pop);
    assign space = held_next <= 3'd2;

    // Drop every ready on a last word so the next grant starts clean. A
    // ready is only ever high on the granted tile, so while a grant is held
    // each ready needs only its own tile's last word, and no res_last has to
    // reach the far end of the row in the same cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_ready <= '0;
        end else begin
            for (int tile = 0; tile < TILES; tile++) begin
                res_ready[tile] <= space && (granted ? grant[tile] && !(taken[tile] && res_last[tile])
                                                     : pick[tile]);
            end
        end
    end

    // Keep a copy of the OR of the readies for the merge's own logic, so
    // that each ready flop drives only its tile's pin and select gates.
    always_ff @(posedge clk) begin
        if (!rst_n)
            accepting <= 1'b0;
        else if (take_last)
            accepting <= 1'b0;
        else
            accepting <= granted_next && space;
    end

    // Result registers, one for each tile. While a ready is high all of them
    // load, the ready tile's with its word and the rest with 0, so their OR
    // is the merge register, which space has freed by then. With the OR
    // behind the registers, a far tile's word has a whole cycle to cross the
    // row, and the OR and the output buffer have the next.
    always_ff @(posedge clk) begin
        if (!rst_n)
            result_last <= '0;
        else if (accepting)
            result_last <= res_last & res_ready;
    end

    always_ff @(posedge clk) begin
        if (accepting) begin
            for (int tile = 0; tile < TILES; tile++)
                result_data[tile] <= res_ready[tile] ? res_data[tile] : '0;
        end
    end

    // Merge register
    assign push = merge_valid && (!skid_valid || !det_valid || pop);

    always_ff @(posedge clk) begin
        if (!rst_n)
            merge_valid <= 1'b0;
        else
            merge_valid <= take || (merge_valid && !push);
    end

    always_comb begin
        merge_data = '0;
        for (int tile = 0; tile < TILES; tile++)
            merge_data = merge_data | result_data[tile];
    end

    assign merge_last = |result_last;

    // Two-entry output buffer, the head drives the detector stream
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= (det_valid && !pop && (skid_valid || push)) || (skid_valid && push && pop);
        end
    end

    // Clear det_valid from the port reset, a cycle ahead of rst_n, so that
    // no word leaves at the edge where the merge resets
    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n)
            det_valid <= 1'b0;
        else
            det_valid <= (det_valid && !pop) || skid_valid || push;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            det_last <= 1'b0;
        else if (!det_valid || pop)
            det_last <= skid_valid ? skid_last : merge_last;
    end

    always_ff @(posedge clk) begin
        if (!det_valid || pop)
            det_data <= skid_valid ? skid_data : merge_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            skid_last <= 1'b0;
        else if (push && (skid_valid ? pop : det_valid && !pop))
            skid_last <= merge_last;
    end

    always_ff @(posedge clk) begin
        if (push && (skid_valid ? pop : det_valid && !pop))
            skid_data <= merge_data;
    end

    // Return a credit for every last word taken
    always_ff @(posedge clk) begin
        if (!rst_n)
            credit_return <= '0;
        else
            credit_return <= taken & res_last;
    end

    // Count packets sent. The count lags the last word by a cycle, because
    // det_ready arrives late and must not reach the 32-bit carry chain.
    always_ff @(posedge clk) begin
        if (!rst_n)
            packet_sent <= 1'b0;
        else
            packet_sent <= pop && det_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            tones_out <= '0;
        else if (packet_sent)
            tones_out <= tones_out + 32'd1;
    end

endmodule
