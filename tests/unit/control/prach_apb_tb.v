// APB slave and crossing testbench

`timescale 1ps/1ps

module prach_apb_tb;

    parameter NCH = 1;

    localparam CONFIG_WIDTH = NCH + 11 + 18 * NCH;

    // Clocks and resets
    reg clk     = 1'b0;
    reg pclk    = 1'b0;
    reg rst_n   = 1'b0;
    reg presetn = 1'b0;

    always #452 clk = !clk;
    always #5000 pclk = !pclk;

    wire core_rst_n;
    wire apb_rst_n;
    wire rst_n_control;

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

    prach_reset_fanout #(
        .NCH (NCH)
    ) u_reset_fanout (
        .clk           (clk),
        .rst_n_sync    (core_rst_n),
        .rst_n_control (rst_n_control),
        .rst_n_back    (),
        .rst_n_output  (),
        .rst_n_front   (),
        .rst_n_input   ()
    );

    // Core side driven by the bench
    reg        in_frame_start = 1'b0;
    reg        in_occ_request = 1'b0;
    reg        capture_hit    = 1'b0;
    reg        capture_done   = 1'b0;
    reg        fft_done       = 1'b0;
    reg        out_done       = 1'b0;
    reg  [3:0] input_events   = 4'd0;

    wire              config_take;
    wire [NCH-1:0]    core_channels;
    wire [10:0]       core_first_index;
    wire [18*NCH-1:0] core_freq_words;
    wire              config_valid;
    wire              config_request;
    wire              restart;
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
        .config_channels    (core_channels),
        .config_first_index (core_first_index),
        .config_freq_words  (core_freq_words),
        .config_valid       (config_valid),
        .config_request     (config_request),
        .restart            (restart),
        .freq_words         (),
        .capture_start      (),
        .capture_enable     (),
        .capture_channels   (),
        .first_index        (),
        .capture_hit        (capture_hit),
        .capture_done       (capture_done),
        .fft_start          (),
        .fft_channel_mask   (),
        .fft_done           (fft_done),
        .out_start          (),
        .out_channel_mask   (),
        .out_done           (out_done),
        .cap_buf_enable     (8'd0),
        .cap_buf_address    (88'd0),
        .cap_buf_write_data (288'd0),
        .fft_buf_enable     (8'd0),
        .fft_buf_write      (8'd0),
        .fft_buf_address    (88'd0),
        .fft_buf_write_data (288'd0),
        .out_buf_enable     (8'd0),
        .out_buf_address    (88'd0),
        .buf_enable         (),
        .buf_write          (),
        .buf_address        (),
        .buf_write_data     (),
        .occ_count          (occ_count),
        .drop_count         (drop_count),
        .occ_drop           (occ_drop),
        .busy               (busy)
    );

    // Crossings
    wire [NCH-1:0]    apb_channels;
    wire [10:0]       apb_first_index;
    wire [18*NCH-1:0] apb_freq_words;
    wire              apb_config_write;
    wire              apb_config_pending;
    wire              apb_config_valid;
    wire [3:0]        apb_events;
    wire [7:0]        apb_overloads;
    wire              apb_busy;
    wire              apb_core_reset;
    wire              counter_request;
    wire              counter_acknowledge;
    wire [31:0]       counter_values;

    prach_cdc_config #(
        .WIDTH (CONFIG_WIDTH)
    ) u_cdc_config (
        .pclk               (pclk),
        .apb_rst_n          (apb_rst_n),
        .apb_config         ({apb_freq_words, apb_first_index, apb_channels}),
        .apb_config_write   (apb_config_write),
        .apb_config_pending (apb_config_pending),
        .apb_config_valid    (apb_config_valid),
        .apb_core_reset      (apb_core_reset),
        .clk                 (clk),
        .rst_n               (rst_n_control),
        .core_config_valid   (config_valid),
        .core_config_request (config_request),
        .core_config_take   (config_take),
        .core_config        ({core_freq_words, core_first_index, core_channels})
    );

    prach_cdc_status u_cdc_status (
        .clk            (clk),
        .rst_n          (rst_n_control),
        .core_events    ({occ_drop, input_events[2:0]}),
        .core_busy      (busy),
        .core_overloads (8'd0),
        .pclk           (pclk),
        .apb_events     (apb_events),
        .apb_overloads  (apb_overloads),
        .apb_busy       (apb_busy),
        .apb_core_reset (apb_core_reset)
    );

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

    // APB slave
    reg         psel    = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite  = 1'b0;
    reg  [11:0] paddr   = 12'd0;
    reg  [31:0] pwdata  = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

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
        .config_channels     (apb_channels),
        .config_first_index  (apb_first_index),
        .config_freq_words   (apb_freq_words),
        .config_write        (apb_config_write),
        .config_pending      (apb_config_pending),
        .config_valid        (apb_config_valid),
        .core_events         (apb_events),
        .core_overloads      (apb_overloads),
        .core_busy           (apb_busy),
        .core_reset          (apb_core_reset),
        .counter_request     (counter_request),
        .counter_acknowledge (counter_acknowledge),
        .counter_values      (counter_values)
    );

    // Bus master
    integer    failures = 0;
    reg [31:0] read_value;
    reg        read_error;
    integer    wait_states;
    reg        completed;
    integer    sweep;

    localparam [11:0] CTRL       = 12'h000;
    localparam [11:0] SEQ_OFFSET = 12'h004;
    localparam [11:0] FREQ0      = 12'h008;
    localparam [11:0] FREQ1      = 12'h00C;
    localparam [11:0] STATUS     = 12'h010;
    localparam [11:0] OCC_COUNT  = 12'h014;
    localparam [11:0] DROP_COUNT = 12'h018;
    localparam [11:0] INFO       = 12'h01C;

    localparam [31:0] CHANNEL_MASK = (1 << NCH) - 1;

    task apb_transfer(input write, input [11:0] address, input [31:0] data);
        begin
            @(posedge pclk);
            #1;
            psel    = 1'b1;
            penable = 1'b0;
            pwrite  = write;
            paddr   = address;
            pwdata  = data;
            @(posedge pclk);
            #1;
            penable     = 1'b1;
            wait_states = 0;
            @(posedge pclk);
            while (!pready && wait_states < 200) begin
                wait_states = wait_states + 1;
                @(posedge pclk);
            end
            read_value = prdata;
            read_error = pslverr;
            completed  = pready;
            #1;
            psel    = 1'b0;
            penable = 1'b0;
            if (!completed) begin
                $display("FAIL transfer to 0x%03x never completed", address);
                failures = failures + 1;
            end
        end
    endtask

    task check(input condition, input [8*48-1:0] message);
        begin
            if (!condition) begin
                $display("FAIL %0s (value 0x%08x, error %b, waits %0d)", message, read_value, read_error, wait_states);
                failures = failures + 1;
            end
        end
    endtask

    task expect_write(input [11:0] address, input [31:0] data, input error);
        begin
            apb_transfer(1'b1, address, data);
            check(read_error === error && wait_states == 0, "write response");
        end
    endtask

    task expect_read(input [11:0] address, input [31:0] data, input error);
        begin
            apb_transfer(1'b0, address, 32'd0);
            check(read_error === error && read_value === data, "read response");
        end
    endtask

    task wait_pclk(input integer cycles);
        begin
            repeat (cycles) @(posedge pclk);
        end
    endtask

    // Pulse an occasion request on the core side
    task occasion_request;
        begin
            @(posedge clk);
            #1;
            in_frame_start = 1'b1;
            in_occ_request = 1'b1;
            @(posedge clk);
            #1;
            in_frame_start = 1'b0;
            in_occ_request = 1'b0;
            repeat (7) @(posedge clk);
        end
    endtask

    task core_pulse(input integer which);
        begin
            @(posedge clk);
            #1;
            case (which)
                0: capture_hit  = 1'b1;
                1: capture_done = 1'b1;
                2: fft_done     = 1'b1;
                default: out_done = 1'b1;
            endcase
            @(posedge clk);
            #1;
            capture_hit  = 1'b0;
            capture_done = 1'b0;
            fft_done     = 1'b0;
            out_done     = 1'b0;
        end
    endtask

    task check_core_config(input [NCH-1:0] channels, input [16:0] seq_offset, input [17:0] freq0);
        begin
            if (u_control.pending_channels_q !== channels
                || u_control.pending_first_index_q !== seq_offset / 96 + 11
                || u_control.pending_freq_words_q[17:0] !== freq0
                || u_control.config_valid_q !== 1'b1) begin
                $display("FAIL core configuration %b %0d %0d, expected %b %0d %0d",
                         u_control.pending_channels_q, u_control.pending_first_index_q,
                         u_control.pending_freq_words_q[17:0], channels, seq_offset / 96 + 11, freq0);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        $display("prach_apb_tb: NCH = %0d", NCH);

        // Leave both resets
        wait_pclk(4);
        rst_n   = 1'b1;
        presetn = 1'b1;
        wait_pclk(12);

        $display("reset values");
        expect_read(CTRL, 32'd0, 1'b0);
        expect_read(SEQ_OFFSET, 32'd12672, 1'b0);
        expect_read(FREQ0, 32'd0, 1'b0);
        expect_read(FREQ1, 32'd0, NCH != 2);
        expect_read(STATUS, 32'h0000_0100, 1'b0);
        expect_read(OCC_COUNT, 32'd0, 1'b0);
        check(wait_states > 0, "counter read inserts wait states");
        expect_read(DROP_COUNT, 32'd0, 1'b0);
        expect_read(INFO, NCH | (1 << 4) | (1174 << 16), 1'b0);
        check_core_config(0, 12672, 0);

        $display("error responses");
        expect_read(12'h020, 32'd0, 1'b1);
        expect_read(12'h002, 32'd0, 1'b1);
        expect_read(12'hFFC, 32'd0, 1'b1);
        expect_write(12'h020, 32'd1, 1'b1);
        expect_write(OCC_COUNT, 32'd1, 1'b1);
        expect_write(DROP_COUNT, 32'd1, 1'b1);
        expect_write(INFO, 32'd1, 1'b1);
        expect_write(SEQ_OFFSET, 32'd1249, 1'b1);
        expect_write(SEQ_OFFSET, 32'd1280, 1'b1);
        expect_write(SEQ_OFFSET, 32'd1152, 1'b1);
        expect_write(SEQ_OFFSET, 32'd131136, 1'b1);
        expect_write(SEQ_OFFSET, 32'h8000_3180, 1'b1);
        expect_write(FREQ0, 32'd196608, 1'b1);
        expect_write(FREQ0, 32'hFFFF_FFFF, 1'b1);
        expect_write(FREQ1, 32'd5, NCH != 2);
        expect_read(SEQ_OFFSET, 32'd12672, 1'b0);
        expect_read(FREQ0, 32'd0, 1'b0);
        expect_read(FREQ1, NCH == 2 ? 32'd5 : 32'd0, NCH != 2);
        expect_write(FREQ1, 32'd0, NCH != 2);

        $display("SEQ_OFFSET sweep over every multiple of 32");
        for (sweep = 0; sweep < 4096; sweep = sweep + 1) begin
            apb_transfer(1'b1, SEQ_OFFSET, sweep * 32);
            check(read_error === !(sweep % 3 == 0 && sweep >= 39), "SEQ_OFFSET check");
            if (!read_error) begin
                check(apb_first_index === sweep / 3 + 11, "first captured output");
            end
        end
        expect_write(SEQ_OFFSET, 32'd12672 + 32'd16, 1'b1);
        expect_write(SEQ_OFFSET, 32'd12672, 1'b0);

        $display("configuration transfer");
        expect_write(CTRL, 32'hFFFF_FFFF, 1'b0);
        expect_read(CTRL, CHANNEL_MASK, 1'b0);
        expect_write(SEQ_OFFSET, 32'd131040, 1'b0);
        expect_write(SEQ_OFFSET, 32'd1248, 1'b0);
        expect_write(FREQ0, 32'd196607, 1'b0);
        expect_read(STATUS, 32'h0000_0900, 1'b0);
        wait_pclk(20);
        expect_read(STATUS, 32'h0000_0100, 1'b0);
        check_core_config(CHANNEL_MASK, 1248, 196607);
        expect_write(FREQ0, 32'd20000, 1'b0);
        expect_write(SEQ_OFFSET, 32'd12672, 1'b0);
        expect_write(CTRL, 32'd0, 1'b0);
        wait_pclk(20);
        check_core_config(0, 12672, 20000);

        $display("drops and counter reads");
        occasion_request;
        occasion_request;
        occasion_request;
        wait_pclk(6);
        expect_read(DROP_COUNT, 32'd3, 1'b0);
        check(wait_states > 0, "counter read inserts wait states");
        expect_read(STATUS, 32'h0000_0108, 1'b0);
        expect_write(STATUS, 32'h0000_0008, 1'b0);
        expect_read(STATUS, 32'h0000_0100, 1'b0);

        $display("one occasion, and a request during its capture");
        expect_write(CTRL, 32'd1, 1'b0);
        wait_pclk(20);
        occasion_request;
        check(u_control.capture_active_q === 1'b1, "occasion accepted");
        occasion_request;
        core_pulse(0);
        core_pulse(1);
        repeat (4) @(posedge clk);
        check(u_control.own_fft_q === 1'b1, "transform owns the buffers");
        wait_pclk(4);
        expect_read(STATUS, 32'h0000_0508, 1'b0);
        core_pulse(2);
        core_pulse(3);
        wait_pclk(6);
        expect_read(OCC_COUNT, 32'd1, 1'b0);
        expect_read(DROP_COUNT, 32'd4, 1'b0);

        $display("occasion dropped at its first write");
        occasion_request;
        core_pulse(0);
        core_pulse(1);
        occasion_request;
        core_pulse(0);
        repeat (4) @(posedge clk);
        check(u_control.capture_active_q === 1'b0, "second occasion dropped");
        core_pulse(2);
        core_pulse(3);
        wait_pclk(6);
        expect_read(OCC_COUNT, 32'd2, 1'b0);
        expect_read(DROP_COUNT, 32'd5, 1'b0);

        $display("sticky input events");
        @(posedge clk);
        #1;
        input_events = 4'b0101;
        @(posedge clk);
        #1;
        input_events = 4'b0000;
        repeat (9) @(posedge clk);
        #1;
        input_events = 4'b0010;
        @(posedge clk);
        #1;
        input_events = 4'b0000;
        wait_pclk(8);
        expect_read(STATUS, 32'h0000_010F, 1'b0);
        expect_write(STATUS, 32'h0000_0005, 1'b0);
        expect_read(STATUS, 32'h0000_010A, 1'b0);
        expect_write(STATUS, 32'hFFFF_FFFF, 1'b0);
        expect_read(STATUS, 32'h0000_0100, 1'b0);

        $display("counter read in flight when the core reset arrives");
        fork
            apb_transfer(1'b0, DROP_COUNT, 32'd0);
            begin
                @(posedge pclk);
                @(posedge pclk);
                #2;
                rst_n = 1'b0;
            end
        join
        check(read_error === 1'b1 && wait_states > 0, "in-flight read ends with PSLVERR");

        $display("counter read during the core reset");
        wait_pclk(2);
        expect_read(DROP_COUNT, 32'd0, 1'b1);
        check(wait_states == 0, "read during core reset completes at once");
        expect_read(STATUS, 32'h0000_0200, 1'b0);
        expect_write(FREQ0, 32'd30000, 1'b0);

        $display("access in the first cycle after the core reset");
        rst_n = 1'b1;
        apb_transfer(1'b0, DROP_COUNT, 32'd0);
        check(read_error === 1'b1 || read_value === 32'd0, "first read after core reset");
        read_error = 1'b1;
        while (read_error) begin
            apb_transfer(1'b0, DROP_COUNT, 32'd0);
        end
        check(read_value === 32'd0, "drop counter cleared by core reset");
        wait_pclk(20);
        expect_read(STATUS, 32'h0000_0100, 1'b0);
        check_core_config(1, 12672, 30000);

        $display("short core reset pulse in mid-traffic");
        occasion_request;
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        check(u_control.config_valid_q === 1'b0, "core waits for its configuration");
        occasion_request;
        wait_pclk(20);
        check_core_config(1, 12672, 30000);
        occasion_request;
        check(u_control.capture_active_q === 1'b1, "occasion after short core reset");
        expect_read(OCC_COUNT, 32'd0, 1'b0);

        $display("APB reset alone");
        @(posedge clk);
        #1;
        input_events = 4'b0001;
        @(posedge clk);
        #1;
        input_events = 4'b0000;
        wait_pclk(6);
        expect_write(FREQ0, 32'd40000, 1'b0);
        presetn = 1'b0;
        wait_pclk(4);
        presetn = 1'b1;
        apb_transfer(1'b0, CTRL, 32'd0);
        check(read_error === 1'b0 && read_value === 32'd0, "first read after APB reset");
        expect_read(SEQ_OFFSET, 32'd12672, 1'b0);
        expect_read(FREQ0, 32'd0, 1'b0);
        expect_read(STATUS, 32'h0000_0500, 1'b0);
        wait_pclk(20);
        check_core_config(1, 12672, 40000);
        expect_read(DROP_COUNT, 32'd1, 1'b0);

        $display("write in the first cycle after the APB reset");
        presetn = 1'b0;
        wait_pclk(4);
        presetn = 1'b1;
        apb_transfer(1'b1, FREQ0, 32'd50000);
        check(read_error === 1'b0, "first write after APB reset");
        expect_write(FREQ0, 32'd60000, 1'b0);
        wait_pclk(20);
        check_core_config(0, 12672, 60000);

        if (failures == 0) begin
            $display("PASS prach_apb_tb NCH = %0d", NCH);
        end else begin
            $display("FAIL prach_apb_tb NCH = %0d: %0d checks failed", NCH, failures);
        end
        $finish;
    end

endmodule
