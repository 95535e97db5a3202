// Configuration crossing to the compute clock

module sqrd_cdc_cfg #(
    parameter int             WIDTH       = 15,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    // register block side
    input  logic             hclk,
    input  logic             hresetn,
    input  logic             send_request,
    input  logic [WIDTH-1:0] send_data,
    output logic             send_busy,
    output logic             remote_waiting,

    // compute side
    input  logic             clk,
    input  logic             rst_n,
    output logic [WIDTH-1:0] config_data,
    output logic             config_valid
);

    logic             request_toggle;
    logic             acknowledge_seen;
    logic             pending;
    logic             idle;
    logic             start;
    logic [WIDTH-1:0] hold_data;
    logic             hold_answer;
    logic             remote_request;
    logic             request_seen;
    logic             acknowledge_toggle;
    logic             capture;
    logic             waiting;
    logic             request;

    // Bring the compute side levels into HCLK
    sqrd_sync u_sync_acknowledge (
        .clk(hclk),
        .data_in(acknowledge_toggle),
        .data_out(acknowledge_seen)
    );

    sqrd_sync u_sync_waiting (
        .clk(hclk),
        .data_in(waiting),
        .data_out(remote_waiting)
    );

    sqrd_sync u_sync_compute_request (
        .clk(hclk),
        .data_in(request),
        .data_out(remote_request)
    );

    // Send when a set is wanted and the last one was acknowledged
    assign idle  = acknowledge_seen == request_toggle;
    assign start = pending && idle;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            pending <= 1'b1;
            request_toggle <= 1'b0;
        end else begin
            pending <= (pending && !start) || send_request || remote_request;
            if (start)
                request_toggle <= !request_toggle;
        end
    end

    // Hold the set until the compute side has taken it
    always_ff @(posedge hclk) begin
        if (start && hresetn)
            hold_data <= send_data;
    end

    // Mark the set as an answer only while the compute side still requests.
    // A compute reset can make the compute side take an old set again, and
    // this mark stops that set from ending its wait.
    always_ff @(posedge hclk) begin
        if (hresetn)
            hold_answer <= start ? remote_request : hold_answer && remote_request;
    end

    assign send_busy = pending || !idle;

    // Bring the request into the compute clock
    sqrd_sync u_sync_request (
        .clk(clk),
        .data_in(request_toggle),
        .data_out(request_seen)
    );

    // Capture a new set and answer
    assign capture = request_seen != acknowledge_toggle;

    always_ff @(posedge clk) begin
        if (!rst_n)
            acknowledge_toggle <= 1'b0;
        else if (capture)
            acknowledge_toggle <= request_seen;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            config_data <= RESET_VALUE;
        else if (capture)
            config_data <= hold_data;
    end

    // Request the register set from the first cycle after reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting <= 1'b1;
            request <= 1'b0;
        end else begin
            if (capture && hold_answer && request)
                waiting <= 1'b0;
            request <= waiting && !(capture && hold_answer && request);
        end
    end

    assign config_valid = !waiting;

endmodule
