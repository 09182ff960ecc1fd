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
    input  wire [12*NCH-1:0] dec_index,
    input  wire [NCH-1:0]    dec_schedule,
    input  wire [NCH-1:0]    dec_block,
    input  wire [NCH-1:0]    dec_block_schedule,
    input  wire [18*NCH-1:0] dec_i,
    input  wire [18*NCH-1:0] dec_q,

    output wire [7:0]        cap_buf_enable,
    output wire [8*11-1:0]   cap_buf_address,
    output wire [8*36-1:0]   cap_buf_write_data
);

    wire [NCH-1:0]    hit;
    wire [NCH-1:0]    fill;
    wire [NCH-1:0]    arriving;
    wire [8*NCH-1:0]  lacking;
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

    // Pick one lacking place to write with zero
    // Zero writes take only cycles in which no channel presents an output,
    // so they never meet another write on a buffer port.
    wire             spare       = !(|arriving);
    wire [8*NCH-1:0] fill_select = spare ? (lacking & (~lacking + 1'b1)) : {8*NCH{1'b0}};

    genvar channel;

    generate
        for (channel = 0; channel < NCH; channel = channel + 1) begin : g_channel

            // Register the decimator output on its way to the array
            reg        dec_valid_q;
            reg [2:0]  dec_antenna_q;
            reg        dec_window_q;
            reg [9:0]  dec_place_q;
            reg        dec_schedule_q;
            reg [17:0] dec_i_q;
            reg [17:0] dec_q_q;
            reg        block_q;
            reg        block_schedule_q;
            reg [10:0] block_places_q;

            wire [12:0] offset = {1'b0, dec_index[12*channel +: 12]} - {2'b0, first_index};

            always @(posedge clk) begin
                if (!rst_n) begin
                    dec_valid_q <= 1'b0;
                    block_q     <= 1'b0;
                end else begin
                    dec_valid_q <= dec_valid[channel];
                    block_q     <= dec_block[channel];
                end
            end

            always @(posedge clk) begin
                dec_antenna_q    <= dec_antenna[3*channel +: 3];
                dec_window_q     <= !offset[12] && offset[11:10] == 2'd0;
                dec_place_q      <= offset[9:0];
                dec_schedule_q   <= dec_schedule[channel];
                dec_i_q          <= dec_i[18*channel +: 18];
                dec_q_q          <= dec_q[18*channel +: 18];
                block_schedule_q <= dec_block_schedule[channel];
                block_places_q   <= offset[12] ? 11'd0 : offset[11:10] != 2'd0 ? 11'd1024 : offset[10:0];
            end

            assign arriving[channel] = dec_valid_q;

            // Count the places decided by the schedule
            // Places below the output that a block's frame completes are
            // decided, since every earlier output has left the decimator.
            reg [10:0] decided_q;

            always @(posedge clk) begin
                if (!rst_n || capture_start) begin
                    decided_q <= 11'd0;
                end else if (block_q && block_schedule_q == schedule_q) begin
                    decided_q <= block_places_q;
                end
            end

            // Keep each antenna's next place to write
            // Place s holds output m0 + s, so the counter follows the output
            // index and not the number of outputs, and reaches 1024 at the end.
            reg [10:0] next_q [0:7];

            wire [7:0] fill_antenna_select = fill_select[8*channel +: 8];
            wire [2:0] fill_antenna        = encode(fill_antenna_select);

            genvar antenna_index;
            for (antenna_index = 0; antenna_index < 8; antenna_index = antenna_index + 1) begin : g_lacking
                assign lacking[8*channel + antenna_index] = capture_enable[channel] && next_q[antenna_index] < decided_q;
            end

            // Store an output of the schedule at its own place
            wire       own   = dec_schedule_q == schedule_q;
            wire       ahead = {1'b0, dec_place_q} >= next_q[dec_antenna_q];

            assign hit[channel]  = dec_valid_q && own && capture_enable[channel] && dec_window_q && ahead;
            assign fill[channel] = |fill_antenna_select;

            wire [2:0] antenna = hit[channel] ? dec_antenna_q : fill_antenna;
            wire [9:0] place   = hit[channel] ? dec_place_q : next_q[fill_antenna][9:0];

            integer reset_index;

            always @(posedge clk) begin
                if (!rst_n || capture_start) begin
                    for (reset_index = 0; reset_index < 8; reset_index = reset_index + 1)
                        next_q[reset_index] <= 11'd0;
                end else if (hit[channel] || fill[channel]) begin
                    next_q[antenna] <= {1'b0, place} + 11'd1;
                end
            end

            wire [7:0] finished;

            for (antenna_index = 0; antenna_index < 8; antenna_index = antenna_index + 1) begin : g_finished
                assign finished[antenna_index] = next_q[antenna_index][10];
            end

            assign channel_done[channel] = !capture_channels[channel] || &finished;

            // Register the write at the bit-reversed address
            wire [9:0] reversed;

            genvar bit_index;
            for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_reverse
                assign reversed[bit_index] = place[9-bit_index];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_valid_q[channel] <= 1'b0;
                end else begin
                    write_valid_q[channel] <= hit[channel] || fill[channel];
                end
            end

            always @(posedge clk) begin
                write_antenna_q[3*channel +: 3]   <= antenna;
                write_address_q[11*channel +: 11] <= {channel == 1, reversed};
                write_data_q[36*channel +: 36]    <= hit[channel] ? {dec_q_q, dec_i_q} : 36'd0;
            end
        end
    endgenerate

    assign capture_hit  = |hit || |fill;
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

    function [2:0] encode;
        input [7:0] select;
        integer k;
        begin
            encode = 3'd0;
            for (k = 0; k < 8; k = k + 1)
                if (select[k])
                    encode = k[2:0];
        end
    endfunction

endmodule
