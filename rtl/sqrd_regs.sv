// AHB-Lite register block

module sqrd_regs (
    input  logic        HCLK,
    input  logic        HRESETn,

    // AHB-Lite slave
    input  logic        HSEL,
    input  logic [11:0] HADDR,
    input  logic [1:0]  HTRANS,
    input  logic        HWRITE,
    input  logic [2:0]  HSIZE,
    input  logic [2:0]  HBURST,
    input  logic [3:0]  HPROT,
    input  logic [31:0] HWDATA,
    input  logic        HREADY,
    output logic [31:0] HRDATA,
    output logic        HREADYOUT,
    output logic        HRESP,
    output logic        irq,

    // configuration to the compute domain
    output logic        ctrl_enable,
    output logic [7:0]  ctrl_tile_mask,
    output logic [5:0]  ctrl_ntones_m1,
    output logic        ctrl_written,
    input  logic        config_busy,
    input  logic        compute_waiting,

    // status snapshot from the compute domain
    input  logic        status_busy,
    input  logic [31:0] status_tones_in,
    input  logic [31:0] status_tones_out,
    input  logic [15:0] status_batches,
    input  logic [7:0]  status_frame_errors,
    input  logic [1:0]  status_event
);

    localparam logic [9:0] ADDRESS_ID         = 10'h000;
    localparam logic [9:0] ADDRESS_CTRL       = 10'h001;
    localparam logic [9:0] ADDRESS_STATUS     = 10'h002;
    localparam logic [9:0] ADDRESS_TONES_IN   = 10'h003;
    localparam logic [9:0] ADDRESS_TONES_OUT  = 10'h004;
    localparam logic [9:0] ADDRESS_EVENTS     = 10'h005;
    localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h006;
    localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h007;

    localparam logic [31:0] ID_VALUE = 32'h5351_5244;

    logic       take;
    logic       data_phase;
    logic       data_write;
    logic [9:0] data_address;
    logic       write_commit;
    logic [1:0] irq_enable;
    logic [1:0] irq_status;
    logic [1:0] irq_clear;

    // Ignore size, burst and protection and treat every access as a word
    assign take = HSEL && HREADY && HTRANS[1];

    always_ff @(posedge HCLK) begin
        if (!HRESETn) begin
            data_phase <= 1'b0;
            data_write <= 1'b0;
            data_address <= '0;
        end else if (HREADY) begin
            data_phase <= take;
            data_write <= HWRITE;
            data_address <= HADDR[11:2];
        end
    end

    assign write_commit = data_phase && data_write && HREADY;

    // Control
    always_ff @(posedge HCLK) begin
        if (!HRESETn) begin
            ctrl_enable <= 1'b0;
            ctrl_tile_mask <= 8'hFF;
            ctrl_ntones_m1 <= 6'h3F;
        end else if (write_commit && data_address == ADDRESS_CTRL) begin
            ctrl_enable <= HWDATA[0];
            ctrl_tile_mask <= HWDATA[15:8];
            ctrl_ntones_m1 <= HWDATA[21:16];
        end
    end

    always_ff @(posedge HCLK) begin
        if (!HRESETn)
            ctrl_written <= 1'b0;
        else
            ctrl_written <= write_commit && data_address == ADDRESS_CTRL;
    end

    // Interrupt enable
    always_ff @(posedge HCLK) begin
        if (!HRESETn)
            irq_enable <= '0;
        else if (write_commit && data_address == ADDRESS_IRQ_ENABLE)
            irq_enable <= HWDATA[1:0];
    end

    // Interrupt status, a new event wins over a clear
    assign irq_clear = (write_commit && data_address == ADDRESS_IRQ_STATUS) ? HWDATA[1:0] : 2'b00;

    always_ff @(posedge HCLK) begin
        if (!HRESETn)
            irq_status <= '0;
        else
            irq_status <= (irq_status & ~irq_clear) | status_event;
    end

    always_ff @(posedge HCLK) begin
        if (!HRESETn)
            irq <= 1'b0;
        else
            irq <= |(irq_status & irq_enable);
    end

    // Read data from the registers as they stand in the data phase. CFG_BUSY
    // includes the cycle after a CTRL write, before the handshake has started.
    always_comb begin
        HRDATA = '0;
        if (data_phase && !data_write) begin
            case (data_address)
                ADDRESS_ID:         HRDATA = ID_VALUE;
                ADDRESS_CTRL:       HRDATA = {10'b0, ctrl_ntones_m1, ctrl_tile_mask, 7'b0, ctrl_enable};
                ADDRESS_STATUS:     HRDATA = {29'b0, status_busy, config_busy || ctrl_written, compute_waiting};
                ADDRESS_TONES_IN:   HRDATA = status_tones_in;
                ADDRESS_TONES_OUT:  HRDATA = status_tones_out;
                ADDRESS_EVENTS:     HRDATA = {8'b0, status_frame_errors, status_batches};
                ADDRESS_IRQ_ENABLE: HRDATA = {30'b0, irq_enable};
                ADDRESS_IRQ_STATUS: HRDATA = {30'b0, irq_status};
                default:            HRDATA = '0;
            endcase
        end
    end

    assign HREADYOUT = 1'b1;
    assign HRESP = 1'b0;

endmodule
