// Decimator unit testbench

module decimator_tb;

    `include "build/front/vectors/sizes.vh"

    localparam FAST_FRAME = 2;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         shift_valid = 1'b0;
    reg  [2:0]  shift_antenna = 3'd0;
    reg  [17:0] shift_i = 18'd0;
    reg  [17:0] shift_q = 18'd0;
    reg         shift_frame_start = 1'b0;
    reg         shift_restart = 1'b0;

    wire        dec_valid [0:1];
    wire [2:0]  dec_antenna [0:1];
    wire [11:0] dec_index [0:1];
    wire        dec_schedule [0:1];
    wire        dec_block [0:1];
    wire        dec_block_schedule [0:1];
    wire [17:0] dec_i [0:1];
    wire [17:0] dec_q [0:1];

    reg [41:0] stimulus [0:DECIMATOR_CYCLES-1];
    reg [51:0] expected [0:DECIMATOR_OUTPUTS-1];

    integer n;
    integer outputs [0:1];
    integer checked [0:1];
    integer errors = 0;
    integer meetings = 0;
    reg     replay = 1'b1;

    always #5 clk = ~clk;

    // Channel 1 takes the same beats with I and Q swapped
    prach_decimator #(
        .CHANNEL            (0)
    ) dut0 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .shift_valid        (shift_valid),
        .shift_antenna      (shift_antenna),
        .shift_i            (shift_i),
        .shift_q            (shift_q),
        .shift_frame_start  (shift_frame_start),
        .shift_restart      (shift_restart),
        .dec_valid          (dec_valid[0]),
        .dec_antenna        (dec_antenna[0]),
        .dec_index          (dec_index[0]),
        .dec_i              (dec_i[0]),
        .dec_q              (dec_q[0]),
        .dec_schedule       (dec_schedule[0]),
        .dec_block          (dec_block[0]),
        .dec_block_schedule (dec_block_schedule[0]),
        .overload           ()
    );

    prach_decimator #(
        .CHANNEL            (1)
    ) dut1 (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .shift_valid        (shift_valid),
        .shift_antenna      (shift_antenna),
        .shift_i            (shift_q),
        .shift_q            (shift_i),
        .shift_frame_start  (shift_frame_start),
        .shift_restart      (shift_restart),
        .dec_valid          (dec_valid[1]),
        .dec_antenna        (dec_antenna[1]),
        .dec_index          (dec_index[1]),
        .dec_i              (dec_i[1]),
        .dec_q              (dec_q[1]),
        .dec_schedule       (dec_schedule[1]),
        .dec_block          (dec_block[1]),
        .dec_block_schedule (dec_block_schedule[1]),
        .overload           ()
    );

    // Never let both channels present one antenna in a cycle
    always @(posedge clk) begin
        if (rst_n && dec_valid[0] && dec_valid[1]) begin
            meetings = meetings + 1;
            assert (dec_antenna[0] != dec_antenna[1])
            else begin
                errors = errors + 1;
                $error("decimator: both channels present antenna %0d", dec_antenna[0]);
            end
        end
    end

    // Never write a line or a dump slot that a queued or running job still needs
    task check_job(input [8*4-1:0] unit, input [7:0] write, input [7:0] pending, input active, input [2:0] antenna);
        begin
            if ((write & pending) != 8'd0 || (active && write[antenna])) begin
                errors = errors + 1;
                $error("decimator: %0s writes antenna mask %b under its own job", unit, write);
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            check_job("cic", dut0.u_cic.write_dump, dut0.u_cic.pending, dut0.u_cic.active, dut0.u_cic.job_antenna);
            check_job("hb1", dut0.u_hb1.insert_odd | dut0.u_hb1.insert_even, dut0.u_hb1.pending, dut0.u_hb1.active,
                      dut0.u_hb1.job_antenna);
            check_job("hb2", dut0.u_hb2.insert_odd | dut0.u_hb2.insert_even, dut0.u_hb2.pending, dut0.u_hb2.active,
                      dut0.u_hb2.job_antenna);
        end
    end

    // Compare outputs in order, data only where the model is defined
    task compare(input integer channel);
        reg [51:0] entry;
        reg [17:0] want_i;
        reg [17:0] want_q;
        begin
            entry = expected[outputs[channel]];
            want_i = channel == 0 ? entry[35:18] : entry[17:0];
            want_q = channel == 0 ? entry[17:0] : entry[35:18];
            if (dec_antenna[channel] !== entry[50:48] || dec_index[channel] !== entry[47:36]
                || (entry[51] && (dec_i[channel] !== want_i || dec_q[channel] !== want_q))) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("decimator: channel %0d output %0d got antenna %0d m %0d (%0d, %0d), expected antenna %0d m %0d (%0d, %0d)%s",
                             channel, outputs[channel], dec_antenna[channel], dec_index[channel],
                             $signed(dec_i[channel]), $signed(dec_q[channel]), entry[50:48], entry[47:36],
                             $signed(want_i), $signed(want_q), entry[51] ? "" : " unchecked data");
            end
            if (entry[51])
                checked[channel] = checked[channel] + 1;
            if (^{dec_i[channel], dec_q[channel]} === 1'bx) begin
                errors = errors + 1;
                $display("decimator: channel %0d output %0d carries unknown bits", channel, outputs[channel]);
            end
        end
    endtask

    always @(posedge clk) begin
        for (int channel = 0; channel < 2; channel++) begin
            if (rst_n && replay && dec_valid[channel]) begin
                if (outputs[channel] >= DECIMATOR_OUTPUTS) begin
                    errors = errors + 1;
                    $display("decimator: channel %0d extra output", channel);
                end else begin
                    compare(channel);
                end
                outputs[channel] = outputs[channel] + 1;
            end
        end
    end

    // Replay the frame and block counters from the beats driven
    integer    frame_count = 0;
    reg [11:0] block_number = 12'd0;
    integer    restarts = 0;
    integer    blocks_due = 0;
    reg        due_block [0:1];
    integer    due_count [0:1];
    reg [11:0] due_index [0:1];
    reg        due_parity [0:1];
    reg        due_restart [0:1];
    integer    pulses [0:1];
    reg [11:0] highest_index [0:1];
    reg        last_tag [0:1];
    reg        seen_block [0:1];
    reg        tag_base = 1'b0;
    reg        tag_known = 1'b0;
    integer    block_errors = 0;

    task block_error;
        begin
            errors = errors + 1;
            block_errors = block_errors + 1;
        end
    endtask

    // Check one channel's block marker against the frame that was due
    task check_block(input integer channel);
        begin
            if (dec_block[channel] === 1'b1)
                pulses[channel] = pulses[channel] + 1;
            if (dec_block[channel] !== due_block[channel]) begin
                block_error;
                if (block_errors <= 10)
                    $display("decimator: channel %0d dec_block %b %0s after a %0s with count %0d, expected %b",
                             channel, dec_block[channel], channel == 1 ? "two cycles" : "one cycle",
                             due_restart[channel] ? "restart frame" : "frame", due_count[channel], due_block[channel]);
            end
            if (due_block[channel]) begin
                if (dec_index[channel] !== due_index[channel]) begin
                    block_error;
                    if (block_errors <= 10)
                        $display("decimator: channel %0d dec_index %0d with dec_block, expected block %0d",
                                 channel, dec_index[channel], due_index[channel]);
                end
                if (dec_index[channel] > highest_index[channel])
                    highest_index[channel] = dec_index[channel];

                // Take the first block's tag as the reset value, which is left free
                if (!tag_known) begin
                    tag_base = dec_block_schedule[channel] ^ due_parity[channel];
                    tag_known = 1'b1;
                end
                if (dec_block_schedule[channel] !== (tag_base ^ due_parity[channel])) begin
                    block_error;
                    if (block_errors <= 10)
                        $display("decimator: channel %0d dec_block_schedule %b on block %0d after %0d restarts, expected %b",
                                 channel, dec_block_schedule[channel], due_index[channel], restarts,
                                 tag_base ^ due_parity[channel]);
                end
                last_tag[channel] = dec_block_schedule[channel];
                seen_block[channel] = 1'b1;
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            for (int channel = 0; channel < 2; channel++) begin

                // Match each output's schedule with the block marker of the frame that completed it
                if (replay && dec_valid[channel] && (!seen_block[channel] || dec_schedule[channel] !== last_tag[channel])) begin
                    block_error;
                    if (block_errors <= 10)
                        $display("decimator: channel %0d output m %0d carries schedule %b, its block marker %0s %b",
                                 channel, dec_index[channel], dec_schedule[channel],
                                 seen_block[channel] ? "carried" : "has not come,", last_tag[channel]);
                end
                check_block(channel);
            end
        end

        // Shift the expected markers, channel 1 one cycle behind
        due_block[1] = due_block[0];
        due_count[1] = due_count[0];
        due_index[1] = due_index[0];
        due_parity[1] = due_parity[0];
        due_restart[1] = due_restart[0];
        due_block[0] = 1'b0;
        due_restart[0] = 1'b0;

        // Count the frame that this beat starts
        if (!rst_n) begin
            frame_count = 0;
            block_number = 12'd0;
        end else if (shift_valid && shift_frame_start) begin
            if (shift_restart) begin
                frame_count = 0;
                block_number = 12'd0;
                restarts = restarts + 1;
            end else if (frame_count == 95) begin
                frame_count = 0;
                if (block_number != 12'd4095)
                    block_number = block_number + 12'd1;
            end else begin
                frame_count = frame_count + 1;
            end
            due_block[0] = frame_count == 95;
            due_count[0] = frame_count;
            due_index[0] = block_number;
            due_parity[0] = restarts[0];
            due_restart[0] = shift_restart;
            if (frame_count == 95)
                blocks_due = blocks_due + 1;
        end
    end

    // Send frames of a single tag-0 beat
    // Two cycles per frame is far shorter than the input allows, but the halfband jobs of antenna 0 still
    // keep up, so the job checks above stay valid.
    task send_frames(input integer count, input reg restart);
        begin
            for (int frame = 0; frame < count; frame++) begin
                shift_valid = 1'b1;
                shift_frame_start = 1'b1;
                shift_restart = restart && frame == 0;
                shift_antenna = 3'd0;
                shift_i = 18'd0;
                shift_q = 18'd0;
                @(negedge clk);
                shift_valid = 1'b0;
                shift_frame_start = 1'b0;
                shift_restart = 1'b0;
                repeat (FAST_FRAME - 1) @(negedge clk);
                if (frame > 0 && frame % (512 * 96) == 0)
                    $display("decimator: block %0d, %0d errors", block_number, errors);
            end
        end
    endtask

    initial begin
        for (int channel = 0; channel < 2; channel++) begin
            due_block[channel] = 1'b0;
            due_restart[channel] = 1'b0;
            pulses[channel] = 0;
            highest_index[channel] = 12'd0;
            seen_block[channel] = 1'b0;
        end
        outputs[0] = 0;
        outputs[1] = 0;
        checked[0] = 0;
        checked[1] = 0;
        $readmemh("build/front/vectors/decimator_in.hex", stimulus);
        $readmemh("build/front/vectors/decimator_out.hex", expected);

        // Hold reset for 64 cycles with no beats
        repeat (64) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // Play the beat schedule
        for (n = 0; n < DECIMATOR_CYCLES; n = n + 1) begin
            {shift_valid, shift_frame_start, shift_restart, shift_antenna, shift_i, shift_q} = stimulus[n];
            @(negedge clk);
            if (n % 10000 == 0)
                $display("decimator: cycle %0d, outputs %0d and %0d, %0d errors", n, outputs[0], outputs[1], errors);
        end
        shift_valid = 1'b0;
        repeat (1000) @(negedge clk);

        for (n = 0; n < 2; n = n + 1) begin
            if (outputs[n] != DECIMATOR_OUTPUTS) begin
                errors = errors + 1;
                $display("decimator: channel %0d gave %0d outputs, %0d expected", n, outputs[n], DECIMATOR_OUTPUTS);
            end
        end
        $display("decimator: %0d outputs per channel, %0d and %0d checked against the model, %0d cycles with both channels valid, %0d errors",
                 outputs[0], checked[0], checked[1], meetings, errors);
        replay = 1'b0;

        // Restart on the frame that would have had count 95
        $display("decimator: restarts next to a block end");
        send_frames(95, 1'b1);
        send_frames(96, 1'b1);

        // Restart right after a block end, then twice in a row
        send_frames(96, 1'b1);
        send_frames(1, 1'b1);
        send_frames(96, 1'b1);

        // Run past block 2047 up to the end of the count, then restart
        $display("decimator: %0d frames of %0d cycles to block 4095", 4097 * 96, FAST_FRAME);
        send_frames(4097 * 96, 1'b1);
        send_frames(200, 1'b1);
        repeat (100) @(negedge clk);

        for (n = 0; n < 2; n = n + 1) begin
            if (pulses[n] != blocks_due || highest_index[n] < 2048) begin
                errors = errors + 1;
                $display("decimator: channel %0d marked %0d blocks up to index %0d, %0d frames with count 95 were sent",
                         n, pulses[n], highest_index[n], blocks_due);
            end
        end
        $display("decimator: %0d block markers per channel up to index %0d and %0d, %0d restarts, %0d errors",
                 pulses[0], highest_index[0], highest_index[1], restarts, errors);
        if (errors == 0)
            $display("DECIMATOR PASS");
        else
            $display("DECIMATOR FAIL");
        $finish;
    end

endmodule
