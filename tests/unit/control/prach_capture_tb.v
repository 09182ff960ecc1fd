// Capture and buffer ownership testbench

`timescale 1ps/1ps

module prach_capture_tb;

    parameter NCH = 1;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #452 clk = !clk;

    // Decimator outputs driven by the bench
    reg  [NCH-1:0]    dec_valid   = {NCH{1'b0}};
    reg  [3*NCH-1:0]  dec_antenna = {3*NCH{1'b0}};
    reg  [11*NCH-1:0] dec_index   = {11*NCH{1'b0}};
    reg  [18*NCH-1:0] dec_i       = {18*NCH{1'b0}};
    reg  [18*NCH-1:0] dec_q       = {18*NCH{1'b0}};
    reg  [NCH-1:0]    dec_schedule = {NCH{1'b0}};

    reg               in_frame_start = 1'b0;
    reg               in_occ_request = 1'b0;
    reg               config_take    = 1'b0;
    reg  [NCH-1:0]    config_channels;
    reg  [10:0]       config_first_index;
    reg               fft_done = 1'b0;
    reg               out_done = 1'b0;

    wire              capture_start;
    wire [NCH-1:0]    capture_enable;
    wire [NCH-1:0]    capture_channels;
    wire [10:0]       first_index;
    wire              capture_hit;
    wire              capture_done;
    wire [7:0]        cap_buf_enable;
    wire [8*11-1:0]   cap_buf_address;
    wire [8*36-1:0]   cap_buf_write_data;
    wire              fft_start;
    wire [1:0]        fft_channel_mask;
    wire              out_start;
    wire [7:0]        buf_enable;
    wire [7:0]        buf_write;
    wire [8*11-1:0]   buf_address;
    wire [8*36-1:0]   buf_write_data;
    wire [15:0]       occ_count;
    wire [15:0]       drop_count;

    prach_capture #(
        .NCH (NCH)
    ) u_capture (
        .clk                (clk),
        .rst_n              (rst_n),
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
        .dec_i              (dec_i),
        .dec_q              (dec_q),
        .cap_buf_enable     (cap_buf_enable),
        .cap_buf_address    (cap_buf_address),
        .cap_buf_write_data (cap_buf_write_data)
    );

    prach_control #(
        .NCH (NCH)
    ) u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .in_frame_start     (in_frame_start),
        .in_occ_request     (in_occ_request),
        .config_take        (config_take),
        .config_channels    (config_channels),
        .config_first_index (config_first_index),
        .config_freq_words  ({18*NCH{1'b0}}),
        .config_valid       (),
        .config_request     (),
        .restart            (),
        .freq_words         (),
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
        .out_channel_mask   (),
        .out_done           (out_done),
        .cap_buf_enable     (cap_buf_enable),
        .cap_buf_address    (cap_buf_address),
        .cap_buf_write_data (cap_buf_write_data),
        .fft_buf_enable     (8'h00),
        .fft_buf_write      (8'h00),
        .fft_buf_address    (88'd0),
        .fft_buf_write_data (288'd0),
        .out_buf_enable     (8'h00),
        .out_buf_address    (88'd0),
        .buf_enable         (buf_enable),
        .buf_write          (buf_write),
        .buf_address        (buf_address),
        .buf_write_data     (buf_write_data),
        .occ_count          (occ_count),
        .drop_count         (drop_count),
        .occ_drop           (),
        .busy               ()
    );

    // Check every buffer write against its expected sample
    integer failures = 0;
    integer writes [0:15];
    integer antenna;
    integer channel;
    integer sample;
    integer m0;
    reg     fft_started;
    reg [9:0] reversed;
    integer bit_index;

    always @(posedge clk) begin
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            if (buf_enable[antenna]) begin
                channel = buf_address[11*antenna + 10];
                for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
                    reversed[bit_index] = buf_address[11*antenna + 9 - bit_index];
                end
                sample = reversed;
                if (!buf_write[antenna] || fft_started
                    || buf_write_data[36*antenna +: 18] !== m0 + sample
                    || buf_write_data[36*antenna + 18 +: 18] !== 16 * antenna + channel
                    || channel >= NCH) begin
                    $display("FAIL write to buffer %0d address %0d data %h", antenna,
                             buf_address[11*antenna +: 11], buf_write_data[36*antenna +: 36]);
                    failures = failures + 1;
                end
                writes[8*channel+antenna] = writes[8*channel+antenna] + 1;
            end
        end
        if (fft_start) begin
            fft_started = 1'b1;
        end
    end

    // Toggle the schedule tag with each restart, as the decimators do
    always @(posedge clk) begin
        if (!rst_n) begin
            dec_schedule <= {NCH{1'b0}};
        end else if (capture_start) begin
            dec_schedule <= ~dec_schedule;
        end
    end

    // Send one decimated output per antenna and channel for each m.
    // Channel 1 runs four cycles behind channel 0, so the same antenna never meets.
    task decimate(input integer last_m);
        integer m;
        integer slot;
        begin
            for (m = 0; m <= last_m; m = m + 1) begin
                for (slot = 0; slot < 12; slot = slot + 1) begin
                    @(posedge clk);
                    #1;
                    dec_valid = {NCH{1'b0}};
                    for (channel = 0; channel < NCH; channel = channel + 1) begin
                        antenna = slot - 4 * channel;
                        if (antenna >= 0 && antenna < 8) begin
                            dec_valid[channel]             = 1'b1;
                            dec_antenna[3*channel +: 3]    = antenna;
                            dec_index[11*channel +: 11]    = m > 2047 ? 2047 : m;
                            dec_i[18*channel +: 18]        = m;
                            dec_q[18*channel +: 18]        = 16 * antenna + channel;
                        end
                    end
                end
            end
            @(posedge clk);
            #1;
            dec_valid = {NCH{1'b0}};
        end
    endtask

    task request_occasion;
        begin
            @(posedge clk);
            #1;
            in_frame_start = 1'b1;
            in_occ_request = 1'b1;
            @(posedge clk);
            #1;
            in_frame_start = 1'b0;
            in_occ_request = 1'b0;
        end
    endtask

    task pulse_done(input output_done);
        begin
            @(posedge clk);
            #1;
            fft_done = !output_done;
            out_done = output_done;
            @(posedge clk);
            #1;
            fft_done = 1'b0;
            out_done = 1'b0;
        end
    endtask

    task load_config(input integer seq_offset);
        begin
            @(posedge clk);
            #1;
            config_take        = 1'b1;
            config_channels    = (1 << NCH) - 1;
            config_first_index = seq_offset / 96 + 11;
            @(posedge clk);
            #1;
            config_take = 1'b0;
        end
    endtask

    task run_occasion(input integer seq_offset);
        begin
            m0 = seq_offset / 96 + 11;
            fft_started = 1'b0;
            for (antenna = 0; antenna < 16; antenna = antenna + 1) begin
                writes[antenna] = 0;
            end
            load_config(seq_offset);
            request_occasion;
            decimate(m0 + 1030);
            repeat (4) @(posedge clk);
            for (antenna = 0; antenna < 8 * NCH; antenna = antenna + 1) begin
                if (writes[antenna] != 1024) begin
                    $display("FAIL channel %0d antenna %0d got %0d writes", antenna / 8, antenna % 8, writes[antenna]);
                    failures = failures + 1;
                end
            end
            if (!fft_started || fft_channel_mask != (1 << NCH) - 1) begin
                $display("FAIL transform not started with mask %b", fft_channel_mask);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        $display("prach_capture_tb: NCH = %0d", NCH);
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;

        $display("occasion with SEQ_OFFSET 12672");
        run_occasion(12672);
        pulse_done(1'b0);
        pulse_done(1'b1);

        $display("occasion with SEQ_OFFSET 131040, window past the saturated index");
        run_occasion(131040);

        $display("occasion dropped at its first write while the transform owns the buffers");
        load_config(1248);
        request_occasion;
        m0 = 1248 / 96 + 11;
        fft_started = 1'b1;
        decimate(m0 + 2);
        if (drop_count !== 16'd1 || u_control.capture_active_q !== 1'b0) begin
            $display("FAIL drop at first write, count %0d", drop_count);
            failures = failures + 1;
        end
        pulse_done(1'b0);
        pulse_done(1'b1);
        if (occ_count !== 16'd2) begin
            $display("FAIL occasion count %0d", occ_count);
            failures = failures + 1;
        end

        if (failures == 0) begin
            $display("PASS prach_capture_tb NCH = %0d", NCH);
        end else begin
            $display("FAIL prach_capture_tb NCH = %0d: %0d checks failed", NCH, failures);
        end
        $finish;
    end

endmodule
