// Status crossing to the fabric clock

module sqrd_cdc_status #(
    parameter int WIDTH = 89,
    parameter int EVENTS = 2
) (
    // compute side
    input  logic              clk,
    input  logic              rst_n,
    input  logic [WIDTH-1:0]  snapshot,
    input  logic [EVENTS-1:0] event_pulse,

    // register block side
    input  logic              hclk,
    input  logic              hresetn,
    output logic [WIDTH-1:0]  status,
    output logic [EVENTS-1:0] status_event
);

    logic              request_toggle;
    logic              acknowledge_seen;
    logic              load;
    logic [EVENTS-1:0] event_sum;
    logic [WIDTH-1:0]  hold_data;
    logic [EVENTS-1:0] hold_event;
    logic              hold_phase;
    logic              request_seen;
    logic              acknowledge_toggle;
    logic              capture;
    logic              fresh;

    // Bring the acknowledge into the compute clock
    sqrd_sync u_sync_acknowledge (
        .clk(clk),
        .data_in(acknowledge_toggle),
        .data_out(acknowledge_seen)
    );

    // Take a new snapshot as soon as the last one was acknowledged
    assign load = rst_n && (acknowledge_seen == request_toggle);

    always_ff @(posedge clk) begin
        if (!rst_n)
            request_toggle <= 1'b0;
        else if (load)
            request_toggle <= !request_toggle;
    end

    // Gather events between snapshots
    always_ff @(posedge clk) begin
        if (!rst_n)
            event_sum <= '0;
        else if (load)
            event_sum <= '0;
        else
            event_sum <= event_sum | event_pulse;
    end

    // Record the toggle phase with the data. A compute reset returns the
    // toggle to 0 and can make the register block take this hold again, and
    // the phase then tells it to drop the events it already counted.
    always_ff @(posedge clk) begin
        if (load) begin
            hold_data <= snapshot;
            hold_event <= event_sum | event_pulse;
            hold_phase <= !request_toggle;
        end
    end

    // Bring the request into HCLK
    sqrd_sync u_sync_request (
        .clk(hclk),
        .data_in(request_toggle),
        .data_out(request_seen)
    );

    assign capture = request_seen != acknowledge_toggle;

    // Keep the reset value through the first capture after HRESETn, which
    // can repeat a hold taken before the reset began
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            acknowledge_toggle <= 1'b0;
            status <= '0;
        end else if (capture) begin
            acknowledge_toggle <= request_seen;
            if (!fresh)
                status <= hold_data;
        end
    end

    // Drop the events of that first capture too
    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            fresh <= 1'b1;
            status_event <= '0;
        end else begin
            if (capture)
                fresh <= 1'b0;
            status_event <= (capture && !fresh && hold_phase == request_seen) ? hold_event : '0;
        end
    end

endmodule
