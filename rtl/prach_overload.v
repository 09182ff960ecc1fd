// Overload event register

module prach_overload #(
    parameter NCH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [8*NCH-1:0] channel_overloads,
    output reg  [7:0]       overload_events
);

    // Combine the channels per antenna
    reg [7:0] combined;
    integer   channel;

    always @* begin
        combined = 8'd0;
        for (channel = 0; channel < NCH; channel = channel + 1) begin
            combined = combined | channel_overloads[8*channel +: 8];
        end
    end

    // Register one pulse per antenna
    always @(posedge clk) begin
        if (!rst_n) begin
            overload_events <= 8'd0;
        end else begin
            overload_events <= combined;
        end
    end

endmodule
