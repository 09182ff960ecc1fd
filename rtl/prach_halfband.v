// Halfband decimator by 2, serial multiply-accumulate

module prach_halfband #(
    parameter                 TAG_WIDTH    = 1,
    parameter                 LENGTH       = 6,
    parameter                 EVEN_LENGTH  = 3,
    parameter [LENGTH*17-1:0] COEFFICIENTS = {LENGTH{17'd0}},
    parameter                 SHIFT        = 17,
    parameter                 OUT_WIDTH    = 20
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 in_valid,
    input  wire [2:0]           in_antenna,
    input  wire [19:0]          in_i,
    input  wire [19:0]          in_q,
    input  wire                 in_odd,
    input  wire [TAG_WIDTH-1:0] in_tag,

    output reg                  out_valid,
    output reg  [2:0]           out_antenna,
    output reg  [OUT_WIDTH-1:0] out_i,
    output reg  [OUT_WIDTH-1:0] out_q,
    output reg  [TAG_WIDTH-1:0] out_tag
);

    localparam AW = 38;

    // Force the input to zero while reset is asserted
    // Every gate is open and every line shifts in zeros, so the lines are
    // flushed after LENGTH cycles of reset.
    wire [19:0] sample_i = rst_n ? in_i : 20'd0;
    wire [19:0] sample_q = rst_n ? in_q : 20'd0;
    wire [7:0]  insert_odd  = (in_valid & in_odd) ? (8'd1 << in_antenna) : 8'd0;
    wire [7:0]  insert_even = (in_valid & ~in_odd) ? (8'd1 << in_antenna) : 8'd0;

    // Queue odd samples for the multiply-accumulate
    // Each coefficient is taken in three 6-bit digits, one per cycle, so a
    // job runs 3 * LENGTH steps on one small multiplier for I and one for Q.
    // A job must start before its antenna's next even sample arrives, since
    // it reads the tail of the even line. With 9-cycle frames the last HB2
    // job of a round starts about 90 cycles ahead of that sample.
    reg [7:0]             pending;
    reg [8*TAG_WIDTH-1:0] pending_tag;
    reg                   active;
    reg [4:0]             tap_index;
    reg [1:0]             digit;
    reg [2:0]             job_antenna;
    reg [TAG_WIDTH-1:0]   job_tag;

    // Hold the job for a cycle while a new odd sample enters its line,
    // because every odd line shares one input, the sample or the job's tail.
    wire       hold          = |insert_odd;
    wire       advance       = active & ~hold;
    wire       start         = ~active & (|pending);
    wire [2:0] first_pending = lowest(pending);
    wire       last_digit    = digit == 2'd2;
    wire       last_step     = last_digit & (tap_index == LENGTH - 1);
    wire [7:0] clear_pending = start ? (8'd1 << first_pending) : 8'd0;

    // Keep one bit of each tag per antenna, written with the odd sample
    wire [8*TAG_WIDTH-1:0] insert_tag;
    wire [TAG_WIDTH-1:0]   first_tag;

    genvar t;

    generate
        for (t = 0; t < TAG_WIDTH; t = t + 1) begin : g_tag
            assign insert_tag[8*t +: 8] = in_tag[t] ? insert_odd : 8'd0;
            assign first_tag[t]         = pending_tag[8*t + first_pending];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            pending     <= 8'd0;
            pending_tag <= {8*TAG_WIDTH{1'b0}};
            active      <= 1'b0;
            tap_index   <= 5'd0;
            digit       <= 2'd0;
            job_antenna <= 3'd0;
            job_tag     <= {TAG_WIDTH{1'b0}};
        end else begin
            pending     <= (pending | insert_odd) & ~clear_pending;
            pending_tag <= (pending_tag & ~{TAG_WIDTH{insert_odd}}) | insert_tag;
            if (start) begin
                active      <= 1'b1;
                tap_index   <= 5'd0;
                digit       <= 2'd0;
                job_antenna <= first_pending;
                job_tag     <= first_tag;
            end else if (advance) begin
                active <= ~last_step;
                digit  <= last_digit ? 2'd0 : digit + 2'd1;
                if (last_digit)
                    tap_index <= last_step ? 5'd0 : tap_index + 5'd1;
            end
        end
    end

    // Rotate the running antenna's odd line after the last digit of a tap
    wire [7:0] rotate = (advance & last_digit) ? (8'd1 << job_antenna) : 8'd0;

    wire [8*20-1:0] odd_tail_i;
    wire [8*20-1:0] odd_tail_q;
    wire [8*20-1:0] even_tail_i;
    wire [8*20-1:0] even_tail_q;

    wire [7:0]  job_select = 8'd1 << job_antenna;
    wire [19:0] job_tail_i = pick(odd_tail_i, job_select);
    wire [19:0] job_tail_q = pick(odd_tail_q, job_select);
    wire [19:0] job_even_i = pick(even_tail_i, job_select);
    wire [19:0] job_even_q = pick(even_tail_q, job_select);
    wire [19:0] entry_i    = (hold | ~rst_n) ? sample_i : job_tail_i;
    wire [19:0] entry_q    = (hold | ~rst_n) ? sample_q : job_tail_q;

    genvar a;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_antenna
            wire clk_odd;
            wire clk_even;
            wire load = insert_odd[a] | ~rst_n;

            prach_clock_gate u_gate_odd (
                .clk         (clk),
                .enable      (load | rotate[a]),
                .test_enable (scan_en),
                .gated_clk   (clk_odd)
            );

            prach_clock_gate u_gate_even (
                .clk         (clk),
                .enable      (insert_even[a] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_even)
            );

            reg [LENGTH*20-1:0]      odd_line_i;
            reg [LENGTH*20-1:0]      odd_line_q;
            reg [EVEN_LENGTH*20-1:0] even_line_i;
            reg [EVEN_LENGTH*20-1:0] even_line_q;

            always @(posedge clk_odd) begin
                odd_line_i <= {odd_line_i[(LENGTH-1)*20-1:0], entry_i};
                odd_line_q <= {odd_line_q[(LENGTH-1)*20-1:0], entry_q};
            end

            always @(posedge clk_even) begin
                even_line_i <= {even_line_i[(EVEN_LENGTH-1)*20-1:0], sample_i};
                even_line_q <= {even_line_q[(EVEN_LENGTH-1)*20-1:0], sample_q};
            end

            assign odd_tail_i[a * 20 +: 20]  = odd_line_i[LENGTH*20-1 -: 20];
            assign odd_tail_q[a * 20 +: 20]  = odd_line_q[LENGTH*20-1 -: 20];
            assign even_tail_i[a * 20 +: 20] = even_line_i[EVEN_LENGTH*20-1 -: 20];
            assign even_tail_q[a * 20 +: 20] = even_line_q[EVEN_LENGTH*20-1 -: 20];
        end
    endgenerate

    // Read one tap and one coefficient digit
    reg               tap_valid;
    reg               tap_first;
    reg               tap_last;
    reg signed [19:0] tap_i;
    reg signed [19:0] tap_q;
    reg signed [6:0]  tap_digit;
    reg        [1:0]  tap_position;
    reg signed [20:0] center_i;
    reg signed [20:0] center_q;

    wire [16:0] coefficient = COEFFICIENTS[tap_index * 17 +: 17];

    reg [6:0] coefficient_digit;

    always @* begin
        case (digit)
            2'd0:    coefficient_digit = {1'b0, coefficient[5:0]};
            2'd1:    coefficient_digit = {1'b0, coefficient[11:6]};
            default: coefficient_digit = {{2{coefficient[16]}}, coefficient[16:12]};
        endcase
    end

    // The centre tap is 65536, so the centre sample enters the first
    // accumulation shifted by 16 together with the rounding constant.
    localparam [20:0] ROUND_UNITS = 21'd1 << (SHIFT - 17);

    always @(posedge clk) begin
        tap_i        <= job_tail_i;
        tap_q        <= job_tail_q;
        tap_digit    <= coefficient_digit;
        tap_position <= digit;
        center_i     <= {job_even_i[19], job_even_i} + ROUND_UNITS;
        center_q     <= {job_even_q[19], job_even_q} + ROUND_UNITS;
    end

    // Multiply by the digit
    reg               product_valid;
    reg               product_first;
    reg               product_last;
    reg        [1:0]  product_position;
    reg signed [26:0] product_i;
    reg signed [26:0] product_q;

    always @(posedge clk) begin
        product_i        <= tap_i * tap_digit;
        product_q        <= tap_q * tap_digit;
        product_position <= tap_position;
    end

    // Accumulate exactly, each digit at its own weight
    reg signed [AW-1:0] accumulator_i;
    reg signed [AW-1:0] accumulator_q;
    reg                 total_done;

    wire signed [AW-1:0] base_i     = product_first ? {center_i[20], center_i, 16'd0} : accumulator_i;
    wire signed [AW-1:0] base_q     = product_first ? {center_q[20], center_q, 16'd0} : accumulator_q;
    wire signed [AW-1:0] weighted_i = weigh(product_i, product_position);
    wire signed [AW-1:0] weighted_q = weigh(product_q, product_position);

    always @(posedge clk) begin
        if (!rst_n) begin
            accumulator_i <= {AW{1'b0}};
            accumulator_q <= {AW{1'b0}};
        end else if (product_valid) begin
            accumulator_i <= base_i + weighted_i;
            accumulator_q <= base_q + weighted_q;
        end
    end

    // Track the steps through the pipeline
    reg [2:0]           tap_antenna;
    reg [2:0]           product_antenna;
    reg [2:0]           total_antenna;
    reg [TAG_WIDTH-1:0] tap_tag;
    reg [TAG_WIDTH-1:0] product_tag;
    reg [TAG_WIDTH-1:0] total_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            tap_valid        <= 1'b0;
            tap_first        <= 1'b0;
            tap_last         <= 1'b0;
            product_valid    <= 1'b0;
            product_first    <= 1'b0;
            product_last     <= 1'b0;
            total_done       <= 1'b0;
        end else begin
            tap_valid        <= advance;
            tap_first        <= advance & (tap_index == 5'd0) & (digit == 2'd0);
            tap_last         <= advance & last_step;
            product_valid    <= tap_valid;
            product_first    <= tap_first;
            product_last     <= tap_last;
            total_done       <= product_last;
        end
    end

    always @(posedge clk) begin
        tap_antenna         <= job_antenna;
        tap_tag             <= job_tag;
        product_antenna     <= tap_antenna;
        product_tag         <= tap_tag;
        total_antenna       <= product_antenna;
        total_tag           <= product_tag;
    end

    // Scale and saturate the finished sum
    localparam signed [AW-1:0] OUT_MAX = (38'sd1 <<< (OUT_WIDTH - 1)) - 38'sd1;
    localparam signed [AW-1:0] OUT_MIN = -(38'sd1 <<< (OUT_WIDTH - 1));

    wire signed [AW-1:0] scaled_i = accumulator_i >>> SHIFT;
    wire signed [AW-1:0] scaled_q = accumulator_q >>> SHIFT;

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= total_done;
    end

    always @(posedge clk) begin
        out_antenna <= total_antenna;
        out_tag     <= total_tag;
        out_i       <= limit(scaled_i);
        out_q       <= limit(scaled_q);
    end

    function [OUT_WIDTH-1:0] limit;
        input signed [AW-1:0] value;
        begin
            if (value > OUT_MAX)
                limit = OUT_MAX[OUT_WIDTH-1:0];
            else if (value < OUT_MIN)
                limit = OUT_MIN[OUT_WIDTH-1:0];
            else
                limit = value[OUT_WIDTH-1:0];
        end
    endfunction

    function signed [AW-1:0] weigh;
        input signed [26:0] value;
        input        [1:0]  position;
        begin
            case (position)
                2'd0:    weigh = {{(AW - 27){value[26]}}, value};
                2'd1:    weigh = {{(AW - 33){value[26]}}, value, 6'd0};
                default: weigh = {value[25:0], 12'd0};
            endcase
        end
    endfunction

    // Select one antenna's word with a one-hot select
    function [19:0] pick;
        input [8*20-1:0] bank;
        input [7:0]      antenna;
        integer k;
        begin
            pick = 20'd0;
            for (k = 0; k < 8; k = k + 1)
                pick = pick | (bank[k * 20 +: 20] & {20{antenna[k]}});
        end
    endfunction

    function [2:0] lowest;
        input [7:0] flags;
        integer k;
        begin
            lowest = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (flags[k])
                    lowest = k[2:0];
        end
    endfunction

endmodule
