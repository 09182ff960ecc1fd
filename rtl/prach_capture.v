// Sequence capture into the buffers

module prach_capture #(
    parameter NCH = 1
) (
    input  wire              clk,
    input  wire              rst_n,

    input  wire              capture_start,
    input  wire [NCH-1:0]    capture_enable,
    input  wire [NCH-1:0]    capture_channels,
    input  wire [10:0]       first_index,
    output wire              capture_hit,
    output wire              capture_done,

    input  wire [NCH-1:0]    dec_valid,
    input  wire [3*NCH-1:0]  dec_antenna,
    input  wire [11*NCH-1:0] dec_index,
    input  wire [NCH-1:0]    dec_schedule,
    input  wire [18*NCH-1:0] dec_i,
    input  wire [18*NCH-1:0] dec_q,

    output wire [7:0]        cap_buf_enable,
    output wire [8*11-1:0]   cap_buf_address,
    output wire [8*36-1:0]   cap_buf_write_data
);

    wire [NCH-1:0]    hit;
    wire [NCH-1:0]    channel_done;
    reg  [NCH-1:0]    write_valid_q;
    reg  [3*NCH-1:0]  write_antenna_q;
    reg  [11*NCH-1:0] write_address_q;
    reg  [36*NCH-1:0] write_data_q;

    // Toggle the occasion's schedule tag with each accepted start
    // Every start restarts the decimators, whose own tag toggles when the
    // restart reaches them, so the two tags agree on every output of the
    // occasion's schedule.
    reg schedule_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            schedule_q <= 1'b0;
        end else if (capture_start) begin
            schedule_q <= !schedule_q;
        end
    end

    genvar channel;

    generate
        for (channel = 0; channel < NCH; channel = channel + 1) begin : g_channel

            // Register the decimator output on its way to the array
            reg        dec_valid_q;
            reg [2:0]  dec_antenna_q;
            reg        dec_late_q;
            reg        dec_schedule_q;
            reg [17:0] dec_i_q;
            reg [17:0] dec_q_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    dec_valid_q <= 1'b0;
                end else begin
                    dec_valid_q <= dec_valid[channel];
                end
            end

            always @(posedge clk) begin
                dec_antenna_q  <= dec_antenna[3*channel +: 3];
                dec_late_q     <= dec_index[11*channel +: 11] >= first_index;
                dec_schedule_q <= dec_schedule[channel];
                dec_i_q        <= dec_i[18*channel +: 18];
                dec_q_q        <= dec_q[18*channel +: 18];
            end

            // Count the stored sample s per antenna here, because dec_index
            // saturates at 2047 while the window can reach m = 2399.
            reg [7:0] running_q;
            reg [7:0] finished_q;
            reg [9:0] sample_q [0:7];

            // Start an antenna at its first output of the schedule from m0 on,
            // then store each output of the schedule that follows.
            wire [2:0]  antenna  = dec_antenna_q;
            wire        own      = dec_schedule_q == schedule_q;
            wire        running  = running_q[antenna];
            wire [9:0]  sample   = running ? sample_q[antenna] : 10'd0;
            wire        starting = !finished_q[antenna] && dec_late_q;

            assign hit[channel] = dec_valid_q && own && capture_enable[channel] && (running || starting);

            // Advance the antenna's counter
            always @(posedge clk) begin
                if (!rst_n || capture_start) begin
                    running_q  <= 8'd0;
                    finished_q <= 8'd0;
                end else if (hit[channel]) begin
                    running_q[antenna]  <= sample != 10'd1023;
                    finished_q[antenna] <= sample == 10'd1023;
                end
            end

            always @(posedge clk) begin
                if (hit[channel]) begin
                    sample_q[antenna] <= sample + 10'd1;
                end
            end

            assign channel_done[channel] = !capture_channels[channel] || &finished_q;

            // Register the write at the bit-reversed address
            wire [9:0] reversed;

            genvar bit_index;
            for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_reverse
                assign reversed[bit_index] = sample[9-bit_index];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_valid_q[channel] <= 1'b0;
                end else begin
                    write_valid_q[channel] <= hit[channel];
                end
            end

            always @(posedge clk) begin
                write_antenna_q[3*channel +: 3]  <= antenna;
                write_address_q[11*channel +: 11] <= {channel == 1, reversed};
                write_data_q[36*channel +: 36]   <= {dec_q_q, dec_i_q};
            end
        end
    endgenerate

    assign capture_hit  = |hit;
    assign capture_done = &channel_done;

    // Route each channel's write to its antenna's buffer.
    // The decimators never present one antenna on both channels in a cycle.
    reg [7:0]      port_enable;
    reg [8*11-1:0] port_address;
    reg [8*36-1:0] port_write_data;

    integer antenna_index;
    integer channel_index;

    always @* begin
        port_enable     = 8'd0;
        port_address    = {8*11{1'b0}};
        port_write_data = {8*36{1'b0}};
        for (antenna_index = 0; antenna_index < 8; antenna_index = antenna_index + 1) begin
            for (channel_index = 0; channel_index < NCH; channel_index = channel_index + 1) begin
                if (write_valid_q[channel_index] && write_antenna_q[3*channel_index +: 3] == antenna_index[2:0]) begin
                    port_enable[antenna_index]                = 1'b1;
                    port_address[11*antenna_index +: 11]     = write_address_q[11*channel_index +: 11];
                    port_write_data[36*antenna_index +: 36]  = write_data_q[36*channel_index +: 36];
                end
            end
        end
    end

    assign cap_buf_enable     = port_enable;
    assign cap_buf_address    = port_address;
    assign cap_buf_write_data = port_write_data;

endmodule
