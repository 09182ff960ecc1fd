// PRACH top-level testbench

`timescale 1ns / 1ps

module prach_tb;

    localparam integer PERIOD_SAMPLES = 98304;
    localparam integer PHASE_TURN = 196608;
    localparam integer QUARTER_TURN = 49152;
    localparam integer BINS = 839;
    localparam integer BEATS = 420;
    localparam integer PATTERN_LENGTH = 48;
    localparam integer GROUP_DELAY = 1174;
    localparam integer APB_WAIT_LIMIT = 64;
    localparam integer ERROR_LIMIT = 10;

    localparam [11:0] ADDR_CTRL = 12'h000;
    localparam [11:0] ADDR_SEQ_OFFSET = 12'h004;
    localparam [11:0] ADDR_FREQ0 = 12'h008;
    localparam [11:0] ADDR_FREQ1 = 12'h00C;
    localparam [11:0] ADDR_STATUS = 12'h010;
    localparam [11:0] ADDR_OCC_COUNT = 12'h014;
    localparam [11:0] ADDR_DROP_COUNT = 12'h018;
    localparam [11:0] ADDR_INFO = 12'h01C;

    localparam [31:0] TAG_ERR = 32'h001;
    localparam [31:0] SHORT_FRAME = 32'h002;
    localparam [31:0] STRAY_OCC = 32'h004;
    localparam [31:0] OCC_DROP = 32'h008;
    localparam [31:0] STICKY = 32'h00F;
    localparam [31:0] CFG_VALID = 32'h100;
    localparam [31:0] CORE_RESET = 32'h200;
    localparam [31:0] BUSY = 32'h400;
    localparam [31:0] CFG_PENDING = 32'h800;
    localparam [31:0] OVERLOAD = 32'h00FF_0000;
    localparam integer REVISION = 1;

    localparam integer OVERLOAD_FRAMES = 9000;
    localparam integer STAGE_COUNT = 4;
    localparam [31:0] NO_FRAME = 32'hFFFFFFFF;
    localparam [31:0] MOST_NEGATIVE_PAIR = 32'h8000_8000;
    localparam [31:0] MOST_POSITIVE_PAIR = 32'h7FFF_7FFF;
    localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

    localparam integer SOURCE_CASE = 0;
    localparam integer SOURCE_TABLE = 1;
    localparam integer SOURCE_PULSES = 2;
    localparam integer SOURCE_RESTART = 3;
    localparam integer SOURCE_NOISE = 4;
    localparam integer NOISE_LEVEL = 9000;

    // Occasion of the capture_schedule run, 43 frames after frame 4,318 completes HB2 output 44 of the
    // schedule that the core reset started
    localparam integer SCHEDULE_OFFSET = 3168;
    localparam integer SCHEDULE_FRAME = 4361;

    // Frame of the capture_loss run that completes output m0 = 28, on which antenna 7 loses its beat
    localparam integer LOSS_OFFSET = 1632;
    localparam integer LOSS_FRAME = 2783;
    localparam integer DRAIN_LIMIT = 200000;

    // Frames of the capture_gap and capture_dead runs on which antenna 7 loses its beat, counted from the
    // occasion start
    // Each range starts and ends on one count modulo 24, so antenna 7's later outputs do not depend on the
    // input before the occasion start, and the runs can follow other occasions.
    localparam integer GAP_OFFSET = 1344;
    localparam integer GAP_FIRST = 63484;
    localparam integer GAP_LAST = 82683;
    localparam integer DEAD_OFFSET = 1536;
    localparam integer DEAD_FIRST = 49990;
    localparam integer DEAD_LAST = DEAD_OFFSET + PERIOD_SAMPLES - 1 + 22400;

    // Source of the overload_reset run, found with the model
    // The level puts CIC outputs 519,794 and 522,348 into the HB1 even lines at the restart, and the square
    // wave after the reset keeps every stage below 74,000 at HB2 from a clean start.
    localparam integer RESTART_FRAME = 1030;
    localparam integer RESTART_LEVEL = -27506;
    localparam integer RESET_AFTER_RESTART = 100;
    localparam integer SQUARE_OFFSET = 92;
    localparam integer SQUARE_HALF = 96;
    localparam integer SQUARE_LEVEL = 32767;

    localparam integer FAULT_NONE = 0;
    localparam integer FAULT_TAG = 1;
    localparam integer FAULT_SHORT = 2;
    localparam integer FAULT_GAP = 3;
    localparam integer FAULT_STRAY_BEAT = 4;
    localparam integer FAULT_STRAY_IDLE = 5;
    localparam integer FAULT_LAST_TAG = 6;

    localparam integer READY_HIGH = 0;
    localparam integer READY_RANDOM = 1;
    localparam integer READY_ONE_IN_20 = 2;
    localparam integer READY_LOW = 3;

    // Ports
    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         s_axis_tvalid = 1'b0;
    wire        s_axis_tready;
    reg  [31:0] s_axis_tdata = 32'd0;
    reg  [2:0]  s_axis_tuser = 3'd0;
    reg         occ_start = 1'b0;
    wire        m_axis_tvalid;
    reg         m_axis_tready = 1'b0;
    wire [63:0] m_axis_tdata;
    wire [7:0]  m_axis_tkeep;
    wire        m_axis_tlast;
    wire [13:0] m_axis_tuser;
    reg         pclk = 1'b0;
    reg         presetn = 1'b0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    reg         scan_en = 1'b0;
    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    prach dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .occ_start     (occ_start),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks
    real period_ns;
    realtime half_period;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.9042;
        half_period = period_ns / 2.0;
        forever #half_period clk = ~clk;
    end

    // pclk rises at 5 ns and every 10 ns after
    localparam longint PCLK_PS = 10000;
    localparam longint PCLK_FIRST_PS = 5000;

    always #5 pclk = ~pclk;

    // Take $realtime into a variable first, since Verilator drops its fraction inside a cast
    function automatic longint now_ps;
        realtime now;
        now = $realtime;
        return longint'(now * 1000.0);
    endfunction

    // Measure the applied clk period, which the simulator rounds to its precision
    longint clk_ps = 904;
    longint clk_low_ps = 452;

    initial begin
        longint fall;
        @(negedge clk);
        fall = now_ps();
        @(posedge clk);
        clk_low_ps = now_ps() - fall;
        @(negedge clk);
        clk_ps = now_ps() - fall;
    end

    // Tables and expected spectra
    reg [31:0] prach_table [0:PERIOD_SAMPLES-1];
    reg [15:0] cos_table [0:QUARTER_TURN];
    reg [31:0] boundary_table [0:8*PATTERN_LENGTH-1];
    reg [31:0] expected [0:2*8*BINS-1];
    reg [31:0] overload_table [0:8*OVERLOAD_FRAMES-1];
    reg [31:0] overload_expected [0:127];
    reg [31:0] occasion_overload [0:66];
    integer    overload_frames = 0;

    // Case description
    integer seq_offset;
    longint freq0;
    longint freq1;
    reg     cp_rotate;
    reg [7:0] every_frame_flags;
    integer antenna_mode [0:7];
    integer antenna_tone [0:7];
    integer antenna_amp [0:7];
    integer antenna_shift [0:7];

    // Run state
    string  test_name;
    integer errors = 0;
    longint cycle = 0;
    longint cycle_limit = 200000;
    integer nch = 1;
    integer revision = 0;
    integer channel_mask = 1;
    reg     monitors_on = 1'b0;

    // Input source state
    integer position = 0;
    integer frame_length = 9;
    integer fault = FAULT_NONE;
    integer fault_request = FAULT_NONE;
    integer gap_period = 0;
    longint fault_frame = -1;
    integer fault_frame_kind = FAULT_NONE;
    longint frame_index = -4096;
    integer occasion_requests = 0;
    longint last_sequence_frame = 0;
    longint last_sample_cycle = -1;
    longint start_frame_number = -1;
    longint lost_from = -1;
    longint lost_to = -1;

    // Table and pulse sources
    integer source_mode = SOURCE_CASE;
    longint frame_number = -1;
    reg     frame_processed = 1'b0;
    integer frame_idle = 8;
    longint request_frame = -1;
    longint pulse_frame = -1;
    reg [7:0] pulse_antennas = 8'd0;
    integer pulse_idle = 8;
    longint extra_frame = -1;
    integer extra_cycles = 0;
    reg [7:0] reset_antennas = 8'd0;
    reg     level_antenna0 = 1'b0;
    reg     square_wave = 1'b0;
    reg     silent_until_start = 1'b0;

    // Beat held on the bus until s_axis_tready takes it
    reg     beat_held = 1'b0;
    reg     held_request = 1'b0;
    reg     held_processed = 1'b0;
    integer held_tag = 0;
    reg     held_eighth = 1'b0;
    reg [7:0] alternating = 8'd0;
    longint alternating_from [0:7];
    longint alternating_to [0:7];
    longint beat_accept_ps [0:7];
    longint beat_accept_frame [0:7];
    longint frame_accept_ps [0:OVERLOAD_FRAMES-1];

    // Core reset control
    integer reset_hold = 0;
    reg     release_pending = 1'b0;
    integer release_position = 0;
    longint reset_cycles = 0;
    longint released_cycle = -1;
    reg     check_release = 1'b0;
    longint reset_beat = -1;
    integer reset_edges = 0;
    integer release_edges = 0;
    integer reset_valid_edges = 0;

    // Output sink state
    integer ready_mode = READY_HIGH;
    reg [31:0] random_state = 32'h1F2E3D4C;
    integer segment_kind = 0;
    integer segment_left = 0;
    integer twenty_count = 0;
    integer occasions_expected = 0;
    integer occasions_received = 0;
    integer sink_spectrum = 0;
    integer sink_beat = 0;
    longint beats_received = 0;
    longint last_beat_cycle = -1;
    reg     check_peaks = 1'b0;
    reg     spectrum_summary = 1'b0;
    integer spectrum_mismatches = 0;
    longint peak_power = -1;
    integer peak_bin = 0;
    reg        stalled = 1'b0;
    reg [63:0] stalled_data;
    reg [7:0]  stalled_keep;
    reg        stalled_last;
    reg [13:0] stalled_user;
    longint stall_run = 0;
    longint longest_stall = 0;
    longint stalled_cycles = 0;

    // APB state
    realtime apb_edge_time = -1.0;

    // Events for the sequence
    event abort_event;
    event frame_event;
    event beat_event;
    event occasion_event;

    // Reporting
    task automatic note(input string message);
        $display("[%10.3f us] %s", $realtime / 1000.0, message);
    endtask

    task automatic finish_run;
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0) begin
            note($sformatf("%s: all checks passed", test_name));
            $display("BENCH PASS");
        end else begin
            note($sformatf("%s: %0d errors", test_name, errors));
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        errors = errors + 1;
        $display("ERROR [%10.3f us] cycle %0d: %s", $realtime / 1000.0, cycle, message);
        if (errors >= ERROR_LIMIT)
            -> abort_event;
    endtask

    initial begin
        @(abort_event);
        finish_run();
    end

    // Stimulus arithmetic
    function automatic longint wrap(input longint value, input longint modulus);
        longint remainder;
        remainder = value % modulus;
        if (remainder < 0)
            remainder = remainder + modulus;
        return remainder;
    endfunction

    function automatic longint sat16(input longint value);
        if (value > 32767)
            return 32767;
        if (value < -32768)
            return -32768;
        return value;
    endfunction

    function automatic longint tone_value(input longint phase, input reg sine);
        longint quadrant;
        longint offset;
        longint near;
        longint far;
        quadrant = phase / QUARTER_TURN;
        offset = phase % QUARTER_TURN;
        near = $signed(cos_table[offset]);
        far = $signed(cos_table[QUARTER_TURN - offset]);
        case (quadrant)
            0: return sine ? far : near;
            1: return sine ? near : -far;
            2: return sine ? -far : -near;
            default: return sine ? -near : far;
        endcase
    endfunction

    function automatic [31:0] stimulus(input integer antenna, input longint r);
        reg [31:0] word;
        longint sample_i;
        longint sample_q;
        longint swap;
        longint phase;
        longint cosine;
        longint sine;
        sample_i = 0;
        sample_q = 0;
        case (antenna_mode[antenna])
            0: begin
                word = prach_table[wrap(r - seq_offset + 4096 * antenna, PERIOD_SAMPLES)];
                sample_i = $signed(word[15:0]);
                sample_q = $signed(word[31:16]);
                sample_i = sample_i >>> antenna_shift[antenna];
                sample_q = sample_q >>> antenna_shift[antenna];
                if (cp_rotate && r < seq_offset) begin
                    swap = sample_i;
                    sample_i = -sample_q;
                    sample_q = swap;
                end
                if (antenna_tone[antenna] >= 0) begin
                    phase = wrap((freq0 + 2 * (antenna_tone[antenna] - 419)) * r, PHASE_TURN);
                    cosine = tone_value(phase, 1'b0);
                    sine = tone_value(phase, 1'b1);
                    sample_i = sample_i + ((antenna_amp[antenna] * cosine) >>> 14);
                    sample_q = sample_q + ((antenna_amp[antenna] * sine) >>> 14);
                end
                sample_i = sat16(sample_i);
                sample_q = sat16(sample_q);
            end
            1: begin
                sample_i = -32768;
                sample_q = -32768;
            end
            2: begin
                phase = wrap((freq0 + 2 * (antenna_tone[antenna] - 419)) * r, PHASE_TURN);
                cosine = tone_value(phase, 1'b0);
                sine = tone_value(phase, 1'b1);
                sample_i = sat16((32767 * cosine) >>> 14);
                sample_q = sat16((32767 * sine) >>> 14);
            end
            4: begin
                word = boundary_table[antenna * PATTERN_LENGTH + wrap(r, PATTERN_LENGTH)];
                sample_i = $signed(word[15:0]);
                sample_q = $signed(word[31:16]);
            end
            default: begin
                if (wrap(r, 2) == 0) begin
                    sample_i = 32767;
                    sample_q = -32768;
                end else begin
                    sample_i = -32768;
                    sample_q = 32767;
                end
            end
        endcase
        return {sample_q[15:0], sample_i[15:0]};
    endfunction

    // Case selection
    task automatic select_case(input string name);
        every_frame_flags = 8'h00;
        seq_offset = 1248;
        freq0 = 20000;
        freq1 = 176000;
        if (name == "boundary") begin
            freq0 = 0;
            freq1 = 0;
            cp_rotate = 1'b0;
            antenna_mode = '{4, 4, 4, 4, 4, 4, 4, 4};
            antenna_amp = '{0, 0, 0, 0, 0, 0, 0, 0};
            antenna_shift = '{0, 0, 0, 0, 0, 0, 0, 0};
        end else if (name == "fullscale") begin
            // Antennas 1 and 2 hold a magnitude of 46,341, which the shifter's gain of 4 puts at full scale
            // in I or Q on every frame of this case.
            every_frame_flags = 8'h06;
            cp_rotate = 1'b0;
            antenna_mode = '{2, 1, 3, 2, 2, 0, 0, 0};
            antenna_tone = '{419, -1, -1, 0, 838, -1, -1, -1};
            antenna_amp = '{0, 0, 0, 0, 0, 0, 0, 0};
            antenna_shift = '{0, 0, 0, 0, 0, 0, 0, 0};
        end else begin
            cp_rotate = 1'b1;
            antenna_mode = '{0, 0, 0, 0, 0, 0, 0, 0};
            antenna_tone = '{0, 418, 419, 420, 838, -1, -1, -1};
            antenna_amp = '{2048, 2048, 2048, 2048, 2048, 0, 0, 0};
            antenna_shift = '{0, 0, 0, 0, 0, 0, 1, 2};
        end
        last_sequence_frame = seq_offset + PERIOD_SAMPLES - 1;
        note($sformatf("case %s selected", name));
    endtask

    // Find a case file from the bench's own path
    // The cases sit beside the bench's tb folder, so that a patched copy of the tree under build/ reads its own
    // cases and not those of the checkout that the simulator runs from.
    function automatic string case_file(input string name);
        string source;
        integer cut;
        integer slashes;
        source = `__FILE__;
        cut = source.len();
        slashes = 0;
        while (cut > 0 && slashes < 2) begin
            cut = cut - 1;
            if (source[cut] == "/")
                slashes = slashes + 1;
        end
        if (slashes < 2)
            return {"tests/cases/", name};
        return {source.substr(0, cut), "tests/cases/", name};
    endfunction

    task automatic load_expected(input string name);
        $readmemh(case_file({name, "_expected.hex"}), expected);
        note($sformatf("expected spectra of case %s loaded", name));
    endtask

    function automatic [31:0] table_sample(input integer antenna, input reg processed);
        if (!processed || frame_number >= overload_frames)
            return 32'd0;
        return overload_table[8 * frame_number + antenna];
    endfunction

    function automatic [31:0] pulse_sample(input integer antenna, input reg processed);
        if (!processed)
            return reset_antennas[antenna] ? MOST_NEGATIVE_PAIR : 32'd0;
        if (frame_number == pulse_frame && pulse_antennas[antenna])
            return MOST_NEGATIVE_PAIR;
        if (alternating[antenna] && frame_number >= alternating_from[antenna] && frame_number < alternating_to[antenna])
            return (frame_number % 2 == 0) ? MOST_NEGATIVE_PAIR : MOST_POSITIVE_PAIR;
        if (antenna == 0 && level_antenna0)
            return 32'd30000;
        return 32'd0;
    endfunction

    function automatic [31:0] restart_sample(input reg processed);
        longint sample;
        if (!processed)
            return 32'd0;
        sample = RESTART_LEVEL;
        if (square_wave)
            sample = ((frame_number + SQUARE_OFFSET) / SQUARE_HALF) % 2 == 0 ? SQUARE_LEVEL : -SQUARE_LEVEL;
        return {16'd0, sample[15:0]};
    endfunction

    function automatic [31:0] noise_sample(input integer antenna, input reg processed);
        reg [63:0] x;
        longint sample_i;
        longint sample_q;
        if (!processed)
            return 32'd0;
        x = (64'd8 * frame_number + antenna + 1) & 64'hFFFF_FFFF;
        x = (x * 64'h9E37_79B9) & 64'hFFFF_FFFF;
        x = x ^ (x >> 16);
        x = (x * 64'h85EB_CA6B) & 64'hFFFF_FFFF;
        x = x ^ (x >> 13);
        x = (x * 64'hC2B2_AE35) & 64'hFFFF_FFFF;
        x = x ^ (x >> 16);
        sample_i = longint'(x[15:0]) % (2 * NOISE_LEVEL + 1) - NOISE_LEVEL;
        sample_q = longint'(x[31:16]) % (2 * NOISE_LEVEL + 1) - NOISE_LEVEL;
        return {sample_q[15:0], sample_i[15:0]};
    endfunction

    // Record the times of a transfer on the sample stream
    task automatic record_transfer(input integer tag, input reg processed, input reg eighth);
        if (tag == 0 && frame_number >= 0 && frame_number < OVERLOAD_FRAMES)
            frame_accept_ps[frame_number] = now_ps() + clk_low_ps;
        if (processed && frame_number == pulse_frame && pulse_antennas[tag % 8]) begin
            beat_accept_ps[tag % 8] = now_ps() + clk_low_ps;
            beat_accept_frame[tag % 8] = frame_number;
        end
        if (eighth && frame_index == last_sequence_frame)
            last_sample_cycle = cycle;
    endtask

    // Input source
    // While rst_n is low the source runs on, as a down-converter outside the core reset would. Once rst_n
    // is high, a beat offered while s_axis_tready is low stays on the bus unchanged until a cycle in which
    // s_axis_tready is high, and occ_start is raised only in that cycle, because the input unit already
    // samples occ_start at the edge at which s_axis_tready rises, when no beat is taken, and flags it stray.
    task automatic drive_input;
        reg ready;
        reg accept;
        reg valid;
        reg request;
        reg processed;
        reg eighth;
        reg [31:0] data;
        integer tag;
        ready = s_axis_tready;

        // Keep a held beat until it is taken
        if (beat_held) begin
            if (!ready)
                return;
            beat_held = 1'b0;
            occ_start = held_request;
            record_transfer(held_tag, held_processed, held_eighth);
            return;
        end

        // Count every beat from the release on as taken, since it is held until it is
        accept = ready || rst_n;
        if (!accept)
            frame_number = -1;
        if (position == 0) begin
            frame_index = frame_index + 1;
            fault = fault_request;
            fault_request = FAULT_NONE;
            if (frame_index == fault_frame)
                fault = fault_frame_kind;
            if (fault == FAULT_NONE && gap_period > 0 && wrap(frame_index, gap_period) == 0)
                fault = FAULT_GAP;
            frame_length = 9;
            if (fault == FAULT_SHORT)
                frame_length = 8;
            if (fault == FAULT_GAP)
                frame_length = 10;

            // Count processed frames
            frame_idle = 8;
            frame_processed = accept;
            if (accept) begin
                frame_number = frame_number + 1;
                if (frame_number == pulse_frame)
                    frame_idle = pulse_idle;
                if (frame_number == extra_frame)
                    frame_length = 9 + extra_cycles;
                if (lost_from >= 0 && frame_number >= lost_from && frame_number <= lost_to)
                    fault = FAULT_LAST_TAG;
            end
        end

        valid = 1'b0;
        request = 1'b0;
        tag = position;
        if (fault == FAULT_GAP) begin
            if (position < 4)
                valid = 1'b1;
            if (position >= 5 && position < 9) begin
                valid = 1'b1;
                tag = position - 1;
            end
        end else if (position < frame_idle) begin
            valid = 1'b1;
        end else if (position > frame_idle && position <= 8) begin
            valid = 1'b1;
            tag = position - 1;
        end
        if (fault == FAULT_TAG && position == 3)
            tag = 5;
        eighth = (tag == 7);
        if (fault == FAULT_LAST_TAG && position == 7) begin
            tag = 1;
            eighth = 1'b1;
        end
        if (fault == FAULT_STRAY_BEAT && position == 3)
            request = 1'b1;
        if (fault == FAULT_STRAY_IDLE && position == 8)
            request = 1'b1;
        if (position == 0 && occasion_requests > 0 && accept && rst_n) begin
            request = 1'b1;
            occasion_requests = occasion_requests - 1;
            frame_index = 0;
            start_frame_number = frame_number;
            silent_until_start = 1'b0;
        end
        if (position == 0 && accept && rst_n && request_frame >= 0 && frame_number == request_frame) begin
            request = 1'b1;
            frame_index = 0;
        end

        processed = frame_processed && accept && frame_number >= 0;
        data = 32'd0;
        if (valid) begin
            case (source_mode)
                SOURCE_TABLE: data = table_sample(tag % 8, processed);
                SOURCE_PULSES: data = pulse_sample(tag % 8, processed);
                SOURCE_RESTART: data = restart_sample(processed);
                SOURCE_NOISE: data = noise_sample(tag % 8, processed);
                default: data = silent_until_start ? 32'd0 : stimulus(tag % 8, frame_index);
            endcase
        end
        s_axis_tvalid = valid;
        s_axis_tuser = tag[2:0];
        s_axis_tdata = data;
        occ_start = request;

        // Hold a beat that s_axis_tready does not take
        if (valid && rst_n && !ready) begin
            beat_held = 1'b1;
            held_request = request;
            held_processed = processed;
            held_tag = tag;
            held_eighth = eighth;
            occ_start = 1'b0;
        end else if (valid && ready) begin
            record_transfer(tag, processed, eighth);
        end

        if (position == 0)
            -> frame_event;
        position = position + 1;
        if (position >= frame_length)
            position = 0;
    endtask

    // Output sink
    function automatic integer enabled_channel(input integer order);
        if (channel_mask == 2)
            return 1;
        return order;
    endfunction

    function automatic integer spectra_per_occasion;
        if (channel_mask == 3)
            return 16;
        return 8;
    endfunction

    function automatic longint bin_power(input [31:0] word);
        longint value_i;
        longint value_q;
        value_i = $signed(word[15:0]);
        value_q = $signed(word[31:16]);
        return value_i * value_i + value_q * value_q;
    endfunction

    task automatic check_beat(input string what);
        integer channel;
        integer antenna;
        integer bin;
        integer index;
        reg last;
        reg [63:0] want_data;
        reg [7:0]  want_keep;
        reg [13:0] want_user;
        channel = enabled_channel(sink_spectrum / 8);
        antenna = sink_spectrum % 8;
        bin = 2 * sink_beat;
        last = (sink_beat == BEATS - 1);
        index = (channel * 8 + antenna) * BINS + bin;
        want_data = {32'd0, expected[index]};
        if (!last)
            want_data[63:32] = expected[index + 1];
        want_keep = last ? 8'h0F : 8'hFF;
        want_user = {antenna[2:0], channel[0], bin[9:0]};
        if (m_axis_tdata !== want_data || m_axis_tkeep !== want_keep || m_axis_tlast !== last || m_axis_tuser !== want_user)
            spectrum_mismatches = spectrum_mismatches + 1;

        // Report every differing beat, or only the first of each spectrum in summary mode
        if ((m_axis_tdata !== want_data || m_axis_tkeep !== want_keep || m_axis_tlast !== last || m_axis_tuser !== want_user)
                && !(spectrum_summary && spectrum_mismatches > 1))
            fail($sformatf("%s %0d (channel %0d antenna %0d k %0d): expected tdata 0x%016h tkeep 0x%02h tlast %0d tuser 0x%04h, got tdata 0x%016h tkeep 0x%02h tlast %0d tuser 0x%04h",
                           what, beats_received, channel, antenna, bin, want_data, want_keep, last, want_user,
                           m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
    endtask

    task automatic take_beat;
        integer channel;
        integer antenna;
        integer bin;
        reg last;

        if (occasions_received >= occasions_expected) begin
            fail($sformatf("unexpected beat: tuser 0x%04h tdata 0x%016h", m_axis_tuser, m_axis_tdata));
            return;
        end

        check_beat("beat");
        channel = enabled_channel(sink_spectrum / 8);
        antenna = sink_spectrum % 8;
        bin = 2 * sink_beat;
        last = (sink_beat == BEATS - 1);

        // Track the strongest bin
        if (sink_beat == 0)
            peak_power = -1;
        if (bin_power(m_axis_tdata[31:0]) > peak_power) begin
            peak_power = bin_power(m_axis_tdata[31:0]);
            peak_bin = bin;
        end
        if (!last && bin_power(m_axis_tdata[63:32]) > peak_power) begin
            peak_power = bin_power(m_axis_tdata[63:32]);
            peak_bin = bin + 1;
        end

        beats_received = beats_received + 1;
        sink_beat = sink_beat + 1;
        -> beat_event;
        if (last) begin
            if (spectrum_summary && spectrum_mismatches > 0)
                note($sformatf("channel %0d antenna %0d: %0d of %0d beats differ", channel, antenna, spectrum_mismatches, BEATS));
            spectrum_mismatches = 0;
            if (check_peaks && channel == 0 && antenna_tone[antenna] >= 0) begin
                if (peak_bin != antenna_tone[antenna])
                    fail($sformatf("antenna %0d peaks at k %0d, the tone is at subcarrier %0d", antenna, peak_bin, antenna_tone[antenna]));
                else
                    note($sformatf("antenna %0d peaks at subcarrier %0d", antenna, peak_bin));
            end
            sink_beat = 0;
            sink_spectrum = sink_spectrum + 1;
            if (sink_spectrum == spectra_per_occasion()) begin
                sink_spectrum = 0;
                occasions_received = occasions_received + 1;
                last_beat_cycle = cycle;
                -> occasion_event;
            end
        end
    endtask

    function automatic reg next_random_bit;
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state[7];
    endfunction

    function automatic integer random_below(input integer limit);
        reg unused;
        unused = next_random_bit();
        return random_state % limit;
    endfunction

    // Mix random toggling, long stalls, open stretches and alternate cycles
    function automatic reg random_ready;
        if (segment_left == 0) begin
            segment_kind = (segment_kind + 1) % 4;
            case (segment_kind)
                0: segment_left = 200 + random_below(1000);
                1: segment_left = 1500 + random_below(4000);
                2: segment_left = 50 + random_below(500);
                default: segment_left = 100 + random_below(300);
            endcase
        end
        segment_left = segment_left - 1;
        case (segment_kind)
            0: return next_random_bit();
            1: return 1'b0;
            2: return 1'b1;
            default: return ~m_axis_tready;
        endcase
    endfunction

    task automatic watch_output;
        reg valid;
        valid = m_axis_tvalid;

        // Check the stalled beat
        if (stalled && rst_n) begin
            if (!valid)
                fail("m_axis_tvalid fell while a beat was stalled");
            else if (m_axis_tdata !== stalled_data || m_axis_tkeep !== stalled_keep || m_axis_tlast !== stalled_last || m_axis_tuser !== stalled_user)
                fail($sformatf("stalled beat changed: tuser 0x%04h tdata 0x%016h became tuser 0x%04h tdata 0x%016h",
                               stalled_user, stalled_data, m_axis_tuser, m_axis_tdata));
        end

        // Choose m_axis_tready
        case (ready_mode)
            READY_HIGH: m_axis_tready = 1'b1;
            READY_RANDOM: m_axis_tready = random_ready();
            READY_ONE_IN_20: begin
                twenty_count = (twenty_count + 1) % 20;
                m_axis_tready = (twenty_count == 0);
            end
            default: m_axis_tready = 1'b0;
        endcase

        // Pull rst_n low while the chosen beat is offered with m_axis_tready high
        if (valid && m_axis_tready && rst_n && beats_received == reset_beat) begin
            note($sformatf("rst_n falls with beat %0d offered and m_axis_tready high", reset_beat));
            reset_beat = -1;
            assert_core_reset(80, 0);
        end

        if (valid && m_axis_tready && rst_n)
            take_beat();

        stalled = valid && !m_axis_tready && rst_n;
        if (stalled) begin
            stalled_data = m_axis_tdata;
            stalled_keep = m_axis_tkeep;
            stalled_last = m_axis_tlast;
            stalled_user = m_axis_tuser;
            stalled_cycles = stalled_cycles + 1;
            stall_run = stall_run + 1;
            if (stall_run > longest_stall)
                longest_stall = stall_run;
        end else begin
            stall_run = 0;
        end
    endtask

    // Every cycle, at the falling edge of clk
    always @(negedge clk) begin
        cycle = cycle + 1;
        if (cycle == cycle_limit) begin
            fail($sformatf("watchdog: %0d cycles", cycle_limit));
            -> abort_event;
        end

        // Core reset pulse
        if (!rst_n) begin
            reset_cycles = reset_cycles + 1;
            if (monitors_on && reset_cycles > 16 && (s_axis_tready || m_axis_tvalid))
                fail($sformatf("core reset held for %0d cycles: s_axis_tready %0d, m_axis_tvalid %0d", reset_cycles, s_axis_tready, m_axis_tvalid));
            if (reset_hold > 0)
                reset_hold = reset_hold - 1;
            else if (release_pending && position == release_position) begin
                rst_n = 1'b1;
                release_pending = 1'b0;
                released_cycle = cycle;
            end
        end else begin
            reset_cycles = 0;
        end

        // Input ready after release
        if (check_release && rst_n) begin
            if (cycle - released_cycle <= 2 && s_axis_tready)
                fail($sformatf("s_axis_tready high %0d cycles after the core reset was released", cycle - released_cycle));
            if (s_axis_tready) begin
                check_release = 1'b0;
                if (release_edges != nch + 7)
                    fail($sformatf("s_axis_tready rose with clk edge %0d that samples rst_n high, expected edge %0d (NCH + 7)",
                                   release_edges, nch + 7));
            end else if (cycle - released_cycle > 16)
                fail("s_axis_tready still low 16 cycles after the core reset was released");
        end

        drive_input();
        if (monitors_on)
            watch_output();
    end

    // Check that the source keeps a beat that s_axis_tready has not taken
    reg        input_waiting = 1'b0;
    reg [31:0] waiting_data = 32'd0;
    reg [2:0]  waiting_user = 3'd0;

    always @(posedge clk) begin
        if (rst_n && input_waiting && (!s_axis_tvalid || s_axis_tdata !== waiting_data || s_axis_tuser !== waiting_user))
            fail($sformatf("sample beat tuser %0d tdata 0x%08h withdrawn or changed before s_axis_tready took it",
                           waiting_user, waiting_data));
        input_waiting = rst_n && s_axis_tvalid && !s_axis_tready;
        waiting_data = s_axis_tdata;
        waiting_user = s_axis_tuser;
    end

    // Every clk edge that samples rst_n low must see m_axis_tvalid low
    always @(posedge clk) begin
        release_edges = rst_n ? release_edges + 1 : 0;
        if (!rst_n) begin
            reset_edges = reset_edges + 1;
            if (monitors_on && m_axis_tvalid) begin
                reset_valid_edges = reset_valid_edges + 1;
                if (reset_valid_edges == 1)
                    fail($sformatf("m_axis_tvalid high at clk edge %0d of the core reset (m_axis_tready %0d)", reset_edges, m_axis_tready));
            end
        end else begin
            if (reset_valid_edges > 1)
                note($sformatf("m_axis_tvalid was high at %0d clk edges of the core reset", reset_valid_edges));
            reset_edges = 0;
            reset_valid_edges = 0;
        end
    end

    // APB master
    localparam integer EXPECT_NONE = 0;
    localparam integer EXPECT_OKAY = 1;
    localparam integer EXPECT_REFUSED = 2;

    reg        apb_request_write = 1'b0;
    reg [11:0] apb_request_address = 12'd0;
    reg [31:0] apb_request_data = 32'd0;
    integer    apb_request_expect = EXPECT_NONE;
    reg [31:0] apb_request_mask = 32'd0;
    reg [31:0] apb_request_value = 32'd0;
    string     apb_request_what;
    reg [31:0] apb_result_data = 32'd0;
    reg        apb_result_error = 1'b0;
    integer    apb_result_waits = 0;
    event      apb_go;
    event      apb_done;

    task automatic apb_judge;
        string kind;
        kind = apb_request_write ? "write" : "read";
        if (apb_request_write && apb_result_waits != 0)
            fail($sformatf("%s: write to 0x%03h took %0d wait states", apb_request_what, apb_request_address, apb_result_waits));
        if (apb_request_expect == EXPECT_OKAY && apb_result_error)
            fail($sformatf("%s: %s of 0x%03h refused with PSLVERR", apb_request_what, kind, apb_request_address));
        if (apb_request_expect == EXPECT_REFUSED && !apb_result_error)
            fail($sformatf("%s: %s of 0x%03h completed without PSLVERR", apb_request_what, kind, apb_request_address));
        if (!apb_request_write && (apb_result_data & apb_request_mask) != apb_request_value)
            fail($sformatf("%s: 0x%03h reads 0x%0h, expected 0x%0h under mask 0x%0h", apb_request_what, apb_request_address,
                           apb_result_data, apb_request_value, apb_request_mask));
    endtask

    initial begin
        forever begin
            @(apb_go);
            if ($realtime != apb_edge_time)
                @(posedge pclk);
            psel <= 1'b1;
            penable <= 1'b0;
            pwrite <= apb_request_write;
            paddr <= apb_request_address;
            pwdata <= apb_request_write ? apb_request_data : 32'd0;
            @(posedge pclk);
            penable <= 1'b1;
            apb_result_waits = 0;
            @(negedge pclk);
            while (!pready && apb_result_waits < APB_WAIT_LIMIT) begin
                apb_result_waits = apb_result_waits + 1;
                @(negedge pclk);
            end
            if (!pready)
                fail($sformatf("%s: access to 0x%03h not completed after %0d wait states", apb_request_what, apb_request_address, apb_result_waits));
            apb_result_data = prdata;
            apb_result_error = pslverr;
            if (apb_request_expect != EXPECT_NONE)
                apb_judge();
            @(posedge pclk);
            apb_edge_time = $realtime;
            psel <= 1'b0;
            penable <= 1'b0;
            -> apb_done;
        end
    end

    task automatic apb_issue(input reg write, input [11:0] address, input [31:0] data, input integer expectation,
                             input [31:0] mask, input [31:0] value, input string what);
        apb_request_write = write;
        apb_request_address = address;
        apb_request_data = data;
        apb_request_expect = expectation;
        apb_request_mask = mask;
        apb_request_value = value;
        apb_request_what = what;
        -> apb_go;
        @(apb_done);
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] data);
        apb_issue(1'b1, address, data, EXPECT_OKAY, 32'd0, 32'd0, "register write");
    endtask

    task automatic apb_write_refused(input [11:0] address, input [31:0] data);
        apb_issue(1'b1, address, data, EXPECT_REFUSED, 32'd0, 32'd0, "refused write");
    endtask

    task automatic apb_read(input [11:0] address, output [31:0] data);
        apb_issue(1'b0, address, 32'd0, EXPECT_OKAY, 32'd0, 32'd0, "register read");
        data = apb_result_data;
    endtask

    task automatic apb_read_refused(input [11:0] address, input reg check_zero);
        apb_issue(1'b0, address, 32'd0, EXPECT_REFUSED, check_zero ? 32'hFFFFFFFF : 32'd0, 32'd0, "refused read");
    endtask

    task automatic apb_expect(input [11:0] address, input [31:0] mask, input [31:0] value, input string what);
        apb_issue(1'b0, address, 32'd0, EXPECT_OKAY, mask, value, what);
    endtask

    task automatic expect_status(input [31:0] mask, input [31:0] value, input string what);
        apb_expect(ADDR_STATUS, mask, value, what);
    endtask

    task automatic expect_counters(input integer occasions, input integer drops, input string what);
        apb_expect(ADDR_OCC_COUNT, 32'hFFFFFFFF, occasions, {what, ", OCC_COUNT"});
        apb_expect(ADDR_DROP_COUNT, 32'hFFFFFFFF, drops, {what, ", DROP_COUNT"});
    endtask

    task automatic wait_status(input [31:0] mask, input [31:0] value, input integer tries, input string what);
        integer count;
        count = 0;
        apb_issue(1'b0, ADDR_STATUS, 32'd0, EXPECT_OKAY, 32'd0, 32'd0, what);
        while ((apb_result_data & mask) != value && count < tries) begin
            count = count + 1;
            apb_issue(1'b0, ADDR_STATUS, 32'd0, EXPECT_OKAY, 32'd0, 32'd0, what);
        end
        if ((apb_result_data & mask) != value)
            fail($sformatf("%s: STATUS still 0x%0h after %0d reads", what, apb_result_data, tries));
    endtask

    task automatic clear_sticky;
        apb_write(ADDR_STATUS, STICKY);
        expect_status(STICKY, 0, "sticky bits after clearing");
    endtask

    // Accesses at chosen pclk edges
    function automatic longint edge_ps(input longint index);
        return PCLK_FIRST_PS + index * PCLK_PS;
    endfunction

    function automatic longint edge_at(input longint time_ps);
        return (time_ps - PCLK_FIRST_PS) / PCLK_PS;
    endfunction

    function automatic longint edge_after(input longint time_ps);
        return edge_at(time_ps) + 1;
    endfunction

    // Start an access so that it completes at pclk edge index
    // The master starts its setup phase at the first rising edge after the request, or at once when the
    // request comes on the edge that completed the last access.
    task automatic apb_at(input longint index, input reg write, input [31:0] data, input string what);
        longint setup_ps;
        setup_ps = edge_ps(index - 2);
        if (now_ps() >= setup_ps && !(now_ps() == setup_ps && $realtime == apb_edge_time)) begin
            fail($sformatf("%s: access due at pclk edge %0d could not start in time", what, index));
            return;
        end
        if (now_ps() < edge_ps(index - 3) + 1000)
            #((edge_ps(index - 3) + 1000 - now_ps()) / 1000.0);
        apb_issue(write, ADDR_STATUS, data, EXPECT_OKAY, 32'd0, 32'd0, what);
        if (now_ps() != edge_ps(index))
            fail($sformatf("%s: access completed at %0d ps, expected pclk edge %0d at %0d ps", what, now_ps(), index, edge_ps(index)));
    endtask

    task automatic status_at(input longint index, input string what);
        apb_at(index, 1'b0, 32'd0, what);
    endtask

    task automatic clear_flags_at(input longint index, input [7:0] antennas, input string what);
        apb_at(index, 1'b1, {8'd0, antennas, 16'd0}, what);
    endtask

    // Compare OVERLOAD of the last read
    task automatic check_flags(input [7:0] mask, input [7:0] value, input string what);
        reg [7:0] flags;
        flags = apb_result_data[23:16];
        if ((flags & mask) != (value & mask))
            fail($sformatf("%s: OVERLOAD 0x%02h, expected 0x%02h under mask 0x%02h (read completed at %0d ps)",
                           what, flags, value & mask, mask, now_ps()));
    endtask

    task automatic expect_flags(input [7:0] mask, input [7:0] value, input string what);
        apb_issue(1'b0, ADDR_STATUS, 32'd0, EXPECT_OKAY, 32'd0, 32'd0, what);
        check_flags(mask, value, what);
    endtask

    task automatic clear_flags(input [7:0] antennas);
        apb_write(ADDR_STATUS, {8'd0, antennas, 16'd0});
    endtask

    // Waits on the sample stream
    task automatic wait_frames(input integer count);
        repeat (count) @(frame_event);
    endtask

    task automatic wait_requests_sent;
        while (occasion_requests != 0)
            @(frame_event);
    endtask

    task automatic wait_fault(input integer kind);
        while (fault != kind)
            @(frame_event);
    endtask

    task automatic wait_frame_index(input longint target);
        while (frame_index < target)
            @(frame_event);
    endtask

    task automatic wait_beats(input longint count);
        while (beats_received < count)
            @(beat_event);
    endtask

    task automatic wait_reset_cycles(input integer count);
        while (reset_cycles < count)
            @(negedge clk);
    endtask

    task automatic wait_pclk(input integer count);
        repeat (count) @(posedge pclk);
    endtask

    // Resets
    task automatic reset_both;
        rst_n = 1'b0;
        presetn = 1'b0;
        wait_pclk(80);
        monitors_on = 1'b1;
        presetn <= 1'b1;
        wait_pclk(4);
        @(negedge clk);
        rst_n = 1'b1;
        note("resets released");
    endtask

    task automatic assert_core_reset(input integer length, input integer position_at_release);
        rst_n = 1'b0;
        reset_hold = length;
        release_position = position_at_release;
        release_pending = 1'b1;
    endtask

    task automatic wait_core_release;
        while (release_pending)
            @(negedge clk);
        check_release = 1'b1;
        while (check_release)
            @(negedge clk);
    endtask

    // Configuration
    task automatic read_info;
        reg [31:0] info;
        apb_read(ADDR_INFO, info);
        revision = info[7:4];
        nch = info[1:0];
        if (nch != 1 && nch != 2) begin
            fail($sformatf("INFO reports NCH = %0d", nch));
            nch = 1;
        end
        if (info[27:16] != GROUP_DELAY)
            fail($sformatf("INFO reports D = %0d", info[27:16]));
        channel_mask = (1 << nch) - 1;
        note($sformatf("INFO: NCH %0d, D %0d, REVISION %0d", nch, info[27:16], revision));
    endtask

    task automatic check_revision;
        if (revision != REVISION)
            fail($sformatf("INFO reports REVISION %0d, expected %0d", revision, REVISION));
    endtask

    task automatic configure;
        apb_write(ADDR_SEQ_OFFSET, seq_offset);
        apb_write(ADDR_FREQ0, freq0);
        if (nch == 2)
            apb_write(ADDR_FREQ1, freq1);
        apb_write(ADDR_CTRL, channel_mask);
        wait_status(CFG_VALID | CFG_PENDING, CFG_VALID, 100, "configuration taken");
        note($sformatf("configured: CTRL %0d, SEQ_OFFSET %0d, FREQ0 %0d, FREQ1 %0d", channel_mask, seq_offset, freq0, nch == 2 ? freq1 : 0));
    endtask

    task automatic expect_configuration(input string what);
        apb_expect(ADDR_CTRL, 32'hFFFFFFFF, channel_mask, {what, ", CTRL"});
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, seq_offset, {what, ", SEQ_OFFSET"});
        apb_expect(ADDR_FREQ0, 32'hFFFFFFFF, freq0, {what, ", FREQ0"});
        if (nch == 2)
            apb_expect(ADDR_FREQ1, 32'hFFFFFFFF, freq1, {what, ", FREQ1"});
    endtask

    // Occasions
    task automatic send_occasion;
        occasion_requests = occasion_requests + 1;
        wait_requests_sent();
    endtask

    task automatic start_occasion(input string what);
        send_occasion();
        wait_pclk(6);
        expect_status(BUSY, BUSY, {what, " accepted"});
    endtask

    task automatic wait_output(input integer occasions, input string what);
        while (occasions_received < occasions)
            @(occasion_event);
        note($sformatf("%s: output complete, %0d beats so far", what, beats_received));
    endtask

    task automatic wait_capture_end;
        wait_frame_index(seq_offset + 96 * 1034 + 96);
        note("capture window passed");
    endtask

    // Runs
    task automatic run_workload;
        cycle_limit = (nch == 2) ? 1300000 : 1200000;
        check_peaks = 1'b1;
        configure();
        occasions_expected = 1;
        start_occasion("occasion");
        note("occasion accepted");

        // Clear and read OVERLOAD
        wait_frame_index(occasion_overload[1]);
        clear_flags(8'hFF);
        wait_frame_index(occasion_overload[2]);
        expect_flags(8'hFF, occasion_flags(), "OVERLOAD on the last capture frame");
        note($sformatf("OVERLOAD 0x%02h on the last capture frame", apb_result_data[23:16]));

        wait_capture_end();
        wait_beats(1);
        note("first beat out");
        wait_output(1, "occasion");
        wait_pclk(6);
        expect_counters(1, 0, "after the occasion");
        expect_status(STICKY | BUSY, 0, "after the occasion");
        if (last_sample_cycle < 0)
            fail("the last sequence sample was never accepted");
        else
            $display("FIGURE drain_cycles %0d", last_beat_cycle - last_sample_cycle);
    endtask

    task automatic run_backpressure;
        cycle_limit = (nch == 2) ? 1500000 : 1400000;
        check_peaks = 1'b1;
        ready_mode = READY_RANDOM;
        gap_period = 7;
        configure();
        occasions_expected = 1;
        start_occasion("occasion");
        note("occasion accepted with random backpressure and a 10-cycle frame in every 7");
        wait_frame_index(occasion_overload[1]);
        clear_flags(8'hFF);

        // Change the configuration during capture
        wait_frame_index(3000);
        apb_write(ADDR_FREQ0, 30000);
        apb_write(ADDR_SEQ_OFFSET, 2400);
        wait_status(CFG_PENDING, 0, 100, "mid-capture configuration taken");
        apb_expect(ADDR_FREQ0, 32'hFFFFFFFF, 30000, "FREQ0 after the mid-capture write");
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, 2400, "SEQ_OFFSET after the mid-capture write");
        note("FREQ0 and SEQ_OFFSET rewritten during capture");

        // Reset the APB side alone
        wait_frames(2000);
        check_occasion_flags("OVERLOAD before presetn");
        @(posedge pclk);
        presetn <= 1'b0;
        wait_pclk(80);
        presetn <= 1'b1;
        apb_edge_time = $realtime;
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, 12672, "SEQ_OFFSET in the first cycle after presetn");
        apb_expect(ADDR_CTRL, 32'hFFFFFFFF, 0, "CTRL after presetn");
        apb_expect(ADDR_FREQ0, 32'hFFFFFFFF, 0, "FREQ0 after presetn");
        if (nch == 2)
            apb_expect(ADDR_FREQ1, 32'hFFFFFFFF, 0, "FREQ1 after presetn");
        expect_status(STICKY | CFG_VALID | CORE_RESET | BUSY, CFG_VALID | BUSY, "STATUS after presetn");
        check_flags(~occasion_flags_by(NEVER) | every_frame_flags, every_frame_flags, "OVERLOAD after presetn");
        expect_counters(0, 0, "after presetn");
        note("APB side reset alone during capture");

        // Restore the registers and clear OVERLOAD
        // Every flagged antenna of this case reaches full scale at least every 192 frames of the occasion,
        // so the word read on the last capture frame does not depend on when this clear comes.
        configure();
        clear_flags(8'hFF);
        wait_frame_index(occasion_overload[2]);
        expect_flags(8'hFF, occasion_flags(), "OVERLOAD on the last capture frame");
        note($sformatf("OVERLOAD 0x%02h on the last capture frame", apb_result_data[23:16]));
        wait_capture_end();

        // Hold the last beat
        wait_beats(spectra_per_occasion() * BEATS - 1);
        ready_mode = READY_LOW;
        while (stall_run < 40)
            @(negedge clk);
        check_beat("held last beat");
        note($sformatf("output stalled at its last beat, stalled cycles %0d, longest stall %0d cycles", stalled_cycles, longest_stall));
        if (longest_stall < 1000)
            fail($sformatf("longest stall only %0d cycles", longest_stall));
        expect_counters(0, 0, "with the last beat held");
        expect_status(STICKY | BUSY, BUSY, "with the last beat held");

        // Reset the core while the beat is held
        assert_core_reset(2000, 8);
        wait_reset_cycles(20);
        if (m_axis_tvalid || s_axis_tready)
            fail("m_axis_tvalid or s_axis_tready high during the core reset");
        occasions_expected = occasions_received;
        sink_spectrum = 0;
        sink_beat = 0;
        long_reset_checks();
        expect_flags(8'hFF, occasion_flags(), "OVERLOAD kept through the core reset");
        occasion_requests = 1;
        ready_mode = READY_HIGH;
        recover_after_reset("core reset (2000 cycles, during output)");
        expect_configuration("configuration after the core reset");
        wait_frames(200);
        expect_status(STICKY | BUSY, BUSY, "STATUS at the end");
    endtask

    task automatic long_reset_checks;
        wait_pclk(20);
        expect_status(CORE_RESET | CFG_VALID, CORE_RESET, "STATUS during the core reset");
        apb_issue(1'b0, ADDR_DROP_COUNT, 32'd0, EXPECT_REFUSED, 32'd0, 32'd0, "DROP_COUNT read during the core reset");
        if (apb_result_waits != 0)
            fail($sformatf("DROP_COUNT read during the core reset took %0d wait states", apb_result_waits));
        expect_configuration("configuration during the core reset");
    endtask

    task automatic recover_after_reset(input string what);
        wait_core_release();
        wait_requests_sent();
        note($sformatf("%s: released at frame position %0d, occ_start sent in the first frame", what, release_position));
        wait_status(CFG_VALID | CFG_PENDING, CFG_VALID, 100, "configuration requested again");
        expect_status(STICKY, OCC_DROP, {what, ": only OCC_DROP"});
        expect_counters(0, 1, what);
        clear_sticky();
        start_occasion({what, ": next occasion"});
        expect_counters(0, 1, {what, ": after the accepted occasion"});
    endtask

    // Counter reads that meet a core reset
    // Seven dropped requests set DROP_COUNT to 7, so a value taken bit by bit from 7 and from 0 shows as 1 to 6.
    task automatic counter_read_sweep;
        integer step;
        integer refused;
        integer cleared;
        realtime offset;
        refused = 0;
        cleared = 0;
        for (step = 0; step < 48; step = step + 1) begin
            occasion_requests = 7;
            wait_requests_sent();
            wait_pclk(6);
            apb_expect(ADDR_DROP_COUNT, 32'hFFFFFFFF, 7, "DROP_COUNT before the reset sweep read");

            // Pull rst_n low some time after the read's setup edge
            offset = 1.3 * step;
            @(posedge pclk);
            apb_edge_time = $realtime;
            fork
                begin
                    #(offset);
                    assert_core_reset(64, 0);
                end
            join_none
            apb_issue(1'b0, ADDR_DROP_COUNT, 32'd0, EXPECT_NONE, 32'd0, 32'd0, "DROP_COUNT read meeting a core reset");
            if (apb_result_error)
                refused = refused + 1;
            else if (apb_result_data == 0)
                cleared = cleared + 1;
            else if (apb_result_data != 7)
                fail($sformatf("DROP_COUNT read with rst_n falling %.1f ns after its setup edge returned %0d with OKAY, expected 7, 0 or PSLVERR",
                               offset, apb_result_data));
            while (rst_n)
                @(negedge clk);
            wait_core_release();
            wait_status(CFG_VALID | CFG_PENDING | CORE_RESET, CFG_VALID, 100, "configuration sent after a sweep reset");
        end
        clear_sticky();
        note($sformatf("counter reads meeting a core reset: %0d refused, %0d read 0, %0d read 7", refused, cleared, 48 - refused - cleared));
    endtask

    task automatic run_core_reset;
        integer index;
        longint beats_before;
        longint request_cycle;
        cycle_limit = (nch == 2) ? 2500000 : 2200000;
        check_peaks = 1'b1;
        counter_read_sweep();
        configure();
        start_occasion("first occasion");

        // Reset during capture, released at frame positions 0 to 7
        for (index = 0; index < 8; index = index + 1) begin
            wait_frames((index % 2 == 1) ? 2700 : 400);
            if (index % 2 == 0) begin
                assert_core_reset(64, index);
                wait_reset_cycles(20);
            end else if (index == 3) begin
                // Start a counter read at the edge where the core reset arrives
                @(posedge pclk);
                apb_edge_time = $realtime;
                assert_core_reset(2000, index);
                apb_issue(1'b0, ADDR_OCC_COUNT, 32'd0, EXPECT_REFUSED, 32'd0, 32'd0, "OCC_COUNT read in flight at the core reset");
                note($sformatf("read in flight at the core reset ended after %0d wait states", apb_result_waits));
                long_reset_checks();
            end else begin
                assert_core_reset(2000, index);
                long_reset_checks();
            end
            occasion_requests = 1;
            recover_after_reset($sformatf("core reset %0d (%0d cycles)", index, index % 2 == 1 ? 2000 : 64));
        end

        // Reset early in the transform
        // The pulse is short and the next occasion starts at once, so an FFT engine that missed the
        // reset would still be running at that occasion's first capture write.
        wait_capture_end();

        // Play the boundary patterns at zero frequency words from here on
        // The interrupted transform gives no output, so the next spectra are the boundary case's.
        select_case("boundary");
        load_expected("boundary");
        check_peaks = 1'b0;
        apb_write(ADDR_FREQ0, freq0);
        if (nch == 2)
            apb_write(ADDR_FREQ1, freq1);
        wait_status(CFG_PENDING, 0, 100, "zero frequency words taken");

        wait_frames(200);
        expect_status(BUSY, BUSY, "transform under way");
        assert_core_reset(64, 8);
        wait_reset_cycles(20);
        occasion_requests = 1;
        occasions_expected = 1;
        recover_after_reset("core reset 8 (64 cycles, during the transform)");

        // Slowed output, with a request whose first captured output is odd
        // SEQ_OFFSET 1344 puts m0 at 25, so the first capture write falls on frame 2495.
        ready_mode = READY_ONE_IN_20;
        wait_capture_end();
        beats_before = beats_received;
        wait_beats(beats_before + 1);
        note("output after the transform reset started at one beat in 20 cycles");
        apb_write(ADDR_SEQ_OFFSET, 1344);
        wait_status(CFG_PENDING, 0, 100, "SEQ_OFFSET 1344 taken");
        send_occasion();
        apb_write(ADDR_SEQ_OFFSET, seq_offset);
        wait_status(CFG_PENDING, 0, 100, "SEQ_OFFSET restored");
        wait_frame_index(100);
        expect_counters(0, 1, "request during output accepted for capture");
        wait_frame_index(2470);
        apb_expect(ADDR_DROP_COUNT, 32'hFFFFFFFF, 1, "DROP_COUNT 25 frames before the first capture write");
        wait_frame_index(2510);
        apb_expect(ADDR_DROP_COUNT, 32'hFFFFFFFF, 2, "DROP_COUNT 15 frames after the first capture write");
        expect_status(OCC_DROP, OCC_DROP, "request dropped at its first capture write");
        clear_sticky();
        note("request during output dropped at its first capture write, frame 2495");

        // Request timed so the output ends before its first capture write
        wait_beats(beats_before + spectra_per_occasion() * BEATS - 900);
        occasions_expected = 2;
        send_occasion();
        request_cycle = cycle;
        wait_output(1, "occasion after the transform reset");
        ready_mode = READY_HIGH;
        note($sformatf("output ended %0d cycles after the next request, its first capture write is due at %0d",
                       last_beat_cycle - request_cycle, 9 * (96 * (seq_offset / 96 + 11) + 95)));
        wait_pclk(6);
        expect_counters(1, 2, "after the slowed occasion");

        // Confirm that the next occasion kept its capture
        wait_frame_index(seq_offset / 96 * 96 + 11 * 96 + 95 + 16);
        expect_counters(1, 2, "16 frames after the next occasion's first capture write");
        expect_status(STICKY | BUSY, BUSY, "STATUS with the next occasion in capture");
        note("next occasion accepted and capturing");
        expect_configuration("configuration after the core resets");
    endtask

    // Check a request that is dropped at its first capture write
    task automatic check_first_write_drop(input integer drops, input string what);
        integer first_write;
        first_write = 96 * (seq_offset / 96 + 11) + 95;
        wait_frame_index(100);
        expect_counters(0, drops, {what, ": accepted, 100 frames after its request"});
        expect_status(STICKY, 0, {what, ": no flag 100 frames after its request"});
        wait_frame_index(first_write - 25);
        apb_expect(ADDR_DROP_COUNT, 32'hFFFFFFFF, drops, {what, ": DROP_COUNT 25 frames before its first capture write"});
        wait_frame_index(first_write + 15);
        apb_expect(ADDR_DROP_COUNT, 32'hFFFFFFFF, drops + 1, {what, ": DROP_COUNT 15 frames after its first capture write"});
        expect_status(STICKY, OCC_DROP, {what, ": OCC_DROP after its first capture write"});
        clear_sticky();
        note($sformatf("%s dropped at its first capture write on frame %0d, seen at cycle %0d", what, first_write, cycle));
    endtask

    // Send a request some decimator outputs after a drop
    task automatic send_after_drop(input integer output_frames, input string what);
        wait_frame_index(96 * (seq_offset / 96 + 11) + 95 + 96 * output_frames + 4);
        send_occasion();
        note($sformatf("%s sent %0d decimator outputs after the drop, cycle %0d", what, output_frames, cycle));
    endtask

    task automatic run_stale_capture;
        longint hold_cycle;
        cycle_limit = (nch == 2) ? 2400000 : 2300000;
        check_peaks = 1'b1;
        configure();
        occasions_expected = 1;
        start_occasion("first occasion");

        // Hold the first occasion's last beat, so that it keeps the buffers
        wait_beats(spectra_per_occasion() * BEATS - 1);
        ready_mode = READY_LOW;
        hold_cycle = cycle;
        note($sformatf("first occasion's last beat held from cycle %0d", hold_cycle));

        // Requests after the capture, each dropped at its first capture write
        // Each later request comes 5 frames after the frame that completes a decimator output of the
        // dropped schedule, so that output is still in the decimator for every antenna at the restart.
        send_occasion();
        note($sformatf("second request sent with the last beat held, cycle %0d", cycle));
        check_first_write_drop(0, "second request");
        send_after_drop(50, "third request");
        check_first_write_drop(1, "third request");
        send_after_drop(20, "fourth request");
        check_first_write_drop(2, "fourth request");

        // Request 45 frames after a first capture write
        // Output m0 of the dropped schedule still leaves the decimator for some antennas after this
        // request, and it must neither start the new capture nor decide the new drop.
        if (frame_index > 96 * (seq_offset / 96 + 11) + 95 + 45)
            fail("the fifth request could not be sent 45 frames after the fourth request's first capture write");
        wait_frame_index(96 * (seq_offset / 96 + 11) + 95 + 45);
        send_occasion();
        note($sformatf("fifth request sent 45 frames after a first capture write, cycle %0d", cycle));
        wait_frames(20);
        expect_counters(0, 3, "fifth request, 20 frames after it");
        check_first_write_drop(3, "fifth request");

        // Accept the last request five outputs after a drop, then free the buffers
        send_after_drop(5, "last request");
        occasions_expected = 2;
        wait_frame_index(100);
        expect_counters(0, 4, "last request accepted");
        expect_status(STICKY | BUSY, BUSY, "last request accepted");
        wait_frame_index(1200);
        ready_mode = READY_HIGH;
        wait_output(1, "first occasion");
        note($sformatf("first occasion's last beat held for %0d cycles", last_beat_cycle - hold_cycle));
        wait_frame_index(96 * (seq_offset / 96 + 11) + 95 + 16);
        expect_counters(1, 4, "16 frames after the last request's first capture write");
        expect_status(STICKY | BUSY, BUSY, "last request in capture");
        note("last request kept its capture");

        // Compare the last occasion's spectra
        wait_capture_end();
        wait_output(2, "last occasion");
        wait_frames(200);
        expect_counters(2, 4, "after the last occasion");
        expect_status(STICKY | BUSY, 0, "after the last occasion");
    endtask

    task automatic run_framing;
        cycle_limit = 100000;
        configure();

        // Clean and longer frames
        wait_frames(50);
        fault_request = FAULT_GAP;
        wait_frames(5);
        expect_status(STICKY, 0, "after clean frames and a 10-cycle frame");
        note("clean frames and a longer frame pass without a flag");

        // Tag error, then an occasion on the next frame
        fault_request = FAULT_TAG;
        wait_fault(FAULT_TAG);
        occasion_requests = 1;
        wait_requests_sent();
        wait_pclk(6);
        expect_status(STICKY | BUSY, TAG_ERR | BUSY, "tag error, occasion on the next frame");
        expect_counters(0, 0, "after the tag error");
        apb_write(ADDR_STATUS, 0);
        apb_write(ADDR_STATUS, SHORT_FRAME | STRAY_OCC | OCC_DROP);
        expect_status(STICKY, TAG_ERR, "TAG_ERR after writing zero and other bits");
        clear_sticky();
        note("tag error flagged, input realigned at the next tag 0");

        // Short frame, then an occasion request on the frame after it
        fault_request = FAULT_SHORT;
        wait_fault(FAULT_SHORT);
        @(frame_event);
        occasion_requests = 1;
        wait_requests_sent();
        wait_pclk(6);
        expect_status(STICKY, SHORT_FRAME | OCC_DROP, "short frame, request on the frame after");
        expect_counters(0, 1, "after the short frame");
        clear_sticky();
        note("short frame flagged, input realigned at the next tag 0");

        // occ_start off a tag-0 beat
        fault_request = FAULT_STRAY_BEAT;
        wait_frames(4);
        expect_status(STICKY, STRAY_OCC, "occ_start with a tag-3 beat");
        clear_sticky();
        fault_request = FAULT_STRAY_IDLE;
        wait_frames(4);
        expect_status(STICKY, STRAY_OCC, "occ_start in the idle cycle");
        expect_counters(0, 1, "after stray occ_start");
        clear_sticky();
        note("stray occ_start flagged and ignored");

        // Two flags cleared one at a time
        fault_request = FAULT_TAG;
        wait_frames(2);
        fault_request = FAULT_STRAY_BEAT;
        wait_frames(4);
        expect_status(STICKY, TAG_ERR | STRAY_OCC, "tag error and stray occ_start");
        apb_write(ADDR_STATUS, STRAY_OCC);
        expect_status(STICKY, TAG_ERR, "after clearing STRAY_OCC");
        apb_write(ADDR_STATUS, TAG_ERR);
        expect_status(STICKY | BUSY, BUSY, "after clearing TAG_ERR");
        note("sticky bits clear one at a time");
    endtask

    task automatic run_occasions;
        integer index;
        cycle_limit = 100000;

        // Request before the configuration is valid
        rst_n = 1'b0;
        presetn = 1'b0;
        wait_pclk(80);
        monitors_on = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        occasion_requests = 1;
        wait_requests_sent();
        wait_frames(20);
        @(posedge pclk);
        presetn <= 1'b1;
        wait_pclk(4);
        read_info();
        wait_status(CFG_VALID | CFG_PENDING, CFG_VALID, 100, "reset configuration sent");
        expect_counters(0, 1, "request before the configuration was valid");
        clear_sticky();
        note("request before the configuration dropped and counted");

        // Request with no channel enabled
        send_occasion();
        wait_pclk(6);
        expect_status(STICKY | BUSY, OCC_DROP, "request with no channel enabled");
        expect_counters(0, 2, "request with no channel enabled");
        clear_sticky();
        note("request with no channel enabled dropped and counted");

        // Enable the channels and start an occasion
        configure();
        start_occasion("occasion after enabling");
        expect_counters(0, 2, "occasion after enabling");
        expect_status(STICKY, 0, "occasion after enabling");

        // Early and repeated requests during capture
        occasion_requests = 3;
        wait_requests_sent();
        wait_frames(100);
        send_occasion();
        wait_frames(2500);
        send_occasion();
        wait_pclk(6);
        expect_status(STICKY | BUSY, OCC_DROP | BUSY, "requests during capture");
        expect_counters(0, 7, "requests during capture, three of them 9 cycles apart");
        note("five requests during capture dropped and counted");
    endtask

    task automatic run_config;
        cycle_limit = 100000;

        // Reset values
        apb_expect(ADDR_CTRL, 32'hFFFFFFFF, 0, "CTRL reset value");
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, 12672, "SEQ_OFFSET reset value");
        apb_expect(ADDR_FREQ0, 32'hFFFFFFFF, 0, "FREQ0 reset value");
        if (nch == 2)
            apb_expect(ADDR_FREQ1, 32'hFFFFFFFF, 0, "FREQ1 reset value");
        expect_status(OVERLOAD | STICKY | CORE_RESET | BUSY, 0, "STATUS reset value");
        expect_counters(0, 0, "counter reset values");
        wait_status(CFG_VALID | CFG_PENDING, CFG_VALID, 100, "reset configuration sent");
        note("reset values read");

        // Read-only registers
        apb_write_refused(ADDR_INFO, 32'h0000_0003);
        apb_write_refused(ADDR_OCC_COUNT, 32'h0000_0005);
        apb_write_refused(ADDR_DROP_COUNT, 32'h0000_0005);
        apb_expect(ADDR_INFO, 32'hFFFFFFFF, (GROUP_DELAY << 16) | (REVISION << 4) | nch, "INFO after a write");
        expect_counters(0, 0, "counters after writes");
        note("writes to read-only registers refused");

        // Frequency words
        apb_write(ADDR_FREQ0, 1000);
        apb_write_refused(ADDR_FREQ0, 196608);
        apb_write_refused(ADDR_FREQ0, 262143);
        apb_write_refused(ADDR_FREQ0, 32'hFFFFFFFF);
        apb_expect(ADDR_FREQ0, 32'hFFFFFFFF, 1000, "FREQ0 after refused writes");
        apb_write(ADDR_FREQ0, 196607);
        apb_expect(ADDR_FREQ0, 32'hFFFFFFFF, 196607, "FREQ0 at its largest value");
        if (nch == 2) begin
            apb_write_refused(ADDR_FREQ1, 196608);
            apb_write(ADDR_FREQ1, 176000);
            apb_expect(ADDR_FREQ1, 32'hFFFFFFFF, 176000, "FREQ1");
        end else begin
            apb_write_refused(ADDR_FREQ1, 100);
            apb_read_refused(ADDR_FREQ1, 1'b1);
        end
        note("frequency word limits hold");

        // Sequence offset
        apb_write_refused(ADDR_SEQ_OFFSET, 1247);
        apb_write_refused(ADDR_SEQ_OFFSET, 1152);
        apb_write_refused(ADDR_SEQ_OFFSET, 0);
        apb_write_refused(ADDR_SEQ_OFFSET, 1300);
        apb_write_refused(ADDR_SEQ_OFFSET, 131136);
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, 12672, "SEQ_OFFSET after refused writes");
        apb_write(ADDR_SEQ_OFFSET, 131040);
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, 131040, "SEQ_OFFSET at its largest value");
        apb_write(ADDR_SEQ_OFFSET, 1248);
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, 1248, "SEQ_OFFSET at its least value");
        note("sequence offset limits hold");

        // Channel enables
        apb_write(ADDR_CTRL, 32'hFFFFFFFF);
        apb_expect(ADDR_CTRL, 32'hFFFFFFFF, channel_mask, "CTRL after writing all ones");
        apb_write(ADDR_CTRL, 0);
        apb_expect(ADDR_CTRL, 32'hFFFFFFFF, 0, "CTRL after writing zero");

        // Unmapped addresses
        apb_read_refused(12'h020, 1'b1);
        apb_read_refused(12'h100, 1'b1);
        apb_read_refused(12'hFFC, 1'b1);
        apb_write_refused(12'h020, 1);
        apb_write_refused(12'hFFC, 1);
        note("unmapped addresses refused");

        // Live bits are not written
        apb_write(ADDR_STATUS, 32'hFFFFFFFF);
        expect_status(STICKY | CORE_RESET | BUSY | CFG_VALID, CFG_VALID, "STATUS after writing all ones");

        // Two writes in a row
        apb_write(ADDR_FREQ0, 20000);
        apb_write(ADDR_SEQ_OFFSET, 2496);
        apb_expect(ADDR_FREQ0, 32'hFFFFFFFF, 20000, "FREQ0 after two writes in a row");
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, 2496, "SEQ_OFFSET after two writes in a row");
        wait_status(CFG_PENDING, 0, 100, "two writes in a row taken");
        note("two writes in a row taken");

        // Pending configuration while the core is in reset
        assert_core_reset(1000, 0);
        wait_pclk(20);
        expect_status(CORE_RESET | CFG_VALID, CORE_RESET, "STATUS during the core reset");
        apb_write(ADDR_FREQ0, 12345);
        expect_status(CFG_PENDING, CFG_PENDING, "write during the core reset");
        wait_core_release();
        wait_status(CFG_VALID | CFG_PENDING | CORE_RESET, CFG_VALID, 100, "configuration sent after the core reset");
        apb_expect(ADDR_FREQ0, 32'hFFFFFFFF, 12345, "FREQ0 after the core reset");
        apb_expect(ADDR_SEQ_OFFSET, 32'hFFFFFFFF, 2496, "SEQ_OFFSET after the core reset");
        expect_status(STICKY, 0, "sticky bits after the core reset");
        note("CFG_PENDING held through the core reset, configuration sent after it");
    endtask

    // Overload flags
    function automatic integer stage_earliest(input integer stage);
        case (stage)
            0: return 15;
            1: return 28;
            2: return 55;
            default: return 129;
        endcase
    endfunction

    function automatic integer stage_latest(input integer stage);
        case (stage)
            0: return 15;
            1: return 56;
            2: return 184;
            default: return 595;
        endcase
    endfunction

    function automatic string stage_name(input integer stage);
        case (stage)
            0: return "shifter";
            1: return "CIC";
            2: return "HB1";
            default: return "HB2";
        endcase
    endfunction

    // Crossing delay bounds
    function automatic longint settle_ps;
        return 2 * clk_ps + 4 * PCLK_PS;
    endfunction

    function automatic longint hold_ps;
        return 2 * clk_ps + 2 * PCLK_PS;
    endfunction

    // Accept time of a beat some 9-cycle frames after the present frame start
    function automatic longint beat_time(input integer frames_ahead, input integer antenna, input integer idle);
        return now_ps() + clk_low_ps + (9 * frames_ahead + antenna + (antenna >= idle ? 1 : 0)) * clk_ps;
    endfunction

    task automatic request_pulse(input longint frame, input [7:0] antennas, input integer idle);
        pulse_frame = frame;
        pulse_antennas = antennas;
        pulse_idle = idle;
    endtask

    task automatic wait_frame_start(input longint target, input string what);
        if (frame_number >= target)
            fail($sformatf("%s: frame %0d had started before the bench was ready for it", what, target));
        while (frame_number < target)
            @(frame_event);
    endtask

    // Confirm that a planned beat went out as predicted
    task automatic check_beat_time(input integer antenna, input longint frame, input longint accept_ps);
        if (beat_accept_frame[antenna] != frame || beat_accept_ps[antenna] != accept_ps)
            fail($sformatf("antenna %0d beat of frame %0d accepted at %0d ps on frame %0d, planned at %0d ps",
                           antenna, frame, beat_accept_ps[antenna], beat_accept_frame[antenna], accept_ps));
    endtask

    // Occasion files
    task automatic load_occasion_overload(input string name);
        $readmemh(case_file({name, "_overload.hex"}), occasion_overload);
        note($sformatf("OVERLOAD of case %s loaded: cleared on frame %0d, read on frame %0d", name, occasion_overload[1], occasion_overload[2]));
    endtask

    function automatic [7:0] occasion_flags;
        return (nch == 2) ? occasion_overload[0][15:8] : occasion_overload[0][7:0];
    endfunction

    // Flagged antennas by a frame
    function automatic [7:0] occasion_flags_by(input longint frame);
        reg [7:0] flags;
        reg [31:0] word;
        integer channel;
        integer antenna;
        integer stage;
        flags = 8'd0;
        for (channel = 0; channel < nch; channel = channel + 1)
            for (antenna = 0; antenna < 8; antenna = antenna + 1)
                for (stage = 0; stage < STAGE_COUNT; stage = stage + 1) begin
                    word = occasion_overload[3 + 32 * channel + 4 * antenna + stage];
                    if (word != NO_FRAME && longint'(word) <= frame)
                        flags[antenna] = 1'b1;
                end
        return flags;
    endfunction

    // Read OVERLOAD during the occasion, after its clear
    // A full-scale output reaches its bit within 595 + 2 clk and 4 pclk cycles, under 72 frames.
    task automatic check_occasion_flags(input string what);
        reg [7:0] ever;
        reg [7:0] settled;
        ever = occasion_flags_by(NEVER);
        settled = occasion_flags_by(frame_index - 72);
        expect_flags(~ever | settled, settled, what);
        note($sformatf("%s: OVERLOAD 0x%02h on frame %0d", what, apb_result_data[23:16], frame_index));
    endtask

    // Overload case of the model
    reg [7:0] overload_zero = 8'd0;
    reg [7:0] overload_continuous = 8'd0;
    reg [7:0] overload_cleared = 8'd0;
    longint overload_first [0:8*STAGE_COUNT-1];
    longint overload_continuous_ps [0:7];
    longint overload_seen_frame [0:7];

    task automatic load_overload_case;
        integer index;
        $readmemh(case_file("overload_table.hex"), overload_table);
        $readmemh(case_file("overload_expected.hex"), overload_expected);
        overload_frames = overload_expected[0];
        if (overload_frames < 1 || overload_frames > OVERLOAD_FRAMES || overload_expected[3] < 1 || overload_expected[3] > 16) begin
            fail($sformatf("overload_expected.hex gives %0d frames and %0d checkpoints", overload_expected[0], overload_expected[3]));
            overload_frames = 0;
        end
        request_frame = overload_expected[1];
        for (index = 0; index < 8 * STAGE_COUNT; index = index + 1) begin
            overload_first[index] = overload_expected[4 + overload_expected[3] + index];
            if (overload_expected[4 + overload_expected[3] + index] == NO_FRAME)
                overload_first[index] = -1;
        end
        note($sformatf("overload case loaded: %0d frames, occasion start on frame %0d, %0d checkpoints",
                       overload_frames, request_frame, overload_expected[3]));
    endtask

    // First event time of an antenna
    function automatic longint overload_event_ps(input integer antenna, input reg latest);
        integer stage;
        longint frame;
        longint event_ps;
        longint result;
        result = NEVER;
        for (stage = 0; stage < STAGE_COUNT; stage = stage + 1) begin
            frame = overload_first[STAGE_COUNT * antenna + stage];
            if (frame >= 0 && frame <= frame_number) begin
                event_ps = frame_accept_ps[frame] + (antenna + (latest ? stage_latest(stage) : stage_earliest(stage))) * clk_ps;
                if (event_ps < result)
                    result = event_ps;
            end
        end
        return result;
    endfunction

    // Judge a STATUS read
    task automatic judge_overload_read;
        integer antenna;
        longint done_ps;
        longint earliest;
        longint latest;
        reg flag;
        done_ps = now_ps();
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            flag = apb_result_data[16 + antenna];
            earliest = overload_event_ps(antenna, 1'b0);
            latest = overload_event_ps(antenna, 1'b1);
            if (flag && (earliest == NEVER || done_ps <= earliest + hold_ps()))
                fail($sformatf("antenna %0d reads 1 on frame %0d, before its first full-scale output can reach STATUS", antenna, frame_number));
            else if (flag && overload_zero[antenna])
                fail($sformatf("antenna %0d reads 1 on frame %0d, with no full-scale output since the last checkpoint", antenna, frame_number));
            else if (!flag && !overload_cleared[antenna] && latest != NEVER && done_ps > latest + settle_ps())
                fail($sformatf("antenna %0d still reads 0 on frame %0d, after its first full-scale output", antenna, frame_number));
            else if (!flag && overload_continuous[antenna] && done_ps > overload_continuous_ps[antenna])
                fail($sformatf("antenna %0d reads 0 on frame %0d, although its shifter is at full scale at least every third frame", antenna, frame_number));
            if (flag && overload_seen_frame[antenna] < 0)
                overload_seen_frame[antenna] = frame_number;
        end
    endtask

    task automatic run_overload;
        integer checkpoints;
        integer index;
        integer antenna;
        integer stage;
        integer gap;
        integer polls;
        longint frame;
        longint first;
        longint model_first;
        reg [7:0] word;
        reg [7:0] flags;
        cycle_limit = 9 * overload_frames + 20000;
        check_revision();
        checkpoints = overload_expected[3];

        // Find the antennas with a merged level
        // I = Q = -32,768 gives -131,072 at phase 0, and such frames at most three apart are under 32 cycles
        // apart, so their events merge into one level.
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            gap = 0;
            first = -1;
            overload_continuous[antenna] = 1'b1;
            for (frame = 0; frame < overload_frames; frame = frame + 1) begin
                if (overload_table[8 * frame + antenna] == MOST_NEGATIVE_PAIR) begin
                    if (first < 0)
                        first = frame;
                    gap = 0;
                end else begin
                    gap = gap + 1;
                    if (gap >= 3)
                        overload_continuous[antenna] = 1'b0;
                end
            end
            if (first != 0)
                overload_continuous[antenna] = 1'b0;
            if (overload_continuous[antenna] && overload_first[STAGE_COUNT * antenna] != 0)
                fail($sformatf("antenna %0d is at full scale on frame 0 of the table, but the model's first shifter output is on frame %0d",
                               antenna, overload_first[STAGE_COUNT * antenna]));
            overload_seen_frame[antenna] = -1;
        end
        note($sformatf("antennas with a merged full-scale level: 0x%02h", overload_continuous));

        // Configure every built channel
        seq_offset = 1248;
        freq0 = overload_expected[2];
        freq1 = overload_expected[2];
        configure();
        if (frame_number < 0 || frame_number > request_frame - 20)
            fail($sformatf("configuration taken on frame %0d, too late for the occasion start on frame %0d", frame_number, request_frame));
        for (antenna = 0; antenna < 8; antenna = antenna + 1)
            overload_continuous_ps[antenna] = frame_accept_ps[0] + (antenna + 15) * clk_ps + settle_ps();

        // Poll, read and clear at checkpoints
        polls = 0;
        for (index = 0; index < checkpoints; index = index + 1) begin
            frame = overload_expected[4 + index][23:0];
            word = overload_expected[4 + index][31:24];
            overload_zero = ~word;
            while (frame_number < frame - 4) begin
                apb_issue(1'b0, ADDR_STATUS, 32'd0, EXPECT_OKAY, 32'd0, 32'd0, "STATUS poll");
                judge_overload_read();
                polls = polls + 1;
            end
            wait_frame_start(frame, "checkpoint");
            apb_issue(1'b0, ADDR_STATUS, 32'd0, EXPECT_OKAY, 32'd0, 32'd0, "STATUS at a checkpoint");
            judge_overload_read();
            flags = apb_result_data[23:16];
            if (flags != word)
                fail($sformatf("checkpoint on frame %0d: OVERLOAD 0x%02h, the model gives 0x%02h", frame, flags, word));
            else
                note($sformatf("checkpoint on frame %0d: OVERLOAD 0x%02h as the model gives, %0d reads since the last", frame, flags, polls));
            if ((apb_result_data & STICKY) != 0 || (frame > request_frame + 10 && (apb_result_data & BUSY) == 0))
                fail($sformatf("checkpoint on frame %0d: STATUS 0x%08h, expected BUSY and no sticky bit of 3:0", frame, apb_result_data));
            clear_flags(8'hFF);
            for (antenna = 0; antenna < 8; antenna = antenna + 1)
                if (overload_event_ps(antenna, 1'b0) < now_ps())
                    overload_cleared[antenna] = 1'b1;
            polls = 0;
        end

        // Report first reads of 1
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            model_first = -1;
            for (stage = STAGE_COUNT - 1; stage >= 0; stage = stage - 1)
                if (overload_first[STAGE_COUNT * antenna + stage] >= 0
                    && (model_first < 0 || overload_first[STAGE_COUNT * antenna + stage] <= model_first))
                    model_first = overload_first[STAGE_COUNT * antenna + stage];
            note($sformatf("antenna %0d: first read 1 on frame %0d, model's first full-scale output on frame %0d",
                           antenna, overload_seen_frame[antenna], model_first));
        end

        // Close with the occasion still in capture
        overload_zero = 8'd0;
        expect_flags(overload_continuous, overload_continuous, "OVERLOAD after the last checkpoint");
        expect_status(STICKY | BUSY, BUSY, "after the last checkpoint");
        expect_counters(0, 0, "after the last checkpoint");
    endtask

    // Crossing of the flags
    task automatic run_overload_crossing;
        integer index;
        integer trial;
        integer group;
        integer idle;
        integer offset;
        integer extra;
        longint frame;
        longint output_frame;
        longint first_output;
        longint event_ps;
        longint first_ps;
        longint last_ps;
        longint reference_ps;
        longint reference;
        longint read_edge;
        longint window;
        longint repeat_cycles;
        longint spacing;
        longint frames_apart;
        longint divisor;
        longint remainder;
        longint limit_ps;
        longint fall_edge;
        reg early;
        reg late;
        reg flag;
        cycle_limit = 70000;
        check_revision();
        note("CTRL left at 0, so no channel is enabled and every channel runs at phase 0");
        note($sformatf("clk period %0d ps, low %0d ps", clk_ps, clk_low_ps));

        // Eight antennas in consecutive cycles
        wait_frame_start(38, "consecutive events");
        request_pulse(40, 8'hFF, 8);
        wait_frame_start(40, "consecutive events");
        first_ps = beat_time(0, 1, 8) + 15 * clk_ps;
        last_ps = beat_time(0, 7, 8) + 15 * clk_ps;
        status_at(edge_at(first_ps + hold_ps()), "STATUS before the events can reach it");
        check_flags(8'hFE, 8'h00, "STATUS within 2 clk and 2 pclk periods of the first event");
        read_edge = edge_after(last_ps + settle_ps());
        status_at(read_edge, "STATUS after the events");
        check_flags(8'hFF, 8'hFF, "events of all antennas in eight consecutive cycles");
        clear_flags_at(read_edge + 2, 8'hFF, "clear");
        status_at(read_edge + 4, "STATUS after the clear");
        check_flags(8'hFE, 8'h00, "after clearing all antennas");
        check_beat_time(7, 40, last_ps - 15 * clk_ps);
        note("events of eight antennas in consecutive cycles checked");

        // Overload, clear, overload again on one antenna
        for (index = 0; index < 2; index = index + 1) begin
            frame = 60 + 20 * index;
            wait_frame_start(frame - 2, "antenna 6 event");
            request_pulse(frame, 8'h40, 8);
            wait_frame_start(frame, "antenna 6 event");
            event_ps = beat_time(0, 6, 8) + 15 * clk_ps;
            if (index == 1 && limit_ps > event_ps + hold_ps())
                fail("the read after the clear of antenna 6 came too late to show the cleared bit");
            read_edge = edge_after(event_ps + settle_ps());
            status_at(read_edge, "STATUS after an event of antenna 6");
            check_flags(8'hFE, 8'h40, index == 0 ? "first event of antenna 6" : "antenna 6 again after its clear");
            clear_flags_at(read_edge + 2, 8'h40, "clear of antenna 6");
            status_at(read_edge + 4, "STATUS after the clear");
            check_flags(8'hFE, 8'h00, "antenna 6 cleared");
            limit_ps = now_ps();
        end
        note("antenna 6 checked through an event, a clear and a second event 20 frames later");

        // Merged events on one antenna
        alternating_from[3] = 100;
        alternating_to[3] = 140;
        alternating = 8'h08;
        wait_frame_start(108, "merged events");
        expect_flags(8'hFE, 8'h08, "antenna 3 at full scale every other frame");
        for (index = 0; index < 3; index = index + 1) begin
            clear_flags(8'h08);
            expect_flags(8'hFE, 8'h08, "clear while antenna 3's events merge into one level");
            wait_frames(2);
        end
        wait_frame_start(138, "last merged event");
        last_ps = beat_time(0, 3, 8) + 15 * clk_ps;
        read_edge = edge_after(last_ps + 32 * clk_ps + settle_ps()) + 2;
        clear_flags_at(read_edge, 8'h08, "clear after the merged level");
        status_at(read_edge + 2, "STATUS after the clear");
        check_flags(8'hFE, 8'h00, "antenna 3 cleared once its level has ended");
        alternating = 8'h00;
        note("antenna 3 checked through three clears during merged events and one after them");

        // Clears around single events at one pclk phase
        // Each event is a whole number of pclk periods after the first, so the bit's window falls on the same
        // edges relative to every event. Two events locate the first edge that reads 1, and five more
        // take a clear at each edge from two before it to two after it.
        divisor = clk_ps;
        remainder = PCLK_PS;
        while (remainder != 0) begin
            spacing = divisor % remainder;
            divisor = remainder;
            remainder = spacing;
        end
        repeat_cycles = PCLK_PS / divisor;
        window = NEVER;
        if (repeat_cycles > 20000) begin
            fail($sformatf("clk period %0d ps meets pclk at one phase only every %0d cycles", clk_ps, repeat_cycles));
        end else begin
            spacing = repeat_cycles;
            while (spacing < 900)
                spacing = spacing + repeat_cycles;
            frames_apart = spacing / 9;
            extra = spacing % 9;
            note($sformatf("clear window: events %0d cycles apart (%0d frames, one of them %0d cycles long)", spacing, frames_apart, 9 + extra));
            for (index = 0; index < 7; index = index + 1) begin
                frame = 200 + index * frames_apart;
                wait_frame_start(frame - 3, "clear window event");
                request_pulse(frame, 8'h20, 8);
                event_ps = beat_time(3, 5, 8) + 15 * clk_ps;
                if (index == 0)
                    reference_ps = event_ps;
                else if ((event_ps - reference_ps) % PCLK_PS != 0)
                    fail($sformatf("event %0d of antenna 5 is %0d ps from the first, not a whole number of pclk periods", index, event_ps - reference_ps));
                reference = edge_after(event_ps);
                if (index < 6) begin
                    extra_frame = frame + frames_apart / 2;
                    extra_cycles = extra;
                end
                if (index < 2) begin
                    // Read on every other edge, starting one edge later the second time
                    for (read_edge = reference - 1 + index; read_edge <= reference + 9; read_edge = read_edge + 2) begin
                        status_at(read_edge, "STATUS around an event of antenna 5");
                        flag = apb_result_data[21];
                        if (flag && edge_ps(read_edge) <= event_ps + hold_ps())
                            fail($sformatf("antenna 5 reads 1 %0d ps after its event", edge_ps(read_edge) - event_ps));
                        if (!flag && edge_ps(read_edge) > event_ps + settle_ps())
                            fail($sformatf("antenna 5 still reads 0 %0d ps after its event", edge_ps(read_edge) - event_ps));
                        if (flag && read_edge - reference < window)
                            window = read_edge - reference;
                    end
                    if (index == 0) begin
                        clear_flags_at(reference + 20, 8'h20, "clear of antenna 5");
                        status_at(reference + 22, "STATUS after the clear");
                        check_flags(8'h20, 8'h00, "antenna 5 cleared between the locating events");
                    end else if (window == NEVER) begin
                        fail("antenna 5 never read 1 after its events");
                    end else begin
                        note($sformatf("antenna 5 first reads 1 at the %0dth pclk edge after its event", window + 1));
                    end
                end else if (window != NEVER) begin
                    offset = index - 4;
                    clear_flags_at(reference + window + offset, 8'h20, "clear near an event of antenna 5");
                    status_at(reference + window + offset + 2, "STATUS after the clear");
                    early = apb_result_data[21];
                    status_at(reference + window + offset + 12, "STATUS after the event");
                    late = apb_result_data[21];
                    if (early != late)
                        fail($sformatf("clear %0d pclk cycles from the first read of 1: antenna 5 read %0d, then %0d", offset, early, late));
                    else if (offset <= 0 && !late)
                        fail($sformatf("clear %0d pclk cycles from the first read of 1 lost the event of antenna 5", offset));
                    else if (offset >= 2 && late)
                        fail($sformatf("clear %0d pclk cycles after the first read of 1 did not take", offset));
                    else
                        note($sformatf("clear %0d pclk cycles from the first read of 1: antenna 5 reads %0d", offset, late));
                end
                while (frame_number <= frame)
                    @(frame_event);
                check_beat_time(5, frame, event_ps - 15 * clk_ps);
            end
            extra_frame = -1;
        end

        // Shifter events of seven antennas against the HB2 output of antenna 0
        // Antenna 0 holds a level that clamps HB2 on every output, each 129 to 595 edges after the beat that
        // completes it. Over 16 trials, antennas 1 to 7 fire on every frame from 12 to 75 after that beat, with
        // the idle cycle last and then after tag 3, so their events meet every edge of that range but those of
        // antenna 0's own beats.
        first_output = 1400 + ((94 - 1400 % 96) + 96) % 96;
        for (trial = 0; trial < 32; trial = trial + 1) begin
            output_frame = first_output + 96 * trial;
            idle = (trial < 16) ? 8 : 4;
            for (group = 0; group < 4; group = group + 1) begin
                frame = output_frame + 12 + trial % 16 + 16 * group;
                wait_frame_start(frame - 2, "events against the HB2 output");
                request_pulse(frame, 8'hFE, idle);
                wait_frame_start(frame, "events against the HB2 output");
                last_ps = beat_time(0, 7, idle) + 15 * clk_ps;
                read_edge = edge_after(last_ps + settle_ps());
                status_at(read_edge, "STATUS after events of antennas 1 to 7");
                check_flags(8'hFE, 8'hFE, $sformatf("antennas 1 to 7 on frame %0d, %0d frames after antenna 0's HB2 output",
                                                    frame, frame - output_frame));
                clear_flags_at(read_edge + 2, 8'hFE, "clear of antennas 1 to 7");
                status_at(read_edge + 4, "STATUS after the clear");
                check_flags(8'hFE, 8'h00, "antennas 1 to 7 cleared");
                check_beat_time(7, frame, last_ps - 15 * clk_ps);
            end
            wait_frame_start(output_frame + 97, "HB2 flag of antenna 0");
            limit_ps = now_ps() + clk_low_ps + (129 - 9) * clk_ps + hold_ps();
            expect_flags(8'hFF, 8'h01, $sformatf("antenna 0's HB2 output on frame %0d", output_frame));
            if (trial < 31) begin
                clear_flags(8'h01);
                expect_flags(8'h01, 8'h00, "antenna 0 cleared");
                if (now_ps() > limit_ps)
                    fail("the clear of antenna 0 came too late to show the cleared bit");
            end
            if (trial % 8 == 7)
                note($sformatf("%0d trials of events against the HB2 output of antenna 0 checked", trial + 1));
        end

        // Reset the core alone
        frame = output_frame + 110;
        wait_frame_start(frame - 2, "event before the core reset");
        request_pulse(frame, 8'h08, 8);
        wait_frame_start(frame, "event before the core reset");
        event_ps = beat_time(0, 3, 8) + 15 * clk_ps;
        status_at(edge_after(event_ps + settle_ps()), "STATUS before the core reset");
        check_flags(8'hFF, 8'h09, "before the core reset");
        wait_frames(20);
        level_antenna0 = 1'b0;
        reset_antennas = 8'h20;
        request_pulse(0, 8'h20, 8);
        assert_core_reset(300, 3);
        wait_pclk(10);
        expect_status(CORE_RESET | STICKY, CORE_RESET, "STATUS during the core reset");
        check_flags(8'hFF, 8'h09, "OVERLOAD during the core reset, with full-scale beats offered on antenna 5");
        if (!release_pending)
            fail("the core reset ended before the reads made during it");

        // Read in the first pclk cycle after rst_n rises
        while (release_pending)
            @(negedge clk);
        check_release = 1'b1;
        expect_status(STICKY, 0, "first read after rst_n rises");
        check_flags(8'hFF, 8'h09, "first read after rst_n rises");
        first_ps = now_ps();

        // Take the first event after the core reset
        while (frame_number < 1)
            @(frame_event);
        check_beat_time(5, 0, beat_accept_ps[5]);
        event_ps = beat_accept_ps[5] + 15 * clk_ps;
        if (first_ps > event_ps + hold_ps())
            fail("the first read after rst_n rises came after the first event could reach it");
        status_at(edge_after(event_ps + settle_ps()), "STATUS after the first event after the core reset");
        check_flags(8'hFF, 8'h29, "antenna 5 at full scale on the first processed frame");
        reset_antennas = 8'h00;
        note("OVERLOAD checked through the core reset and at the first processed frame");

        // Reset the APB side alone
        alternating_from[7] = 30;
        alternating_to[7] = NEVER;
        alternating = 8'h80;
        wait_frame_start(38, "event before the APB reset");
        request_pulse(40, 8'h40, 8);
        wait_frame_start(40, "event before the APB reset");
        event_ps = beat_time(0, 6, 8) + 15 * clk_ps;
        status_at(edge_after(event_ps + settle_ps()), "STATUS before the APB reset");
        check_flags(8'hFF, 8'hE9, "before the APB reset");
        wait_frames(10);
        @(posedge pclk);
        presetn <= 1'b0;
        fall_edge = edge_at(now_ps());
        wait_frames(10);
        frame = frame_number + 2;
        request_pulse(frame, 8'h10, 8);
        wait_frame_start(frame, "event during the APB reset");
        event_ps = beat_time(0, 4, 8) + 15 * clk_ps;
        while (edge_at(now_ps()) < fall_edge + 80)
            @(posedge pclk);
        if (event_ps + 32 * clk_ps + settle_ps() + PCLK_PS > now_ps())
            fail("the event during the APB reset came too close to its end");

        // Read in the first pclk cycle after presetn rises
        presetn <= 1'b1;
        apb_edge_time = $realtime;
        expect_status(STICKY, 0, "first read after presetn rises");
        check_flags(8'hFF, 8'h00, "first read after presetn rises, every bit still at its reset value");
        note($sformatf("first read after presetn rises: %0d wait states, OVERLOAD 0x%02h", apb_result_waits, apb_result_data[23:16]));
        expect_flags(8'hFF, 8'h80, "second read after presetn rises, antenna 7 at full scale every other frame");

        // Set and clear after the APB reset
        frame = frame_number + 4;
        wait_frame_start(frame - 2, "event after the APB reset");
        request_pulse(frame, 8'h40, 8);
        wait_frame_start(frame, "event after the APB reset");
        event_ps = beat_time(0, 6, 8) + 15 * clk_ps;
        status_at(edge_after(event_ps + settle_ps()), "STATUS after an event following the APB reset");
        check_flags(8'hFF, 8'hC0, "antenna 6 after the APB reset");
        clear_flags(8'hFF);
        expect_flags(8'hFF, 8'h80, "after clearing every antenna, antenna 7's level still seen");
        note("OVERLOAD checked through the APB reset and a later event and clear");
    endtask

    // Core reset right after a restart off the CIC schedule
    // The restart transient leaves CIC outputs near full scale in the HB1 even lines. The core reset must
    // flush them, so the square wave after it must set no flag.
    task automatic run_overload_reset;
        cycle_limit = 9 * (RESTART_FRAME + RESET_AFTER_RESTART + 3100) + 5000;
        check_revision();
        seq_offset = 1248;
        freq0 = 0;
        freq1 = 0;
        configure();
        if (frame_number < 0 || frame_number > RESTART_FRAME - 20)
            fail($sformatf("configuration taken on frame %0d, too late for the occasion start on frame %0d", frame_number, RESTART_FRAME));
        request_frame = RESTART_FRAME;
        note($sformatf("every antenna at I = %0d, occasion start on frame %0d", RESTART_LEVEL, RESTART_FRAME));

        // Confirm the restart
        wait_frame_start(RESTART_FRAME + 10, "restart");
        request_frame = -1;
        expect_status(BUSY, BUSY, "occasion off the CIC schedule accepted");

        // Reset the core between the fourth and fifth CIC outputs after the restart
        wait_frame_start(RESTART_FRAME + RESET_AFTER_RESTART, "core reset after the restart");
        square_wave = 1'b1;
        assert_core_reset(80, 0);
        wait_core_release();
        note($sformatf("core reset %0d frames after the restart, square wave of %0d frames at %0d from now on",
                       RESET_AFTER_RESTART, 2 * SQUARE_HALF, SQUARE_LEVEL));

        // Clear what came before the reset
        wait_frame_start(300, "clear after the core reset");
        clear_flags(8'hFF);
        expect_flags(8'hFF, 8'h00, "OVERLOAD cleared after the core reset");

        // Read after the last HB2 output that old line content could reach
        wait_frame_start(3100, "read after the square wave");
        expect_flags(8'hFF, 8'h00, "OVERLOAD after a core reset, with the square wave below full scale at every stage");
        note("OVERLOAD checked after a core reset that followed a restart transient");
    endtask

    // Occasion accepted while output m0 of the reset schedule is still in the decimator
    task automatic run_capture_schedule;
        cycle_limit = (nch == 2) ? 1200000 : 1150000;
        seq_offset = SCHEDULE_OFFSET;
        last_sequence_frame = seq_offset + PERIOD_SAMPLES - 1;
        configure();
        if (frame_number < 0 || frame_number > SCHEDULE_FRAME - 20)
            fail($sformatf("configuration taken on frame %0d, too late for the occasion start on frame %0d", frame_number, SCHEDULE_FRAME));
        request_frame = SCHEDULE_FRAME;
        occasions_expected = 1;
        spectrum_summary = 1'b1;
        note($sformatf("noise on every antenna, occasion start on frame %0d with m0 %0d", SCHEDULE_FRAME, seq_offset / 96 + 11));

        // Confirm the occasion
        wait_frame_start(SCHEDULE_FRAME + 100, "occasion accepted");
        request_frame = -1;
        expect_status(STICKY | BUSY, BUSY, "occasion accepted");
        expect_counters(0, 0, "occasion accepted");

        // Take every beat but the last, then reset the core as it is offered
        wait_capture_end();
        reset_beat = spectra_per_occasion() * BEATS - 1;
        while (reset_beat >= 0)
            @(negedge clk);
        occasions_expected = occasions_received;
        sink_spectrum = 0;
        sink_beat = 0;
        note($sformatf("%0d beats compared before the core reset", beats_received));
        occasion_requests = 1;
        recover_after_reset("core reset (80 cycles, with the last beat offered)");
    endtask

    // Wait for the last beat, checking the end at most DRAIN_LIMIT cycles after the last sequence sample
    task automatic wait_drain(input integer count, input [31:0] sticky, output reg ended);
        longint waited;
        wait_frame_index(last_sequence_frame + 1);
        while (occasions_received < count && cycle - last_sample_cycle < DRAIN_LIMIT)
            @(negedge clk);
        waited = cycle - last_sample_cycle;
        ended = occasions_received >= count;
        if (!ended) begin
            expect_counters(count, 0, $sformatf("%0d cycles after the last sequence sample", waited));
            expect_status(BUSY, 0, $sformatf("%0d cycles after the last sequence sample", waited));
            return;
        end
        note($sformatf("output ended %0d cycles after the last sequence sample", waited));
        wait_pclk(6);
        expect_counters(count, 0, "after the occasion");
        expect_status(STICKY | BUSY, sticky, "after the occasion");
    endtask

    task automatic begin_capture_occasion(input integer offset, input string name, input integer count);
        cycle_limit = cycle + ((nch == 2) ? 1400000 : 1300000);
        check_peaks = 1'b1;
        spectrum_summary = 1'b1;
        seq_offset = offset;
        last_sequence_frame = seq_offset + PERIOD_SAMPLES - 1;
        configure();
        load_expected(name);
        occasions_expected = count;
        start_occasion("occasion");
        expect_counters(count - 1, 0, "occasion accepted");
    endtask

    // Occasion whose antenna 7 loses the frame of output m0
    task automatic loss_occasion(input integer count, output reg ended);
        begin_capture_occasion(LOSS_OFFSET, "loss", count);
        fault_frame = LOSS_FRAME;
        fault_frame_kind = FAULT_LAST_TAG;

        // Tag 1 in the eighth slot of the frame of output m0
        wait_frame_index(LOSS_FRAME + 10);
        fault_frame = -1;
        expect_status(STICKY | BUSY, TAG_ERR | BUSY, "tag error on the frame of output m0");
        clear_sticky();
        note($sformatf("antenna 7 lost frame %0d, which completes output %0d", LOSS_FRAME, seq_offset / 96 + 11));

        wait_drain(count, 0, ended);
    endtask

    // Occasion whose antenna 7 loses frames first to last, counted from its start
    task automatic range_occasion(input integer offset, input string name, input longint first, input longint last,
                                  input integer count, output reg ended);
        reg past;
        begin_capture_occasion(offset, name, count);
        lost_from = start_frame_number + first;
        lost_to = start_frame_number + last;
        past = last > last_sequence_frame;
        note($sformatf("m0 %0d, antenna 7 loses frames %0d to %0d (outputs %0d to %0d)", seq_offset / 96 + 11,
                       first, last, first / 96, (last - 95) / 96));

        // Tag 1 in the eighth slot of every lost frame
        wait_frame_index(first + 10);
        expect_status(STICKY | BUSY, TAG_ERR | BUSY, "tag errors from the first lost frame on");
        if (!past) begin
            wait_frame_index(last + 10);
            clear_sticky();
            note("antenna 7 sends its beats again");
        end

        wait_drain(count, past ? TAG_ERR : 32'd0, ended);
    endtask

    // Occasions of the capture runs in the order named, then one more that must be accepted
    // Only the capture_loss occasion depends on the input before its start, so it can only come first,
    // when the source is silent until the start.
    task automatic run_capture_losses;
        string name;
        integer count;
        integer cut;
        reg ended;
        count = 0;
        cut = 0;
        while (cut < test_name.len()) begin
            name = "";
            while (cut < test_name.len() && test_name[cut] != ",") begin
                name = {name, test_name.substr(cut, cut)};
                cut = cut + 1;
            end
            cut = cut + 1;
            count = count + 1;
            note($sformatf("occasion %0d: %s", count, name));
            if (name == "capture_loss" && count == 1)
                loss_occasion(count, ended);
            else if (name == "capture_gap")
                range_occasion(GAP_OFFSET, "gap", GAP_FIRST, GAP_LAST, count, ended);
            else if (name == "capture_dead")
                range_occasion(DEAD_OFFSET, "dead", DEAD_FIRST, DEAD_LAST, count, ended);
            else begin
                fail({"no capture occasion ", name, " at this place"});
                ended = 1'b0;
            end
            if (!ended)
                return;
        end

        // Accept the next occasion, while antenna 7 may still lose its beats
        start_occasion("next occasion");
        expect_counters(count, 0, "next occasion accepted");
        expect_status(frame_number <= lost_to ? STICKY & ~TAG_ERR : STICKY, 0, "next occasion accepted");
        note($sformatf("occasion %0d accepted", count + 1));
    endtask

    // Runs of occasions with lost beats, named alone or in a list such as capture_loss,capture_gap
    function automatic reg capture_losses;
        string first;
        integer cut;
        first = "";
        for (cut = 0; cut < test_name.len() && test_name[cut] != ","; cut = cut + 1)
            first = {first, test_name.substr(cut, cut)};
        return first == "capture_loss" || first == "capture_gap" || first == "capture_dead";
    endfunction

    // Main sequence
    initial begin
        integer index;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        note($sformatf("run %s", test_name));
        note($sformatf("case files from %s", case_file("")));
        $readmemh(case_file("prach_table.hex"), prach_table);
        $readmemh(case_file("cos_table.hex"), cos_table);
        if (cos_table[0] != 16'd16384 || cos_table[QUARTER_TURN] != 16'd0)
            fail("cos_table.hex does not hold the expected table");
        $readmemh(case_file("boundary_table.hex"), boundary_table);
        select_case(test_name == "backpressure" ? "fullscale" : "workload");
        if (test_name == "capture_schedule")
            load_expected("schedule");
        else
            load_expected(test_name == "backpressure" ? "fullscale" : "workload");
        load_occasion_overload(test_name == "backpressure" ? "fullscale" : "workload");
        for (index = 0; index < 8; index = index + 1) begin
            alternating_from[index] = 0;
            alternating_to[index] = 0;
            beat_accept_ps[index] = -1;
            beat_accept_frame[index] = -1;
        end

        // Sources that start on the first processed frame after the reset
        if (test_name == "overload") begin
            load_overload_case();
            source_mode = SOURCE_TABLE;
        end else if (test_name == "overload_crossing") begin
            source_mode = SOURCE_PULSES;
            level_antenna0 = 1'b1;
        end else if (test_name == "overload_reset") begin
            source_mode = SOURCE_RESTART;
        end else if (test_name == "capture_schedule") begin
            source_mode = SOURCE_NOISE;
        end

        // Send zeros until the first capture occasion starts
        // The dump after the lost beat of capture_loss closes an interval of
        // 48 frames, so the comb no longer cancels the integrators' growth and
        // its output depends on every sample since the core reset, which the
        // case leaves at zero.
        if (capture_losses())
            silent_until_start = 1'b1;

        if (test_name == "occasions") begin
            run_occasions();
        end else begin
            reset_both();
            read_info();
            if (test_name == "workload")
                run_workload();
            else if (test_name == "backpressure")
                run_backpressure();
            else if (test_name == "core_reset")
                run_core_reset();
            else if (test_name == "stale_capture")
                run_stale_capture();
            else if (test_name == "framing")
                run_framing();
            else if (test_name == "config")
                run_config();
            else if (test_name == "overload")
                run_overload();
            else if (test_name == "overload_crossing")
                run_overload_crossing();
            else if (test_name == "overload_reset")
                run_overload_reset();
            else if (test_name == "capture_schedule")
                run_capture_schedule();
            else if (capture_losses())
                run_capture_losses();
            else
                fail({"unknown test ", test_name});
        end
        finish_run();
    end

endmodule
