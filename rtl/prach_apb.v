// APB3 register slave

module prach_apb #(
    parameter NCH = 1
) (
    input  wire              pclk,
    input  wire              rst_n,
    input  wire              psel,
    input  wire              penable,
    input  wire              pwrite,
    input  wire [11:0]       paddr,
    input  wire [31:0]       pwdata,
    output wire [31:0]       prdata,
    output wire              pready,
    output wire              pslverr,

    output wire [NCH-1:0]    config_channels,
    output wire [10:0]       config_first_index,
    output wire [18*NCH-1:0] config_freq_words,
    output wire              config_write,
    input  wire              config_pending,
    input  wire              config_valid,

    input  wire [3:0]        core_events,
    input  wire              core_busy,
    input  wire              core_reset,
    input  wire [7:0]        core_overloads,

    output wire              counter_request,
    input  wire              counter_acknowledge,
    input  wire [31:0]       counter_values
);

    localparam [1:0]  CHANNEL_COUNT   = NCH[1:0];
    localparam [11:0] DECIMATOR_DELAY = 12'd1174;
    localparam [3:0]  REVISION        = 4'd1;

    // Decode the address
    wire access     = psel && penable;
    wire sel_ctrl   = paddr == 12'h000;
    wire sel_seq    = paddr == 12'h004;
    wire sel_freq0  = paddr == 12'h008;
    wire sel_freq1  = paddr == 12'h00C && NCH == 2;
    wire sel_status = paddr == 12'h010;
    wire sel_occ    = paddr == 12'h014;
    wire sel_drop   = paddr == 12'h018;
    wire sel_info   = paddr == 12'h01C;

    wire sel_counter  = sel_occ || sel_drop;
    wire sel_readonly = sel_counter || sel_info;
    wire mapped       = sel_ctrl || sel_seq || sel_freq0 || sel_freq1 || sel_status || sel_readonly;

    // Check SEQ_OFFSET
    wire [11:0] seq_thirds = pwdata[16:5];
    reg  [2:0]  seq_residue;
    integer     pair;

    // Sum the bit pairs modulo 3 (every power of 4 leaves 1)
    always @* begin
        seq_residue = 3'd0;
        for (pair = 0; pair < 6; pair = pair + 1) begin
            seq_residue = seq_residue + {1'b0, seq_thirds[2*pair+1 -: 2]};
            if (seq_residue >= 3'd3) begin
                seq_residue = seq_residue - 3'd3;
            end
        end
    end

    wire seq_ok = pwdata[31:17] == 15'd0
               && pwdata[4:0] == 5'd0
               && seq_residue == 3'd0
               && seq_thirds >= 12'd39;

    // Check a frequency word
    wire freq_ok = pwdata[31:18] == 14'd0 && !(pwdata[17] && pwdata[16]);

    // Complete counter reads through the handshake
    reg        request_q;
    reg        count_valid_q;
    reg [15:0] count_q;

    wire counter_read = access && !pwrite && sel_counter;

    always @(posedge pclk) begin
        if (!rst_n || !counter_read || core_reset) begin
            request_q     <= 1'b0;
            count_valid_q <= 1'b0;
        end else if (count_valid_q) begin
            count_valid_q <= 1'b0;
        end else if (request_q && counter_acknowledge) begin
            request_q     <= 1'b0;
            count_valid_q <= 1'b1;
        end else if (!request_q && !counter_acknowledge) begin
            request_q <= 1'b1;
        end
    end

    // Held bundle, qualified by counter_acknowledge
    always @(posedge pclk) begin
        if (request_q && counter_acknowledge) begin
            count_q <= sel_drop ? counter_values[31:16] : counter_values[15:0];
        end
    end

    assign counter_request = request_q;

    // Hold every transfer while the slave is in reset.
    // A counter read waits for its value, except while the core is in reset.
    wire counter_wait = counter_read && !core_reset && !count_valid_q;
    wire ready        = rst_n && !counter_wait;

    wire write_error = !mapped
                    || sel_readonly
                    || (sel_seq && !seq_ok)
                    || ((sel_freq0 || sel_freq1) && !freq_ok);
    wire read_error  = !mapped || (sel_counter && core_reset);
    wire error       = pwrite ? write_error : read_error;

    wire write = access && pwrite && ready && !error;

    // Write the configuration
    reg [NCH-1:0]    channels_q;
    reg [16:0]       seq_offset_q;
    reg [18*NCH-1:0] freq_words_q;

    always @(posedge pclk) begin
        if (!rst_n) begin
            channels_q   <= {NCH{1'b0}};
            seq_offset_q <= 17'd12672;
            freq_words_q <= {18*NCH{1'b0}};
        end else if (write) begin
            if (sel_ctrl) begin
                channels_q <= pwdata[NCH-1:0];
            end
            if (sel_seq) begin
                seq_offset_q <= pwdata[16:0];
            end
            if (sel_freq0) begin
                freq_words_q[17:0] <= pwdata[17:0];
            end
            if (sel_freq1) begin
                freq_words_q[18*NCH-1:18*NCH-18] <= pwdata[17:0];
            end
        end
    end

    assign config_write = write && (sel_ctrl || sel_seq || sel_freq0 || sel_freq1);

    // Send the first captured output, SEQ_OFFSET/96 + 11, instead of SEQ_OFFSET.
    // The product by 2731 over 8192 is floor(x/3) for every 12-bit x.
    wire [23:0] seq_product = seq_offset_q[16:5] * 12'd2731;

    assign config_channels    = channels_q;
    assign config_first_index = seq_product[23:13] + 11'd11;
    assign config_freq_words  = freq_words_q;

    // Set and clear the sticky bits
    reg [3:0] sticky_q;

    always @(posedge pclk) begin
        if (!rst_n) begin
            sticky_q <= 4'd0;
        end else if (write && sel_status) begin
            sticky_q <= (sticky_q & ~pwdata[3:0]) | core_events;
        end else begin
            sticky_q <= sticky_q | core_events;
        end
    end

    // Set and clear the overload bits
    reg [7:0] overload_q;

    always @(posedge pclk) begin
        if (!rst_n) begin
            overload_q <= 8'd0;
        end else if (write && sel_status) begin
            overload_q <= (overload_q & ~pwdata[23:16]) | core_overloads;
        end else begin
            overload_q <= overload_q | core_overloads;
        end
    end

    // Select the read data
    reg [31:0] read_data;

    always @* begin
        read_data = 32'd0;
        if (sel_ctrl) begin
            read_data[NCH-1:0] = channels_q;
        end
        if (sel_seq) begin
            read_data[16:0] = seq_offset_q;
        end
        if (sel_freq0) begin
            read_data[17:0] = freq_words_q[17:0];
        end
        if (sel_freq1) begin
            read_data[17:0] = freq_words_q[18*NCH-1:18*NCH-18];
        end
        if (sel_status) begin
            read_data[3:0]  = sticky_q;
            read_data[8]    = config_valid;
            read_data[9]    = core_reset;
            read_data[10]   = core_busy;
            read_data[11]   = config_pending;
            read_data[23:16] = overload_q;
        end
        if (sel_counter && count_valid_q && !core_reset) begin
            read_data[15:0] = count_q;
        end
        if (sel_info) begin
            read_data[1:0]   = CHANNEL_COUNT;
            read_data[7:4]   = REVISION;
            read_data[27:16] = DECIMATOR_DELAY;
        end
    end

    assign prdata  = read_data;
    assign pready  = ready;
    assign pslverr = error;

endmodule
