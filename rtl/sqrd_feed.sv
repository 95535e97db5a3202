// Input buffer and chain feeder

module sqrd_feed #(
    parameter int TILES = 8,
    parameter int TONES = 2
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    port_rst_n,

    // estimator stream
    input  logic                    est_valid,
    input  logic                    est_last,
    input  logic [127:0]            est_data,
    output logic                    est_ready,

    // configuration
    input  logic                    config_valid,
    input  logic                    config_enable,
    input  logic [7:0]              config_tile_mask,
    input  logic [5:0]              config_ntones_m1,

    // buffer SRAMs: h0, h1, y0 to y5
    output logic [7:0]              sram_enable,
    output logic [7:0]              sram_write_enable,
    output logic [7:0][7:0]         sram_address,
    output logic [127:0]            sram_write_data,
    input  logic [7:0][127:0]       sram_read_data,

    // chain into tile 0
    output logic                    chain_valid,
    output logic                    chain_sop,
    output logic [2:0]              chain_hop,
    output logic [127:0]            chain_data,
    input  logic [TILES-1:0]        credit_return,

    // status
    output logic                    busy,
    output logic [31:0]             tones_in,
    output logic [15:0]             batches,
    output logic [7:0]              frame_errors,
    output logic                    batch_event,
    output logic                    frame_event
);

    localparam int CREDIT_BITS = $clog2(TONES + 1);

    // Batch framing

    logic       accept;
    logic       in_batch;
    logic       in_received;
    logic [5:0] in_tone;
    logic [1:0] in_column;
    logic [2:0] in_symbol_low;
    logic       in_symbol_high;
    logic [5:0] in_ntones_m1;
    logic [7:0] in_tile_mask;
    logic [5:0] next_ntones_m1;
    logic [7:0] next_tile_mask;
    logic [5:0] ntones_m1;
    logic       last_tone;
    logic       final_word;
    logic       early_end;
    logic       write_half;
    logic       batch_closed;
    logic       frame_broken;
    logic [2:0] word_macro;
    logic [7:0] word_address;

    logic [1:0]      half_loaded;
    logic [1:0]      half_written;
    logic [1:0][5:0] half_ntones_m1;
    logic [1:0][7:0] half_tile_mask;
    logic [1:0][7:0] half_batch;
    logic [1:0]      half_done;

    assign accept = est_valid && est_ready;

    // Take the tone count from CTRL on the first word
    assign ntones_m1 = in_batch ? in_ntones_m1 : next_ntones_m1;
    assign last_tone = in_tone == ntones_m1;
    assign final_word = in_received && in_symbol_high && in_symbol_low == 3'd5 && last_tone;
    assign early_end = est_last && !final_word;

    // Place channel words by column and received words by symbol
    always_comb begin
        if (in_received) begin
            word_macro = 3'd2 + in_symbol_low;
            word_address = {write_half, in_tone, in_symbol_high};
        end else begin
            word_macro = {2'b00, in_column[1]};
            word_address = {write_half, in_tone, in_column[0]};
        end
    end

    // Step the word position
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_batch <= 1'b0;
            in_received <= 1'b0;
            in_tone <= '0;
            in_column <= '0;
            in_symbol_low <= '0;
            in_symbol_high <= 1'b0;
        end else if (accept) begin
            if (final_word || early_end) begin
                in_batch <= 1'b0;
                in_received <= 1'b0;
                in_tone <= '0;
                in_column <= '0;
                in_symbol_low <= '0;
                in_symbol_high <= 1'b0;
            end else if (!in_received) begin
                in_batch <= 1'b1;
                in_column <= in_column + 2'd1;
                if (in_column == 2'd3) begin
                    in_tone <= last_tone ? 6'd0 : in_tone + 6'd1;
                    in_received <= last_tone;
                end
            end else begin
                in_tone <= last_tone ? 6'd0 : in_tone + 6'd1;
                if (last_tone) begin
                    in_symbol_low <= (in_symbol_low == 3'd5) ? 3'd0 : in_symbol_low + 3'd1;
                    if (in_symbol_low == 3'd5)
                        in_symbol_high <= 1'b1;
                end
            end
        end
    end

    // Copy the tone count and tile mask at the edge that loads est_ready.
    // The first word of a batch then takes the same register set that
    // admitted it, even when a new set arrives at that edge.
    always_ff @(posedge clk) begin
        next_ntones_m1 <= config_ntones_m1;
        next_tile_mask <= (config_tile_mask == 8'h00) ? 8'hFF : config_tile_mask;
    end

    // Capture the tone count and tile mask for the whole batch
    always_ff @(posedge clk) begin
        if (accept && !in_batch) begin
            in_ntones_m1 <= next_ntones_m1;
            in_tile_mask <= next_tile_mask;
        end
    end

    // Close a batch into its half
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_half <= 1'b0;
            batch_closed <= 1'b0;
            frame_broken <= 1'b0;
            batches <= '0;
            frame_errors <= '0;
            batch_event <= 1'b0;
            frame_event <= 1'b0;
        end else begin
            if (accept && final_word)
                write_half <= !write_half;

            // Count a cycle late, to keep est_valid off the carry chains. The
            // events wait with the counts, so a snapshot never shows an event
            // ahead of its count.
            batch_closed <= accept && final_word;
            frame_broken <= accept && (early_end || (final_word && !est_last));
            batch_event <= batch_closed;
            frame_event <= frame_broken;
            if (batch_closed)
                batches <= batches + 16'd1;
            if (frame_broken)
                frame_errors <= frame_errors + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && final_word) begin
            half_ntones_m1[write_half] <= in_ntones_m1;
            half_tile_mask[write_half] <= in_tile_mask;
            half_batch[write_half] <= batches[7:0];
        end
    end

    // Mark a half loaded from its last word until its last tone is read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            half_loaded <= '0;
        end else begin
            for (int half = 0; half < 2; half++) begin
                if (accept && final_word && write_half == half[0])
                    half_loaded[half] <= 1'b1;
                else if (half_done[half])
                    half_loaded[half] <= 1'b0;
            end
        end
    end

    // Input register and skid entry

    logic         head_valid;
    logic [127:0] head_data;
    logic [2:0]   head_macro;
    logic [7:0]   head_address;
    logic         head_complete;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic [2:0]   skid_macro;
    logic [7:0]   skid_address;
    logic         skid_complete;
    logic         write_go;
    logic [1:0]   queued;
    logic [1:0]   queued_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            head_valid <= (head_valid && !write_go) || skid_valid || accept;
            skid_valid <= (head_valid && !write_go && (skid_valid || accept)) || (skid_valid && accept && write_go);
        end
    end

    always_ff @(posedge clk) begin
        if (!head_valid || write_go) begin
            if (skid_valid) begin
                head_data <= skid_data;
                head_macro <= skid_macro;
                head_address <= skid_address;
                head_complete <= skid_complete;
            end else begin
                head_data <= est_data;
                head_macro <= word_macro;
                head_address <= word_address;
                head_complete <= final_word;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept && (skid_valid ? write_go : head_valid && !write_go)) begin
            skid_data <= est_data;
            skid_macro <= word_macro;
            skid_address <= word_address;
            skid_complete <= final_word;
        end
    end

    // Keep room for the word that can arrive in the cycle after est_ready falls
    assign queued = 2'(head_valid) + 2'(skid_valid);
    assign queued_next = queued + 2'(accept) - 2'(write_go);

    // Tone reader

    logic                             read_half;
    logic [5:0]                       read_tone;
    logic [4:0]                       read_slot;
    logic [2:0]                       read_target;
    logic [2:0]                       last_target;
    logic                             read_ready;
    logic [5:0]                       read_ntones_m1;
    logic [7:0]                       read_tile_mask;
    logic [7:0]                       read_batch;
    logic [TILES-1:0][CREDIT_BITS-1:0] credit;
    logic [TILES-1:0]                 eligible;
    logic                             pick_found;
    logic [2:0]                       pick;
    logic                             dispatch;
    logic                             tone_sent;
    logic                             read_request;
    logic [3:0]                       read_word;
    logic [2:0]                       read_macro;
    logic [7:0]                       read_address;

    assign read_ready = half_written[read_half];
    assign read_ntones_m1 = half_ntones_m1[read_half];
    assign read_tile_mask = half_tile_mask[read_half];
    assign read_batch = half_batch[read_half];

    // Pick the next enabled tile with a credit after the last one used
    always_comb begin
        for (int tile = 0; tile < TILES; tile++)
            eligible[tile] = read_tile_mask[tile] && credit[tile] != '0;
    end

    always_comb begin
        pick_found = 1'b0;
        pick = '0;
        for (int offset = 1; offset <= TILES; offset++) begin
            if (!pick_found && eligible[3'(last_target + offset)]) begin
                pick_found = 1'b1;
                pick = 3'(last_target + offset);
            end
        end
    end

    assign dispatch = read_ready && read_slot == 5'd0 && pick_found;

    // Read h0, h1 and then y0 to y5 twice, in chain word order
    assign read_request = read_ready && read_slot != 5'd0;
    assign read_word = 4'(read_slot - 5'd1);

    always_comb begin
        if (read_word < 4'd4) begin
            read_macro = {2'b00, read_word[1]};
            read_address = {read_half, read_tone, read_word[0]};
        end else if (read_word < 4'd10) begin
            read_macro = 3'(read_word - 4'd2);
            read_address = {read_half, read_tone, 1'b0};
        end else begin
            read_macro = 3'(read_word - 4'd8);
            read_address = {read_half, read_tone, 1'b1};
        end
    end

    // Step through the slots and tones of the half
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_half <= 1'b0;
            read_tone <= '0;
            read_slot <= '0;
            read_target <= '0;
            last_target <= 3'(TILES - 1);
        end else if (dispatch) begin
            read_slot <= 5'd1;
            read_target <= pick;
            last_target <= pick;
        end else if (read_request) begin
            if (read_slot == 5'd16) begin
                read_slot <= 5'd0;
                read_tone <= (read_tone == read_ntones_m1) ? 6'd0 : read_tone + 6'd1;
                if (read_tone == read_ntones_m1)
                    read_half <= !read_half;
            end else begin
                read_slot <= read_slot + 5'd1;
            end
        end
    end

    always_comb begin
        half_done = '0;
        half_done[read_half] = read_request && read_slot == 5'd16 && read_tone == read_ntones_m1;
    end

    // Start reading after the last write of a half
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            half_written <= '0;
        end else begin
            for (int half = 0; half < 2; half++) begin
                if (write_go && head_complete && head_address[7] == half[0])
                    half_written[half] <= 1'b1;
                else if (half_done[half])
                    half_written[half] <= 1'b0;
            end
        end
    end

    // Count credits, a returned credit is usable from the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int tile = 0; tile < TILES; tile++)
                credit[tile] <= CREDIT_BITS'(TONES);
        end else begin
            for (int tile = 0; tile < TILES; tile++)
                credit[tile] <= credit[tile] - CREDIT_BITS'(dispatch && pick == 3'(tile)) + CREDIT_BITS'(credit_return[tile]);
        end
    end

    // Count tones a cycle after dispatch, to keep the pick off the carry chain
    always_ff @(posedge clk) begin
        if (!rst_n)
            tone_sent <= 1'b0;
        else
            tone_sent <= dispatch;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            tones_in <= '0;
        else if (tone_sent)
            tones_in <= tones_in + 32'd1;
    end

    // SRAM ports, the read wins

    assign write_go = head_valid && !(read_request && read_macro == head_macro);

    always_comb begin
        for (int macro = 0; macro < 8; macro++) begin
            sram_enable[macro] = (read_request && read_macro == 3'(macro)) || (write_go && head_macro == 3'(macro));
            sram_write_enable[macro] = write_go && head_macro == 3'(macro);
            sram_address[macro] = (read_request && read_macro == 3'(macro)) ? read_address : head_address;
        end
    end

    assign sram_write_data = head_data;

    // Chain driver

    logic         stage_valid;
    logic         stage_sop;
    logic [2:0]   stage_hop;
    logic [7:0]   stage_select;
    logic [7:0]   stage_batch;
    logic [5:0]   stage_tone;
    logic         stage_last;
    logic [127:0] read_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_sop <= 1'b0;
        end else begin
            stage_valid <= dispatch || read_request;
            stage_sop <= dispatch;
        end
    end

    always_ff @(posedge clk) begin
        stage_hop <= dispatch ? pick : read_target;
        stage_batch <= read_batch;
        stage_tone <= read_tone;
        stage_last <= read_tone == read_ntones_m1;
        for (int macro = 0; macro < 8; macro++)
            stage_select[macro] <= read_request && read_macro == 3'(macro);
    end

    // Select the SRAM read in the previous cycle
    always_comb begin
        read_data = '0;
        for (int macro = 0; macro < 8; macro++)
            read_data = read_data | (sram_read_data[macro] & {128{stage_select[macro]}});
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            chain_valid <= 1'b0;
        else
            chain_valid <= stage_valid;
    end

    always_ff @(posedge clk) begin
        chain_sop <= stage_sop;
        chain_hop <= stage_hop;
        chain_data <= stage_sop ? {111'b0, stage_last, 2'b00, stage_tone, stage_batch} : read_data;
    end

    // Ready and status

    logic       in_batch_next;
    logic       write_half_next;
    logic [1:0] half_loaded_next;
    logic       ready_next;

    assign in_batch_next = accept ? !(final_word || early_end) : in_batch;
    assign write_half_next = (accept && final_word) ? !write_half : write_half;

    always_comb begin
        for (int half = 0; half < 2; half++) begin
            if (accept && final_word && write_half == half[0])
                half_loaded_next[half] = 1'b1;
            else if (half_done[half])
                half_loaded_next[half] = 1'b0;
            else
                half_loaded_next[half] = half_loaded[half];
        end
    end

    // Finish a begun batch, begin one only when enabled and a half is free
    assign ready_next = config_valid
                     && queued_next <= 2'd1
                     && (in_batch_next || (config_enable && !half_loaded_next[write_half_next]));

    // Clear est_ready from the port reset, a cycle ahead of rst_n, so that
    // no word is taken at the edge where the feeder resets
    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n)
            est_ready <= 1'b0;
        else
            est_ready <= ready_next;
    end

    always_comb begin
        busy = in_batch || head_valid || (half_loaded != '0);
        for (int tile = 0; tile < TILES; tile++)
            busy = busy || credit[tile] != CREDIT_BITS'(TONES);
    end

endmodule
