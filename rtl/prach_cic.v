// CIC decimator, order 4, by 24

module prach_cic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [7:0]  in_select,
    input  wire [17:0] in_i,
    input  wire [17:0] in_q,
    input  wire        in_dump,
    input  wire [2:0]  in_tag,

    output reg         out_valid,
    output reg  [2:0]  out_antenna,
    output reg  [19:0] out_i,
    output reg  [19:0] out_q,
    output reg  [2:0]  out_tag
);

    localparam W = 37;

    // Pass the beat down the integrator pipeline
    // Stage k reads its integrator in the cycle that stage k - 1 adds, and
    // adds and writes back one cycle later. An antenna returns at least eight
    // cycles after its last beat, so its write always lands before its next
    // read. The antenna travels as a one-hot select, zero when there is no beat.
    reg [7:0] stage_select [1:4];
    reg       stage_dump   [1:4];
    reg [2:0] stage_tag    [1:4];

    integer n;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (n = 1; n <= 4; n = n + 1) begin
                stage_select[n] <= 8'd0;
                stage_dump[n]   <= 1'b0;
                stage_tag[n]    <= 3'd0;
            end
        end else begin
            stage_select[1] <= in_select;
            stage_dump[1]   <= in_dump;
            stage_tag[1]    <= in_tag;
            for (n = 2; n <= 4; n = n + 1) begin
                stage_select[n] <= stage_select[n - 1];
                stage_dump[n]   <= stage_dump[n - 1];
                stage_tag[n]    <= stage_tag[n - 1];
            end
        end
    end

    // Open the gates of the antenna written by each stage
    // While reset is asserted every gate is open so that the integrators
    // take their reset and the comb delays flush.
    wire [7:0] write_stage1 = stage_select[1];
    wire [7:0] write_stage2 = stage_select[2];
    wire [7:0] write_stage3 = stage_select[3];
    wire [7:0] write_stage4 = stage_select[4];
    wire [7:0] write_dump   = stage_dump[4] ? stage_select[4] : 8'd0;

    // Read the addressed antenna of each bank
    wire [8*W-1:0] stored1_i;
    wire [8*W-1:0] stored1_q;
    wire [8*W-1:0] stored2_i;
    wire [8*W-1:0] stored2_q;
    wire [8*W-1:0] stored3_i;
    wire [8*W-1:0] stored3_q;
    wire [8*W-1:0] stored4_i;
    wire [8*W-1:0] stored4_q;
    wire [8*W-1:0] dumped_i;
    wire [8*W-1:0] dumped_q;
    wire [8*W-1:0] delay_head_i;
    wire [8*W-1:0] delay_head_q;
    wire [8*W-1:0] delay_next_i;
    wire [8*W-1:0] delay_next_q;

    reg [W-1:0] sample_i;
    reg [W-1:0] sample_q;
    reg [W-1:0] read1_i;
    reg [W-1:0] read1_q;
    reg [W-1:0] read2_i;
    reg [W-1:0] read2_q;
    reg [W-1:0] read3_i;
    reg [W-1:0] read3_q;
    reg [W-1:0] read4_i;
    reg [W-1:0] read4_q;

    always @(posedge clk) begin
        sample_i <= {{(W - 18){in_i[17]}}, in_i};
        sample_q <= {{(W - 18){in_q[17]}}, in_q};
        read1_i  <= pick(stored1_i, in_select);
        read1_q  <= pick(stored1_q, in_select);
        read2_i  <= pick(stored2_i, stage_select[1]);
        read2_q  <= pick(stored2_q, stage_select[1]);
        read3_i  <= pick(stored3_i, stage_select[2]);
        read3_q  <= pick(stored3_q, stage_select[2]);
        read4_i  <= pick(stored4_i, stage_select[3]);
        read4_q  <= pick(stored4_q, stage_select[3]);
    end

    // Integrate, one stage per cycle
    reg [W-1:0] sum1_i;
    reg [W-1:0] sum1_q;
    reg [W-1:0] sum2_i;
    reg [W-1:0] sum2_q;
    reg [W-1:0] sum3_i;
    reg [W-1:0] sum3_q;

    wire [W-1:0] add1_i = read1_i + sample_i;
    wire [W-1:0] add1_q = read1_q + sample_q;
    wire [W-1:0] add2_i = read2_i + sum1_i;
    wire [W-1:0] add2_q = read2_q + sum1_q;
    wire [W-1:0] add3_i = read3_i + sum2_i;
    wire [W-1:0] add3_q = read3_q + sum2_q;
    wire [W-1:0] add4_i = read4_i + sum3_i;
    wire [W-1:0] add4_q = read4_q + sum3_q;

    always @(posedge clk) begin
        sum1_i <= add1_i;
        sum1_q <= add1_q;
        sum2_i <= add2_i;
        sum2_q <= add2_q;
        sum3_i <= add3_i;
        sum3_q <= add3_q;
    end

    // Queue dumped antennas for the comb
    // One subtractor runs the four combs of an antenna in four steps, after
    // a load cycle that fetches the dumped value and the first delay. The comb
    // delays of an antenna form a ring that turns once per step, so the delay
    // of the next step sits one place behind the head while the ring turns.
    reg [7:0] pending;
    reg [7:0] pending_odd1;
    reg [7:0] pending_odd2;
    reg [7:0] pending_schedule;
    reg       loading;
    reg       active;
    reg [1:0] step;
    reg [7:0] job_select;
    reg [2:0] job_antenna;
    reg [2:0] job_tag;
    reg       done;

    wire       last_step     = step == 2'd3;
    wire       start         = ~loading & (~active | last_step) & (|pending);
    wire [2:0] first_pending = lowest(pending);
    wire [7:0] clear_pending = start ? (8'd1 << first_pending) : 8'd0;
    wire [7:0] turn          = active ? job_select : 8'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending          <= 8'd0;
            pending_odd1     <= 8'd0;
            pending_odd2     <= 8'd0;
            pending_schedule <= 8'd0;
            loading          <= 1'b0;
            active           <= 1'b0;
            step             <= 2'd0;
            job_select       <= 8'd0;
            job_antenna      <= 3'd0;
            job_tag          <= 3'd0;
            done             <= 1'b0;
        end else begin
            pending          <= (pending | write_dump) & ~clear_pending;
            pending_odd1     <= stage_tag[4][0] ? (pending_odd1 | write_dump) : (pending_odd1 & ~write_dump);
            pending_odd2     <= stage_tag[4][1] ? (pending_odd2 | write_dump) : (pending_odd2 & ~write_dump);
            pending_schedule <= stage_tag[4][2] ? (pending_schedule | write_dump) : (pending_schedule & ~write_dump);
            loading          <= start;
            done             <= active & last_step;
            if (loading) begin
                active <= 1'b1;
                step   <= 2'd0;
            end else if (active) begin
                active <= ~last_step;
                step   <= step + 2'd1;
            end
            if (start) begin
                job_select  <= 8'd1 << first_pending;
                job_antenna <= first_pending;
                job_tag     <= {pending_schedule[first_pending], pending_odd2[first_pending], pending_odd1[first_pending]};
            end
        end
    end

    // Differentiate, one comb per step
    // Outside the steps the difference register loads the job's dumped value
    // and the head register its first delay. Both are zero during reset.
    reg [W-1:0] difference_i;
    reg [W-1:0] difference_q;
    reg [W-1:0] head_i;
    reg [W-1:0] head_q;

    wire [W-1:0] subtract_i = difference_i - head_i;
    wire [W-1:0] subtract_q = difference_q - head_q;
    wire [W-1:0] entry_i    = rst_n ? difference_i : {W{1'b0}};
    wire [W-1:0] entry_q    = rst_n ? difference_q : {W{1'b0}};

    always @(posedge clk) begin
        if (active) begin
            difference_i <= subtract_i;
            difference_q <= subtract_q;
            head_i       <= pick(delay_next_i, job_select);
            head_q       <= pick(delay_next_q, job_select);
        end else begin
            difference_i <= pick(dumped_i, job_select);
            difference_q <= pick(dumped_q, job_select);
            head_i       <= pick(delay_head_i, job_select);
            head_q       <= pick(delay_head_q, job_select);
        end
    end

    // Keep each antenna's state under its own clock gates
    genvar a;

    generate
        for (a = 0; a < 8; a = a + 1) begin : g_antenna
            wire clk_stage1;
            wire clk_stage2;
            wire clk_stage3;
            wire clk_stage4;
            wire clk_dump;
            wire clk_delay;

            prach_clock_gate u_gate_stage1 (
                .clk         (clk),
                .enable      (write_stage1[a] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_stage1)
            );

            prach_clock_gate u_gate_stage2 (
                .clk         (clk),
                .enable      (write_stage2[a] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_stage2)
            );

            prach_clock_gate u_gate_stage3 (
                .clk         (clk),
                .enable      (write_stage3[a] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_stage3)
            );

            prach_clock_gate u_gate_stage4 (
                .clk         (clk),
                .enable      (write_stage4[a] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_stage4)
            );

            prach_clock_gate u_gate_dump (
                .clk         (clk),
                .enable      (write_dump[a] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_dump)
            );

            prach_clock_gate u_gate_delay (
                .clk         (clk),
                .enable      (turn[a] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (clk_delay)
            );

            reg [W-1:0]   integrator1_i;
            reg [W-1:0]   integrator1_q;
            reg [W-1:0]   integrator2_i;
            reg [W-1:0]   integrator2_q;
            reg [W-1:0]   integrator3_i;
            reg [W-1:0]   integrator3_q;
            reg [W-1:0]   integrator4_i;
            reg [W-1:0]   integrator4_q;
            reg [W-1:0]   dump_i;
            reg [W-1:0]   dump_q;
            reg [4*W-1:0] comb_i;
            reg [4*W-1:0] comb_q;

            always @(posedge clk_stage1) begin
                if (!rst_n) begin
                    integrator1_i <= {W{1'b0}};
                    integrator1_q <= {W{1'b0}};
                end else begin
                    integrator1_i <= add1_i;
                    integrator1_q <= add1_q;
                end
            end

            always @(posedge clk_stage2) begin
                if (!rst_n) begin
                    integrator2_i <= {W{1'b0}};
                    integrator2_q <= {W{1'b0}};
                end else begin
                    integrator2_i <= add2_i;
                    integrator2_q <= add2_q;
                end
            end

            always @(posedge clk_stage3) begin
                if (!rst_n) begin
                    integrator3_i <= {W{1'b0}};
                    integrator3_q <= {W{1'b0}};
                end else begin
                    integrator3_i <= add3_i;
                    integrator3_q <= add3_q;
                end
            end

            always @(posedge clk_stage4) begin
                if (!rst_n) begin
                    integrator4_i <= {W{1'b0}};
                    integrator4_q <= {W{1'b0}};
                end else begin
                    integrator4_i <= add4_i;
                    integrator4_q <= add4_q;
                end
            end

            // Keep the dumped value until the comb takes it
            always @(posedge clk_dump) begin
                dump_i <= add4_i;
                dump_q <= add4_q;
            end

            always @(posedge clk_delay) begin
                comb_i <= {entry_i, comb_i[4*W-1:W]};
                comb_q <= {entry_q, comb_q[4*W-1:W]};
            end

            assign stored1_i[a * W +: W]    = integrator1_i;
            assign stored1_q[a * W +: W]    = integrator1_q;
            assign stored2_i[a * W +: W]    = integrator2_i;
            assign stored2_q[a * W +: W]    = integrator2_q;
            assign stored3_i[a * W +: W]    = integrator3_i;
            assign stored3_q[a * W +: W]    = integrator3_q;
            assign stored4_i[a * W +: W]    = integrator4_i;
            assign stored4_q[a * W +: W]    = integrator4_q;
            assign dumped_i[a * W +: W]     = dump_i;
            assign dumped_q[a * W +: W]     = dump_q;
            assign delay_head_i[a * W +: W] = comb_i[W-1:0];
            assign delay_head_q[a * W +: W] = comb_q[W-1:0];
            assign delay_next_i[a * W +: W] = comb_i[2*W-1:W];
            assign delay_next_q[a * W +: W] = comb_q[2*W-1:W];
        end
    endgenerate

    // Round and saturate the CIC output to 20 bits
    wire [W:0] rounded_i = {difference_i[W-1], difference_i} + (38'd1 << 16);
    wire [W:0] rounded_q = {difference_q[W-1], difference_q} + (38'd1 << 16);

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= done;
    end

    // Take the antenna at the last step, since a new job may load it in the next cycle
    always @(posedge clk) begin
        if (active & last_step) begin
            out_antenna <= job_antenna;
            out_tag     <= job_tag;
        end
    end

    always @(posedge clk) begin
        out_i <= saturate(rounded_i[W:17]);
        out_q <= saturate(rounded_q[W:17]);
    end

    // Select one antenna's word with a one-hot select
    function [W-1:0] pick;
        input [8*W-1:0] bank;
        input [7:0]     antenna;
        integer k;
        begin
            pick = {W{1'b0}};
            for (k = 0; k < 8; k = k + 1)
                pick = pick | (bank[k * W +: W] & {W{antenna[k]}});
        end
    endfunction

    function [19:0] saturate;
        input [20:0] value;
        begin
            if (value[20] != value[19])
                saturate = value[20] ? 20'h80000 : 20'h7ffff;
            else
                saturate = value[19:0];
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
