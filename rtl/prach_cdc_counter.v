// Counter crossing to pclk

module prach_cdc_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] occ_count,
    input  wire [15:0] drop_count,
    input  wire        pclk,
    input  wire        apb_request,
    output wire        apb_acknowledge,
    output wire [31:0] apb_counts
);

    // Synchronize the request
    wire request_sync;

    prach_sync u_request_sync (
        .clk (clk),
        .d   (apb_request),
        .q   (request_sync)
    );

    // Hold both counters for one request
    // A core reset clears acknowledge_q while the APB half may still see the
    // acknowledge, so after a reset no request is served until request_sync
    // has been seen low. The APB half drops its request when it sees the core
    // reset and raises the next only once its acknowledge is low, so counts_q
    // never changes while that acknowledge is set.
    reg        acknowledge_q;
    reg        request_idle_q;
    reg [31:0] counts_q;

    wire load = request_sync && !acknowledge_q && request_idle_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_idle_q <= 1'b0;
        end else if (!request_sync) begin
            request_idle_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            acknowledge_q <= 1'b0;
        end else if (load) begin
            acknowledge_q <= 1'b1;
        end else if (!request_sync && acknowledge_q) begin
            acknowledge_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            counts_q <= {drop_count, occ_count};
        end
    end

    // Return the acknowledge
    prach_sync u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge_q),
        .q   (apb_acknowledge)
    );

    // Held bundle, qualified by apb_acknowledge
    assign apb_counts = counts_q;

endmodule
