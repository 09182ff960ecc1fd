// Decimator by 96

module prach_decimator #(
    parameter CHANNEL = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        shift_valid,
    input  wire [2:0]  shift_antenna,
    input  wire [17:0] shift_i,
    input  wire [17:0] shift_q,
    input  wire        shift_frame_start,
    input  wire        shift_restart,

    output wire        dec_valid,
    output wire [2:0]  dec_antenna,
    output wire [11:0] dec_index,
    output wire        dec_schedule,
    output wire        dec_block,
    output wire        dec_block_schedule,
    output wire [17:0] dec_i,
    output wire [17:0] dec_q,

    output wire [7:0]  overload
);

    // Count frames from the restart
    // A frame with count 95 produces output m, where m counts blocks of 96
    // frames and stops at 4095.
    reg [6:0]  frame_count;
    reg [11:0] block_count;
    reg [11:0] output_index;

    wire       frame_beat = shift_valid & shift_frame_start;
    wire [6:0] count_next = (shift_restart | (frame_count == 7'd95)) ? 7'd0 : frame_count + 7'd1;
    wire [6:0] count_now  = frame_beat ? count_next : frame_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_count  <= 7'd0;
            block_count  <= 12'd0;
            output_index <= 12'd0;
        end else if (frame_beat) begin
            frame_count <= count_next;
            if (shift_restart)
                block_count <= 12'd0;
            else if ((frame_count == 7'd95) & (block_count != 12'd4095))
                block_count <= block_count + 12'd1;
            if (count_next == 7'd95)
                output_index <= block_count;
        end
    end

    // Toggle the schedule tag at each restart
    // The tag travels with the beat to the output that it completes, so an
    // output of the previous schedule that leaves after a restart still
    // carries the previous tag.
    reg  schedule;
    wire schedule_now = (frame_beat & shift_restart) ? ~schedule : schedule;

    always @(posedge clk) begin
        if (!rst_n)
            schedule <= 1'b0;
        else
            schedule <= schedule_now;
    end

    // Mark the start of each frame with count 95
    // Every output with a lower index than the one this frame completes has
    // left by then, since 95 frames take longer than any output's latency.
    reg block;

    always @(posedge clk) begin
        if (!rst_n)
            block <= 1'b0;
        else
            block <= frame_beat & (count_next == 7'd95);
    end

    // Mark the beats that dump the CIC and feed each halfband phase
    wire dump    = (count_now == 7'd23) | (count_now == 7'd47) | (count_now == 7'd71) | (count_now == 7'd95);
    wire hb1_odd = (count_now == 7'd47) | (count_now == 7'd95);
    wire hb2_odd = count_now == 7'd95;

    // Register the beat, forced to zero while reset is asserted
    reg [7:0]  beat_select;
    reg        beat_dump;
    reg [2:0]  beat_tag;
    reg [17:0] beat_i;
    reg [17:0] beat_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_select  <= 8'd0;
            beat_dump    <= 1'b0;
            beat_tag     <= 3'd0;
            beat_i       <= 18'd0;
            beat_q       <= 18'd0;
        end else begin
            beat_select  <= shift_valid ? (8'd1 << shift_antenna) : 8'd0;
            beat_dump    <= dump;
            beat_tag     <= {schedule_now, hb2_odd, hb1_odd};
            beat_i       <= shift_i;
            beat_q       <= shift_q;
        end
    end

    // Run the CIC and both halfbands
    wire        cic_valid;
    wire [2:0]  cic_antenna;
    wire [19:0] cic_i;
    wire [19:0] cic_q;
    wire [2:0]  cic_tag;

    prach_cic u_cic (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_select   (beat_select),
        .in_i        (beat_i),
        .in_q        (beat_q),
        .in_dump     (beat_dump),
        .in_tag      (beat_tag),
        .out_valid   (cic_valid),
        .out_antenna (cic_antenna),
        .out_i       (cic_i),
        .out_q       (cic_q),
        .out_tag     (cic_tag)
    );

    wire        hb1_valid;
    wire [2:0]  hb1_antenna;
    wire [19:0] hb1_i;
    wire [19:0] hb1_q;
    wire [1:0]  hb1_tag;

    prach_halfband #(
        .TAG_WIDTH    (2),
        .LENGTH       (6),
        .EVEN_LENGTH  (3),
        .COEFFICIENTS ({17'sd1235, -17'sd7550, 17'sd39083, 17'sd39083, -17'sd7550, 17'sd1235}),
        .SHIFT        (17),
        .OUT_WIDTH    (20)
    ) u_hb1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (cic_valid),
        .in_antenna  (cic_antenna),
        .in_i        (cic_i),
        .in_q        (cic_q),
        .in_odd      (cic_tag[0]),
        .in_tag      (cic_tag[2:1]),
        .out_valid   (hb1_valid),
        .out_antenna (hb1_antenna),
        .out_i       (hb1_i),
        .out_q       (hb1_q),
        .out_tag     (hb1_tag)
    );

    wire        hb2_valid;
    wire [2:0]  hb2_antenna;
    wire [17:0] hb2_i;
    wire [17:0] hb2_q;
    wire        hb2_tag;

    prach_halfband #(
        .TAG_WIDTH    (1),
        .LENGTH       (22),
        .EVEN_LENGTH  (11),
        .COEFFICIENTS ({17'sd78, -17'sd179, 17'sd370, -17'sd678, 17'sd1151, -17'sd1855,
                        17'sd2899, -17'sd4506, 17'sd7246, -17'sd13223, 17'sd41465,
                        17'sd41465, -17'sd13223, 17'sd7246, -17'sd4506, 17'sd2899,
                        -17'sd1855, 17'sd1151, -17'sd678, 17'sd370, -17'sd179, 17'sd78}),
        .SHIFT        (18),
        .OUT_WIDTH    (18)
    ) u_hb2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .in_valid    (hb1_valid),
        .in_antenna  (hb1_antenna),
        .in_i        (hb1_i),
        .in_q        (hb1_q),
        .in_odd      (hb1_tag[0]),
        .in_tag      (hb1_tag[1]),
        .out_valid   (hb2_valid),
        .out_antenna (hb2_antenna),
        .out_i       (hb2_i),
        .out_q       (hb2_q),
        .out_tag     (hb2_tag)
    );

    // Flag full-scale outputs of the shifter, the CIC and both halfbands
    wire [7:0] shift_full_scale;
    wire [7:0] cic_full_scale;
    wire [7:0] hb1_full_scale;
    wire [7:0] hb2_full_scale;

    prach_full_scale #(
        .WIDTH (18)
    ) u_shift_full_scale (
        .in_valid   (shift_valid),
        .in_antenna (shift_antenna),
        .in_i       (shift_i),
        .in_q       (shift_q),
        .full_scale (shift_full_scale)
    );

    prach_full_scale #(
        .WIDTH (20)
    ) u_cic_full_scale (
        .in_valid   (cic_valid),
        .in_antenna (cic_antenna),
        .in_i       (cic_i),
        .in_q       (cic_q),
        .full_scale (cic_full_scale)
    );

    prach_full_scale #(
        .WIDTH (20)
    ) u_hb1_full_scale (
        .in_valid   (hb1_valid),
        .in_antenna (hb1_antenna),
        .in_i       (hb1_i),
        .in_q       (hb1_q),
        .full_scale (hb1_full_scale)
    );

    prach_full_scale #(
        .WIDTH (18)
    ) u_hb2_full_scale (
        .in_valid   (hb2_valid),
        .in_antenna (hb2_antenna),
        .in_i       (hb2_i),
        .in_q       (hb2_q),
        .full_scale (hb2_full_scale)
    );

    assign overload = shift_full_scale | cic_full_scale | hb1_full_scale | hb2_full_scale;

    // Offset channel 1 by one cycle
    // Both channels see the same beats and restarts, and one antenna's
    // outputs lie hundreds of cycles apart, so channel 1 one cycle late
    // never presents the antenna that channel 0 presents.
    generate
        if (CHANNEL == 1) begin : g_offset
            reg        offset_valid;
            reg [2:0]  offset_antenna;
            reg [11:0] offset_index;
            reg        offset_schedule;
            reg        offset_block;
            reg        offset_block_schedule;
            reg [17:0] offset_i;
            reg [17:0] offset_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    offset_valid <= 1'b0;
                    offset_block <= 1'b0;
                end else begin
                    offset_valid <= hb2_valid;
                    offset_block <= block;
                end
            end

            always @(posedge clk) begin
                offset_antenna        <= hb2_antenna;
                offset_index          <= output_index;
                offset_schedule       <= hb2_tag;
                offset_block_schedule <= schedule;
                offset_i              <= hb2_i;
                offset_q              <= hb2_q;
            end

            assign dec_valid          = offset_valid;
            assign dec_antenna        = offset_antenna;
            assign dec_index          = offset_index;
            assign dec_schedule       = offset_schedule;
            assign dec_block          = offset_block;
            assign dec_block_schedule = offset_block_schedule;
            assign dec_i              = offset_i;
            assign dec_q              = offset_q;
        end else begin : g_direct
            assign dec_valid          = hb2_valid;
            assign dec_antenna        = hb2_antenna;
            assign dec_index          = output_index;
            assign dec_schedule       = hb2_tag;
            assign dec_block          = block;
            assign dec_block_schedule = schedule;
            assign dec_i              = hb2_i;
            assign dec_q              = hb2_q;
        end
    endgenerate

endmodule
