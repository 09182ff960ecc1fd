// Capture and buffer ownership testbench

`timescale 1ps/1ps

module prach_capture_tb;

    parameter NCH = 1;

    // Cycles of one decimated block: the block pulses, then one output per antenna and channel every third
    // cycle, channel 1 one cycle behind channel 0 as in the core
    localparam integer BLOCK_CYCLES = 30;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #452 clk = !clk;

    // Decimator outputs driven by the bench
    reg  [NCH-1:0]    dec_valid   = {NCH{1'b0}};
    reg  [3*NCH-1:0]  dec_antenna = {3*NCH{1'b0}};
    reg  [12*NCH-1:0] dec_index   = {12*NCH{1'b0}};
    reg  [18*NCH-1:0] dec_i       = {18*NCH{1'b0}};
    reg  [18*NCH-1:0] dec_q       = {18*NCH{1'b0}};
    reg  [NCH-1:0]    dec_schedule = {NCH{1'b0}};
    reg  [NCH-1:0]    dec_block   = {NCH{1'b0}};
    reg               stale_block = 1'b0;
    wire [NCH-1:0]    dec_block_schedule = dec_schedule ^ {NCH{stale_block}};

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
        .dec_block          (dec_block),
        .dec_block_schedule (dec_block_schedule),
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

    // Outputs that the decimators do not present, by (8 x channel + antenna) x 4096 + m
    reg     absent [0:16*4096-1];
    integer late_m = -1;
    integer late_antenna = 0;

    // Writes of each place in the occasion, by (8 x channel + antenna) x 1024 + s
    integer written [0:16*1024-1];
    integer failures = 0;
    integer m0 = 0;
    reg     fft_started = 1'b0;
    integer cycle = 0;
    integer block_epoch = 0;
    integer zero_epoch = -1;
    integer zero_key = -1;
    integer zero_writes = 0;

    function [35:0] expected_word;
        input integer channel;
        input integer antenna;
        input integer sample;
        reg [17:0] value_i;
        reg [17:0] value_q;
        begin
            value_i = m0 + sample;
            value_q = 16 * antenna + channel + 1;
            if (absent[(8 * channel + antenna) * 4096 + m0 + sample])
                expected_word = 36'd0;
            else
                expected_word = {value_q, value_i};
        end
    endfunction

    // Check every buffer write against the place it goes to
    integer   antenna;
    integer   channel;
    integer   sample;
    integer   bit_index;
    integer   real_count;
    integer   zero_count;
    integer   key;
    reg [9:0] reversed;

    always @(posedge clk) begin
        cycle = cycle + 1;
        real_count = 0;
        zero_count = 0;
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            if (buf_enable[antenna]) begin
                channel = buf_address[11*antenna + 10];
                for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
                    reversed[bit_index] = buf_address[11*antenna + 9 - bit_index];
                end
                sample = reversed;
                key = 8 * channel + antenna;
                if (!buf_write[antenna] || fft_started || channel >= NCH
                    || buf_write_data[36*antenna +: 36] !== expected_word(channel, antenna, sample)) begin
                    $display("FAIL cycle %0d: write to buffer %0d channel %0d place %0d data %h, expected %h", cycle,
                             antenna, channel, sample, buf_write_data[36*antenna +: 36],
                             expected_word(channel, antenna, sample));
                    failures = failures + 1;
                end
                written[key*1024 + sample] = written[key*1024 + sample] + 1;

                // Zero writes of one block go lowest channel, then lowest antenna, first
                if (buf_write_data[36*antenna +: 36] == 36'd0) begin
                    zero_count = zero_count + 1;
                    zero_writes = zero_writes + 1;
                    if (zero_epoch == block_epoch && key <= zero_key) begin
                        $display("FAIL cycle %0d: zero write of channel %0d antenna %0d after one of key %0d in the same block",
                                 cycle, channel, antenna, zero_key);
                        failures = failures + 1;
                    end
                    zero_epoch = block_epoch;
                    zero_key = key;
                end else begin
                    real_count = real_count + 1;
                end
            end
        end

        // Keep zero writes apart from each other and from real writes
        if (zero_count > 1 || (zero_count == 1 && real_count > 0)) begin
            $display("FAIL cycle %0d: %0d zero writes beside %0d output writes", cycle, zero_count, real_count);
            failures = failures + 1;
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

    task clear_occasion;
        integer index;
        begin
            for (index = 0; index < 16*4096; index = index + 1) begin
                absent[index] = 1'b0;
            end
            for (index = 0; index < 16*1024; index = index + 1) begin
                written[index] = 0;
            end
            late_m = -1;
            fft_started = 1'b0;
            zero_writes = 0;
        end
    endtask

    task lose;
        input integer channel_lost;
        input integer antenna_lost;
        input integer first_m;
        input integer last_m;
        integer m;
        begin
            if (channel_lost < NCH) begin
                for (m = first_m; m <= last_m; m = m + 1) begin
                    absent[(8 * channel_lost + antenna_lost) * 4096 + m] = 1'b1;
                end
            end
        end
    endtask

    task present;
        input integer channel_out;
        input integer antenna_out;
        input integer m;
        begin
            dec_valid[channel_out]                 = 1'b1;
            dec_antenna[3*channel_out +: 3]        = antenna_out;
            dec_index[12*channel_out +: 12]        = m;
            dec_i[18*channel_out +: 18]            = m;
            dec_q[18*channel_out +: 18]            = 16 * antenna_out + channel_out + 1;
        end
    endtask

    // Send one block: the pulse of output m on each channel, then the outputs m that are not absent
    // The late output, if any, follows the pulse of the block after its own, two cycles after its place
    // has been decided.
    task block;
        input integer m;
        integer slot;
        integer output_channel;
        integer output_antenna;
        begin
            for (slot = 0; slot < BLOCK_CYCLES; slot = slot + 1) begin
                @(posedge clk);
                #1;
                dec_valid = {NCH{1'b0}};
                dec_block = {NCH{1'b0}};
                if (slot < NCH) begin
                    dec_block[slot]            = 1'b1;
                    dec_index[12*slot +: 12]   = m;
                    if (slot == 0)
                        block_epoch = block_epoch + 1;
                end
                if (slot == 3 && late_m >= 0 && late_m == m - 1) begin
                    present(0, late_antenna, m - 1);
                end
                for (output_channel = 0; output_channel < NCH; output_channel = output_channel + 1) begin
                    if (slot >= 4 + output_channel && (slot - 4 - output_channel) % 3 == 0) begin
                        output_antenna = (slot - 4 - output_channel) / 3;
                        if (output_antenna < 8 && !absent[(8 * output_channel + output_antenna) * 4096 + m]
                            && !(late_m == m && output_channel == 0 && output_antenna == late_antenna)) begin
                            present(output_channel, output_antenna, m);
                        end
                    end
                end
            end
            @(posedge clk);
            #1;
            dec_valid = {NCH{1'b0}};
            dec_block = {NCH{1'b0}};
        end
    endtask

    task decimate;
        input integer first_m;
        input integer last_m;
        integer m;
        begin
            for (m = first_m; m <= last_m; m = m + 1) begin
                block(m);
            end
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

    // Require one write of every place and the transform started on every channel
    task check_occasion;
        integer index;
        integer missed;
        begin
            repeat (4) @(posedge clk);
            missed = 0;
            for (index = 0; index < 8 * NCH * 1024; index = index + 1) begin
                if (written[index] != 1) begin
                    if (missed < 8)
                        $display("FAIL channel %0d antenna %0d place %0d written %0d times", index / 8192,
                                 (index / 1024) % 8, index % 1024, written[index]);
                    missed = missed + 1;
                end
            end
            if (missed > 0) begin
                $display("FAIL %0d places not written exactly once", missed);
                failures = failures + 1;
            end else begin
                $display("  every place written once, %0d of them with zero", zero_writes);
            end
            if (!fft_started || fft_channel_mask != (1 << NCH) - 1) begin
                $display("FAIL transform not started with mask %b", fft_channel_mask);
                failures = failures + 1;
            end
        end
    endtask

    task run_occasion(input integer seq_offset);
        begin
            m0 = seq_offset / 96 + 11;
            clear_occasion;
            load_config(seq_offset);
            request_occasion;
            decimate(0, m0 + 1030);
            check_occasion;
        end
    endtask

    // Occasion whose antennas lack outputs, with a stale block pulse, a late output and a lacking last output
    task run_lossy_occasion(input integer seq_offset);
        integer waited;
        begin
            m0 = seq_offset / 96 + 11;
            clear_occasion;
            lose(0, 0, m0, m0);
            lose(1, 3, m0, m0);
            lose(0, 2, m0 + 5, m0 + 5);
            lose(0, 5, m0 + 5, m0 + 5);
            lose(0, 7, m0 + 5, m0 + 5);
            lose(1, 5, m0 + 5, m0 + 5);
            lose(0, 7, m0 + 100, m0 + 109);
            lose(1, 1, m0 + 100, m0 + 109);
            for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
                lose(0, antenna, m0 + 200, m0 + 200);
                lose(1, antenna, m0 + 300, m0 + 300);
            end
            lose(0, 3, m0 + 1023, m0 + 1023);
            lose(1, 6, m0 + 1023, m0 + 1023);

            // Treat the late output's place as lacking, since it is decided before the output arrives
            late_m = m0 + 400;
            late_antenna = 4;
            absent[4 * 4096 + late_m] = 1'b1;

            load_config(seq_offset);
            request_occasion;

            $display("  block pulse of the earlier schedule at m = %0d", m0 + 1024);
            repeat (8) @(posedge clk);
            #1;
            stale_block                = 1'b1;
            dec_block[0]               = 1'b1;
            dec_index[11:0]            = m0 + 1024;
            @(posedge clk);
            #1;
            stale_block  = 1'b0;
            dec_block[0] = 1'b0;
            repeat (12) @(posedge clk);
            if (zero_writes != 0 || capture_done) begin
                $display("FAIL a pulse of the earlier schedule gave %0d zero writes, capture_done %b", zero_writes, capture_done);
                failures = failures + 1;
            end

            $display("  outputs up to m0 + 1023, with outputs lacking at s = 0, 5, 100 to 109, 200, 300, 400 (late) and 1023");
            decimate(0, m0 + 1023);
            repeat (3 * BLOCK_CYCLES) @(posedge clk);
            if (capture_done || fft_started) begin
                $display("FAIL capture ended before the pulse of output m0 + 1024, capture_done %b", capture_done);
                failures = failures + 1;
            end

            // End at the next block pulse
            @(posedge clk);
            #1;
            block_epoch     = block_epoch + 1;
            dec_block[0]    = 1'b1;
            dec_index[11:0] = m0 + 1024;
            waited = 0;
            @(posedge clk);
            #1;
            dec_block = {NCH{1'b0}};
            if (NCH == 2) begin
                dec_block[1]     = 1'b1;
                dec_index[23:12] = m0 + 1024;
            end
            while (!capture_done && waited < 20) begin
                @(posedge clk);
                #1;
                dec_block = {NCH{1'b0}};
                waited = waited + 1;
            end
            $display("  capture_done %0d cycles after the pulse of output m0 + 1024", waited + 1);
            if (!capture_done || waited + 1 > 8) begin
                $display("FAIL capture not done within 8 cycles of the pulse of output m0 + 1024");
                failures = failures + 1;
            end
            decimate(m0 + 1024, m0 + 1030);
            check_occasion;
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

        $display("occasion with SEQ_OFFSET 1248 and lacking outputs");
        run_lossy_occasion(1248);
        pulse_done(1'b0);
        pulse_done(1'b1);

        $display("occasion with SEQ_OFFSET 131040, window up to m = 2399");
        run_occasion(131040);

        $display("occasion dropped at its first write while the transform owns the buffers");
        clear_occasion;
        load_config(1248);
        request_occasion;
        m0 = 1248 / 96 + 11;
        fft_started = 1'b1;
        decimate(0, m0 + 2);
        if (drop_count !== 16'd1 || u_control.capture_active_q !== 1'b0) begin
            $display("FAIL drop at first write, count %0d", drop_count);
            failures = failures + 1;
        end
        pulse_done(1'b0);
        pulse_done(1'b1);
        if (occ_count !== 16'd3) begin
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
