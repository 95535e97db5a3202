// Roselite-SQRD top

module sqrd_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         HCLK,
    input  logic         HRESETn,

    // estimator stream
    input  logic         est_valid,
    input  logic         est_last,
    input  logic [127:0] est_data,
    output logic         est_ready,

    // detector stream
    output logic         det_valid,
    output logic         det_last,
    output logic [127:0] det_data,
    input  logic         det_ready,

    // AHB-Lite slave
    input  logic         HSEL,
    input  logic [11:0]  HADDR,
    input  logic [1:0]   HTRANS,
    input  logic         HWRITE,
    input  logic [2:0]   HSIZE,
    input  logic [2:0]   HBURST,
    input  logic [3:0]   HPROT,
    input  logic [31:0]  HWDATA,
    input  logic         HREADY,
    output logic [31:0]  HRDATA,
    output logic         HREADYOUT,
    output logic         HRESP,
    output logic         irq,

    // test
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [5:0]   scan_in,
    output logic [5:0]   scan_out
);

    // The tile is built with its default of two tones in flight
    localparam int TILES = 8;
    localparam int TONES = 2;

    localparam logic [14:0] CONFIG_RESET = {6'h3F, 8'hFF, 1'b0};

    logic rst_sync_n;
    logic rst_port_n;

    // Compute reset
    sqrd_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(rst_sync_n),
        .rst_port_n(rst_port_n)
    );

    // Register block
    logic        ctrl_enable;
    logic [7:0]  ctrl_tile_mask;
    logic [5:0]  ctrl_ntones_m1;
    logic        ctrl_written;
    logic        config_busy;
    logic        compute_waiting;
    logic [88:0] status_word;
    logic [1:0]  status_event;

    sqrd_regs u_regs (
        .HCLK(HCLK),
        .HRESETn(HRESETn),
        .HSEL(HSEL),
        .HADDR(HADDR),
        .HTRANS(HTRANS),
        .HWRITE(HWRITE),
        .HSIZE(HSIZE),
        .HBURST(HBURST),
        .HPROT(HPROT),
        .HWDATA(HWDATA),
        .HREADY(HREADY),
        .HRDATA(HRDATA),
        .HREADYOUT(HREADYOUT),
        .HRESP(HRESP),
        .irq(irq),
        .ctrl_enable(ctrl_enable),
        .ctrl_tile_mask(ctrl_tile_mask),
        .ctrl_ntones_m1(ctrl_ntones_m1),
        .ctrl_written(ctrl_written),
        .config_busy(config_busy),
        .compute_waiting(compute_waiting),
        .status_busy(status_word[88]),
        .status_tones_in(status_word[87:56]),
        .status_tones_out(status_word[55:24]),
        .status_batches(status_word[23:8]),
        .status_frame_errors(status_word[7:0]),
        .status_event(status_event)
    );

    // Configuration crossing
    logic [14:0] config_word;
    logic        config_valid;

    sqrd_cdc_cfg #(
        .WIDTH(15),
        .RESET_VALUE(CONFIG_RESET)
    ) u_cdc_cfg (
        .hclk(HCLK),
        .hresetn(HRESETn),
        .send_request(ctrl_written),
        .send_data({ctrl_ntones_m1, ctrl_tile_mask, ctrl_enable}),
        .send_busy(config_busy),
        .remote_waiting(compute_waiting),
        .clk(clk),
        .rst_n(rst_sync_n),
        .config_data(config_word),
        .config_valid(config_valid)
    );

    // Status crossing
    logic        feed_busy;
    logic [31:0] tones_in;
    logic [31:0] tones_out;
    logic [15:0] batches;
    logic [7:0]  frame_errors;
    logic        batch_event;
    logic        frame_event;

    sqrd_cdc_status #(
        .WIDTH(89),
        .EVENTS(2)
    ) u_cdc_status (
        .clk(clk),
        .rst_n(rst_sync_n),
        .snapshot({feed_busy, tones_in, tones_out, batches, frame_errors}),
        .event_pulse({frame_event, batch_event}),
        .hclk(HCLK),
        .hresetn(HRESETn),
        .status(status_word),
        .status_event(status_event)
    );

    // Feeder
    logic [7:0]        sram_enable;
    logic [7:0]        sram_write_enable;
    logic [7:0][7:0]   sram_address;
    logic [127:0]      sram_write_data;
    logic [7:0][127:0] sram_read_data;
    logic [TILES-1:0]  credit_return;

    logic [TILES:0]          chain_valid;
    logic [TILES:0]          chain_sop;
    logic [TILES:0][2:0]     chain_hop;
    logic [TILES:0][127:0]   chain_data;
    logic [TILES-1:0]        res_valid;
    logic [TILES-1:0]        res_last;
    logic [TILES-1:0][127:0] res_data;
    logic [TILES-1:0]        res_ready;
    logic [TILES:0][3:0]     scan_chain;

    sqrd_feed #(
        .TILES(TILES),
        .TONES(TONES)
    ) u_feed (
        .clk(clk),
        .rst_n(rst_sync_n),
        .port_rst_n(rst_port_n),
        .est_valid(est_valid),
        .est_last(est_last),
        .est_data(est_data),
        .est_ready(est_ready),
        .config_valid(config_valid),
        .config_enable(config_word[0]),
        .config_tile_mask(config_word[8:1]),
        .config_ntones_m1(config_word[14:9]),
        .sram_enable(sram_enable),
        .sram_write_enable(sram_write_enable),
        .sram_address(sram_address),
        .sram_write_data(sram_write_data),
        .sram_read_data(sram_read_data),
        .chain_valid(chain_valid[0]),
        .chain_sop(chain_sop[0]),
        .chain_hop(chain_hop[0]),
        .chain_data(chain_data[0]),
        .credit_return(credit_return),
        .busy(feed_busy),
        .tones_in(tones_in),
        .batches(batches),
        .frame_errors(frame_errors),
        .batch_event(batch_event),
        .frame_event(frame_event)
    );

    // Buffer SRAMs
    sqrd_sram u_sram_h0 (
        .clk(clk),
        .enable(sram_enable[0]),
        .write_enable(sram_write_enable[0]),
        .address(sram_address[0]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[0])
    );

    sqrd_sram u_sram_h1 (
        .clk(clk),
        .enable(sram_enable[1]),
        .write_enable(sram_write_enable[1]),
        .address(sram_address[1]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[1])
    );

    sqrd_sram u_sram_y0 (
        .clk(clk),
        .enable(sram_enable[2]),
        .write_enable(sram_write_enable[2]),
        .address(sram_address[2]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[2])
    );

    sqrd_sram u_sram_y1 (
        .clk(clk),
        .enable(sram_enable[3]),
        .write_enable(sram_write_enable[3]),
        .address(sram_address[3]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[3])
    );

    sqrd_sram u_sram_y2 (
        .clk(clk),
        .enable(sram_enable[4]),
        .write_enable(sram_write_enable[4]),
        .address(sram_address[4]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[4])
    );

    sqrd_sram u_sram_y3 (
        .clk(clk),
        .enable(sram_enable[5]),
        .write_enable(sram_write_enable[5]),
        .address(sram_address[5]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[5])
    );

    sqrd_sram u_sram_y4 (
        .clk(clk),
        .enable(sram_enable[6]),
        .write_enable(sram_write_enable[6]),
        .address(sram_address[6]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[6])
    );

    sqrd_sram u_sram_y5 (
        .clk(clk),
        .enable(sram_enable[7]),
        .write_enable(sram_write_enable[7]),
        .address(sram_address[7]),
        .write_data(sram_write_data),
        .read_data(sram_read_data[7])
    );

    // Tiles, chained west to east
    assign scan_chain[0] = scan_in[3:0];

    sqrd_tile u_tile0 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .chain_in_valid(chain_valid[0]),
        .chain_in_sop(chain_sop[0]),
        .chain_in_hop(chain_hop[0]),
        .chain_in_data(chain_data[0]),
        .chain_out_valid(chain_valid[1]),
        .chain_out_sop(chain_sop[1]),
        .chain_out_hop(chain_hop[1]),
        .chain_out_data(chain_data[1]),
        .res_valid(res_valid[0]),
        .res_last(res_last[0]),
        .res_data(res_data[0]),
        .res_ready(res_ready[0]),
        .scan_en(scan_en),
        .scan_in(scan_chain[0]),
        .scan_out(scan_chain[1])
    );

    sqrd_tile u_tile1 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .chain_in_valid(chain_valid[1]),
        .chain_in_sop(chain_sop[1]),
        .chain_in_hop(chain_hop[1]),
        .chain_in_data(chain_data[1]),
        .chain_out_valid(chain_valid[2]),
        .chain_out_sop(chain_sop[2]),
        .chain_out_hop(chain_hop[2]),
        .chain_out_data(chain_data[2]),
        .res_valid(res_valid[1]),
        .res_last(res_last[1]),
        .res_data(res_data[1]),
        .res_ready(res_ready[1]),
        .scan_en(scan_en),
        .scan_in(scan_chain[1]),
        .scan_out(scan_chain[2])
    );

    sqrd_tile u_tile2 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .chain_in_valid(chain_valid[2]),
        .chain_in_sop(chain_sop[2]),
        .chain_in_hop(chain_hop[2]),
        .chain_in_data(chain_data[2]),
        .chain_out_valid(chain_valid[3]),
        .chain_out_sop(chain_sop[3]),
        .chain_out_hop(chain_hop[3]),
        .chain_out_data(chain_data[3]),
        .res_valid(res_valid[2]),
        .res_last(res_last[2]),
        .res_data(res_data[2]),
        .res_ready(res_ready[2]),
        .scan_en(scan_en),
        .scan_in(scan_chain[2]),
        .scan_out(scan_chain[3])
    );

    sqrd_tile u_tile3 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .chain_in_valid(chain_valid[3]),
        .chain_in_sop(chain_sop[3]),
        .chain_in_hop(chain_hop[3]),
        .chain_in_data(chain_data[3]),
        .chain_out_valid(chain_valid[4]),
        .chain_out_sop(chain_sop[4]),
        .chain_out_hop(chain_hop[4]),
        .chain_out_data(chain_data[4]),
        .res_valid(res_valid[3]),
        .res_last(res_last[3]),
        .res_data(res_data[3]),
        .res_ready(res_ready[3]),
        .scan_en(scan_en),
        .scan_in(scan_chain[3]),
        .scan_out(scan_chain[4])
    );

    sqrd_tile u_tile4 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .chain_in_valid(chain_valid[4]),
        .chain_in_sop(chain_sop[4]),
        .chain_in_hop(chain_hop[4]),
        .chain_in_data(chain_data[4]),
        .chain_out_valid(chain_valid[5]),
        .chain_out_sop(chain_sop[5]),
        .chain_out_hop(chain_hop[5]),
        .chain_out_data(chain_data[5]),
        .res_valid(res_valid[4]),
        .res_last(res_last[4]),
        .res_data(res_data[4]),
        .res_ready(res_ready[4]),
        .scan_en(scan_en),
        .scan_in(scan_chain[4]),
        .scan_out(scan_chain[5])
    );

    sqrd_tile u_tile5 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .chain_in_valid(chain_valid[5]),
        .chain_in_sop(chain_sop[5]),
        .chain_in_hop(chain_hop[5]),
        .chain_in_data(chain_data[5]),
        .chain_out_valid(chain_valid[6]),
        .chain_out_sop(chain_sop[6]),
        .chain_out_hop(chain_hop[6]),
        .chain_out_data(chain_data[6]),
        .res_valid(res_valid[5]),
        .res_last(res_last[5]),
        .res_data(res_data[5]),
        .res_ready(res_ready[5]),
        .scan_en(scan_en),
        .scan_in(scan_chain[5]),
        .scan_out(scan_chain[6])
    );

    sqrd_tile u_tile6 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .chain_in_valid(chain_valid[6]),
        .chain_in_sop(chain_sop[6]),
        .chain_in_hop(chain_hop[6]),
        .chain_in_data(chain_data[6]),
        .chain_out_valid(chain_valid[7]),
        .chain_out_sop(chain_sop[7]),
        .chain_out_hop(chain_hop[7]),
        .chain_out_data(chain_data[7]),
        .res_valid(res_valid[6]),
        .res_last(res_last[6]),
        .res_data(res_data[6]),
        .res_ready(res_ready[6]),
        .scan_en(scan_en),
        .scan_in(scan_chain[6]),
        .scan_out(scan_chain[7])
    );

    sqrd_tile u_tile7 (
        .clk(clk),
        .rst_n(rst_sync_n),
        .chain_in_valid(chain_valid[7]),
        .chain_in_sop(chain_sop[7]),
        .chain_in_hop(chain_hop[7]),
        .chain_in_data(chain_data[7]),
        .chain_out_valid(chain_valid[8]),
        .chain_out_sop(chain_sop[8]),
        .chain_out_hop(chain_hop[8]),
        .chain_out_data(chain_data[8]),
        .res_valid(res_valid[7]),
        .res_last(res_last[7]),
        .res_data(res_data[7]),
        .res_ready(res_ready[7]),
        .scan_en(scan_en),
        .scan_in(scan_chain[7]),
        .scan_out(scan_chain[8])
    );

    // Scan chains 4 and 5 are stitched by the flow
    assign scan_out = {2'b00, scan_chain[TILES]};

    // Result merge
    sqrd_merge #(
        .TILES(TILES)
    ) u_merge (
        .clk(clk),
        .rst_n(rst_sync_n),
        .port_rst_n(rst_port_n),
        .res_valid(res_valid),
        .res_last(res_last),
        .res_data(res_data),
        .res_ready(res_ready),
        .det_valid(det_valid),
        .det_last(det_last),
        .det_data(det_data),
        .det_ready(det_ready),
        .credit_return(credit_return),
        .tones_out(tones_out)
    );

endmodule
