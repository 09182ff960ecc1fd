// Status crossing to pclk

module prach_cdc_status (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [3:0] core_events,
    input  wire       core_busy,
    input  wire [7:0] core_overloads,
    input  wire       pclk,
    output wire [3:0] apb_events,
    output wire [7:0] apb_overloads,
    output wire       apb_busy,
    output wire       apb_core_reset
);

    // Stretch each event pulse to 32 core cycles, about three pclk periods,
    // so that the pclk synchronizer always samples it. Events closer than that merge,
    // which the sticky bits allow.
    reg [19:0] stretch_count_q;
    reg [3:0]  event_level_q;

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (!rst_n) begin
                stretch_count_q[5*index +: 5] <= 5'd0;
                event_level_q[index]          <= 1'b0;
            end else if (core_events[index]) begin
                stretch_count_q[5*index +: 5] <= 5'd31;
                event_level_q[index]          <= 1'b1;
            end else if (stretch_count_q[5*index +: 5] != 5'd0) begin
                stretch_count_q[5*index +: 5] <= stretch_count_q[5*index +: 5] - 5'd1;
            end else begin
                event_level_q[index] <= 1'b0;
            end
        end
    end

    // Stretch each antenna's overload pulse in its own lane, as above
    reg [39:0] overload_count_q;
    reg [7:0]  overload_level_q;

    integer lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (!rst_n) begin
                overload_count_q[5*lane +: 5] <= 5'd0;
                overload_level_q[lane]        <= 1'b0;
            end else if (core_overloads[lane]) begin
                overload_count_q[5*lane +: 5] <= 5'd31;
                overload_level_q[lane]        <= 1'b1;
            end else if (overload_count_q[5*lane +: 5] != 5'd0) begin
                overload_count_q[5*lane +: 5] <= overload_count_q[5*lane +: 5] - 5'd1;
            end else begin
                overload_level_q[lane] <= 1'b0;
            end
        end
    end

    // Synchronize the levels
    wire [3:0] event_sync;
    wire       busy_sync;
    wire       core_rst_n_sync;

    prach_sync #(
        .WIDTH (6)
    ) u_status_sync (
        .clk (pclk),
        .d   ({event_level_q, core_busy, rst_n}),
        .q   ({event_sync, busy_sync, core_rst_n_sync})
    );

    wire [7:0] overload_sync;

    prach_sync #(
        .WIDTH (8)
    ) u_overload_sync (
        .clk (pclk),
        .d   (overload_level_q),
        .q   (overload_sync)
    );

    assign apb_events       = event_sync;
    assign apb_busy         = busy_sync;
    assign apb_core_reset   = !core_rst_n_sync;
    assign apb_overloads    = overload_sync;

endmodule
