// PRACH extraction front end

module prach #(
    parameter NCH = 1
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire [31:0] s_axis_tdata,
    input  wire [2:0]  s_axis_tuser,
    input  wire        occ_start,

    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire [63:0] m_axis_tdata,
    output wire [7:0]  m_axis_tkeep,
    output wire        m_axis_tlast,
    output wire [13:0] m_axis_tuser,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Synchronize the resets
    wire core_rst_n;
    wire apb_rst_n;

    prach_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .rst_n_sync  (core_rst_n)
    );

    prach_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .async_rst_n (presetn),
        .rst_n_sync  (apb_rst_n)
    );

    // Fan out the core reset
    wire           rst_n_control;
    wire           rst_n_back;
    wire           rst_n_output;
    wire [NCH-1:0] rst_n_front;
    wire           rst_n_input;

    prach_reset_fanout #(
        .NCH (NCH)
    ) u_reset_fanout (
        .clk           (clk),
        .rst_n_sync    (core_rst_n),
        .rst_n_control (rst_n_control),
        .rst_n_back    (rst_n_back),
        .rst_n_output  (rst_n_output),
        .rst_n_front   (rst_n_front),
        .rst_n_input   (rst_n_input)
    );

    // Take in the samples
    wire        in_valid;
    wire [2:0]  in_antenna;
    wire [15:0] in_i;
    wire [15:0] in_q;
    wire        in_frame_start;
    wire        in_occ_request;
    wire        event_tag_error;
    wire        event_short_frame;
    wire        event_stray_occ;

    prach_input u_input (
        .clk               (clk),
        .rst_n             (rst_n_input),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tuser      (s_axis_tuser),
        .occ_start         (occ_start),
        .in_valid          (in_valid),
        .in_antenna        (in_antenna),
        .in_i              (in_i),
        .in_q              (in_q),
        .in_frame_start    (in_frame_start),
        .in_occ_request    (in_occ_request),
        .event_tag_error   (event_tag_error),
        .event_short_frame (event_short_frame),
        .event_stray_occ   (event_stray_occ)
    );

    // Shift and decimate each channel
    wire              restart;
    wire [18*NCH-1:0] freq_words;
    wire [NCH-1:0]    dec_valid;
    wire [3*NCH-1:0]  dec_antenna;
    wire [12*NCH-1:0] dec_index;
    wire [NCH-1:0]    dec_schedule;
    wire [NCH-1:0]    dec_block;
    wire [NCH-1:0]    dec_block_schedule;
    wire [18*NCH-1:0] dec_i;
    wire [18*NCH-1:0] dec_q;
    wire [8*NCH-1:0]  dec_overload;

    genvar channel;

    generate
        for (channel = 0; channel < NCH; channel = channel + 1) begin : g_channel
            wire        shift_valid;
            wire [2:0]  shift_antenna;
            wire [17:0] shift_i;
            wire [17:0] shift_q;
            wire        shift_frame_start;
            wire        shift_restart;

            prach_shifter #(
                .CHANNEL (channel)
            ) u_shifter (
                .clk               (clk),
                .rst_n             (rst_n_front[channel]),
                .in_valid          (in_valid),
                .in_antenna        (in_antenna),
                .in_i              (in_i),
                .in_q              (in_q),
                .in_frame_start    (in_frame_start),
                .restart           (restart),
                .freq_word         (freq_words[18*channel +: 18]),
                .shift_valid       (shift_valid),
                .shift_antenna     (shift_antenna),
                .shift_i           (shift_i),
                .shift_q           (shift_q),
                .shift_frame_start (shift_frame_start),
                .shift_restart     (shift_restart)
            );

            prach_decimator #(
                .CHANNEL (channel)
            ) u_decimator (
                .clk                (clk),
                .rst_n              (rst_n_front[channel]),
                .scan_en            (scan_en),
                .shift_valid        (shift_valid),
                .shift_antenna      (shift_antenna),
                .shift_i            (shift_i),
                .shift_q            (shift_q),
                .shift_frame_start  (shift_frame_start),
                .shift_restart      (shift_restart),
                .dec_valid          (dec_valid[channel]),
                .dec_antenna        (dec_antenna[3*channel +: 3]),
                .dec_index          (dec_index[12*channel +: 12]),
                .dec_schedule       (dec_schedule[channel]),
                .dec_block          (dec_block[channel]),
                .dec_block_schedule (dec_block_schedule[channel]),
                .dec_i              (dec_i[18*channel +: 18]),
                .dec_q              (dec_q[18*channel +: 18]),
                .overload           (dec_overload[8*channel +: 8])
            );
        end
    endgenerate

    // Capture the sequences
    wire            capture_start;
    wire [NCH-1:0]  capture_enable;
    wire [NCH-1:0]  capture_channels;
    wire [10:0]     first_index;
    wire            capture_hit;
    wire            capture_done;
    wire [7:0]      cap_buf_enable;
    wire [8*11-1:0] cap_buf_address;
    wire [8*36-1:0] cap_buf_write_data;

    prach_capture #(
        .NCH (NCH)
    ) u_capture (
        .clk                (clk),
        .rst_n              (rst_n_control),
        .capture_start      (capture_start),
        .capture_enable     (capture_enable),
        .capture_channels   (capture_channels),
        .first_index        (first_index),
        .capture_hit        (capture_hit),
        .capture_done       (capture_done),
        .dec_valid          (dec_valid),
        .dec_antenna        (dec_antenna),
        .dec_index          (dec_index),
        .dec_schedule       (dec_schedule),
        .dec_block          (dec_block),
        .dec_block_schedule (dec_block_schedule),
        .dec_i              (dec_i),
        .dec_q              (dec_q),
        .cap_buf_enable     (cap_buf_enable),
        .cap_buf_address    (cap_buf_address),
        .cap_buf_write_data (cap_buf_write_data)
    );

    // Control the occasions and buffer ports
    wire              config_take;
    wire [NCH-1:0]    core_config_channels;
    wire [10:0]       core_config_first_index;
    wire [18*NCH-1:0] core_config_freq_words;
    wire              config_valid;
    wire              config_request;
    wire              fft_start;
    wire [1:0]        fft_channel_mask;
    wire              fft_done;
    wire              out_start;
    wire [1:0]        out_channel_mask;
    wire              out_done;
    wire [7:0]        fft_buf_enable;
    wire [7:0]        fft_buf_write;
    wire [8*11-1:0]   fft_buf_address;
    wire [8*36-1:0]   fft_buf_write_data;
    wire [7:0]        out_buf_enable;
    wire [8*11-1:0]   out_buf_address;
    wire [7:0]        buf_enable;
    wire [7:0]        buf_write;
    wire [8*11-1:0]   buf_address;
    wire [8*36-1:0]   buf_write_data;
    wire [8*36-1:0]   buf_read_data;
    wire [15:0]       occ_count;
    wire [15:0]       drop_count;
    wire              occ_drop;
    wire              busy;

    prach_control #(
        .NCH (NCH)
    ) u_control (
        .clk                (clk),
        .rst_n              (rst_n_control),
        .in_frame_start     (in_frame_start),
        .in_occ_request     (in_occ_request),
        .config_take        (config_take),
        .config_channels    (core_config_channels),
        .config_first_index (core_config_first_index),
        .config_freq_words  (core_config_freq_words),
        .config_valid       (config_valid),
        .config_request     (config_request),
        .restart            (restart),
        .freq_words         (freq_words),
        .capture_start      (capture_start),
        .capture_enable     (capture_enable),
        .capture_channels   (capture_channels),
        .first_index        (first_index),
        .capture_hit        (capture_hit),
        .capture_done       (capture_done),
        .fft_start          (fft_start),
        .fft_channel_mask   (fft_channel_mask),
        .fft_done           (fft_done),
        .out_start          (out_start),
        .out_channel_mask   (out_channel_mask),
        .out_done           (out_done),
        .cap_buf_enable     (cap_buf_enable),
        .cap_buf_address    (cap_buf_address),
        .cap_buf_write_data (cap_buf_write_data),
        .fft_buf_enable     (fft_buf_enable),
        .fft_buf_write      (fft_buf_write),
        .fft_buf_address    (fft_buf_address),
        .fft_buf_write_data (fft_buf_write_data),
        .out_buf_enable     (out_buf_enable),
        .out_buf_address    (out_buf_address),
        .buf_enable         (buf_enable),
        .buf_write          (buf_write),
        .buf_address        (buf_address),
        .buf_write_data     (buf_write_data),
        .occ_count          (occ_count),
        .drop_count         (drop_count),
        .occ_drop           (occ_drop),
        .busy               (busy)
    );

    // Place the preamble buffers
    genvar antenna;

    generate
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin : u_buffer
            prach_buffer u_bank (
                .clk            (clk),
                .buf_enable     (buf_enable[antenna]),
                .buf_write      (buf_write[antenna]),
                .buf_address    (buf_address[11*antenna +: 11]),
                .buf_write_data (buf_write_data[36*antenna +: 36]),
                .buf_read_data  (buf_read_data[36*antenna +: 36])
            );
        end
    endgenerate

    // Transform the sequences
    prach_fft u_fft (
        .clk                (clk),
        .rst_n              (rst_n_back),
        .fft_start          (fft_start),
        .fft_channel_mask   (fft_channel_mask),
        .fft_done           (fft_done),
        .fft_buf_enable     (fft_buf_enable),
        .fft_buf_write      (fft_buf_write),
        .fft_buf_address    (fft_buf_address),
        .fft_buf_write_data (fft_buf_write_data),
        .buf_read_data      (buf_read_data)
    );

    // Send the spectra
    wire output_tvalid;

    prach_output u_output (
        .clk              (clk),
        .rst_n            (rst_n_output),
        .out_start        (out_start),
        .out_channel_mask (out_channel_mask),
        .out_done         (out_done),
        .out_buf_enable   (out_buf_enable),
        .out_buf_address  (out_buf_address),
        .buf_read_data    (buf_read_data),
        .m_axis_tvalid    (output_tvalid),
        .m_axis_tready    (m_axis_tready),
        .m_axis_tdata     (m_axis_tdata),
        .m_axis_tkeep     (m_axis_tkeep),
        .m_axis_tlast     (m_axis_tlast),
        .m_axis_tuser     (m_axis_tuser)
    );

    // Drive tvalid low from the rst_n pin itself
    // The skid buffer's valid flops clear only when the synchronized reset
    // reaches them, three edges after rst_n falls, and the scan flops have no
    // asynchronous clear. Scan shift holds rst_n high, so the gate is open there.
    assign m_axis_tvalid = output_tvalid & rst_n;

    // Cross the configuration
    localparam CONFIG_WIDTH = NCH + 11 + 18 * NCH;

    wire [NCH-1:0]    apb_config_channels;
    wire [10:0]       apb_config_first_index;
    wire [18*NCH-1:0] apb_config_freq_words;
    wire              apb_config_write;
    wire              apb_config_pending;
    wire              apb_config_valid;
    wire              apb_core_reset;

    prach_cdc_config #(
        .WIDTH (CONFIG_WIDTH)
    ) u_cdc_config (
        .pclk                (pclk),
        .apb_rst_n           (apb_rst_n),
        .apb_config          ({apb_config_freq_words, apb_config_first_index, apb_config_channels}),
        .apb_config_write    (apb_config_write),
        .apb_config_pending  (apb_config_pending),
        .apb_config_valid    (apb_config_valid),
        .apb_core_reset      (apb_core_reset),
        .clk                 (clk),
        .rst_n               (rst_n_control),
        .core_config_valid   (config_valid),
        .core_config_request (config_request),
        .core_config_take    (config_take),
        .core_config         ({core_config_freq_words, core_config_first_index, core_config_channels})
    );

    // Register the overload events
    wire [7:0] overload_events;

    prach_overload #(
        .NCH (NCH)
    ) u_overload (
        .clk               (clk),
        .rst_n             (rst_n_control),
        .channel_overloads (dec_overload),
        .overload_events   (overload_events)
    );

    // Cross the status
    wire [3:0] apb_events;
    wire       apb_busy;
    wire [7:0] apb_overloads;

    prach_cdc_status u_cdc_status (
        .clk            (clk),
        .rst_n          (rst_n_control),
        .core_events    ({occ_drop, event_stray_occ, event_short_frame, event_tag_error}),
        .core_busy      (busy),
        .core_overloads (overload_events),
        .pclk           (pclk),
        .apb_events     (apb_events),
        .apb_overloads  (apb_overloads),
        .apb_busy       (apb_busy),
        .apb_core_reset (apb_core_reset)
    );

    // Cross the counters
    wire        counter_request;
    wire        counter_acknowledge;
    wire [31:0] counter_values;

    prach_cdc_counter u_cdc_counter (
        .clk             (clk),
        .rst_n           (rst_n_control),
        .occ_count       (occ_count),
        .drop_count      (drop_count),
        .pclk            (pclk),
        .apb_request     (counter_request),
        .apb_acknowledge (counter_acknowledge),
        .apb_counts      (counter_values)
    );

    // Serve the registers
    prach_apb #(
        .NCH (NCH)
    ) u_apb (
        .pclk                (pclk),
        .rst_n               (apb_rst_n),
        .psel                (psel),
        .penable             (penable),
        .pwrite              (pwrite),
        .paddr               (paddr),
        .pwdata              (pwdata),
        .prdata              (prdata),
        .pready              (pready),
        .pslverr             (pslverr),
        .config_channels     (apb_config_channels),
        .config_first_index  (apb_config_first_index),
        .config_freq_words   (apb_config_freq_words),
        .config_write        (apb_config_write),
        .config_pending      (apb_config_pending),
        .config_valid        (apb_config_valid),
        .core_events         (apb_events),
        .core_busy           (apb_busy),
        .core_reset          (apb_core_reset),
        .core_overloads      (apb_overloads),
        .counter_request     (counter_request),
        .counter_acknowledge (counter_acknowledge),
        .counter_values      (counter_values)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 16'd0;

endmodule
