// Decimator unit testbench

module decimator_tb;

    `include "build/front/vectors/sizes.vh"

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
    wire [10:0] dec_index [0:1];
    wire [17:0] dec_i [0:1];
    wire [17:0] dec_q [0:1];

    reg [41:0] stimulus [0:DECIMATOR_CYCLES-1];
    reg [50:0] expected [0:DECIMATOR_OUTPUTS-1];

    integer n;
    integer outputs [0:1];
    integer checked [0:1];
    integer errors = 0;
    integer meetings = 0;

    always #5 clk = ~clk;

    // Channel 1 takes the same beats with I and Q swapped
    prach_decimator #(
        .CHANNEL (0)
    ) dut0 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .shift_valid       (shift_valid),
        .shift_antenna     (shift_antenna),
        .shift_i           (shift_i),
        .shift_q           (shift_q),
        .shift_frame_start (shift_frame_start),
        .shift_restart     (shift_restart),
        .dec_valid         (dec_valid[0]),
        .dec_antenna       (dec_antenna[0]),
        .dec_index         (dec_index[0]),
        .dec_i             (dec_i[0]),
        .dec_q             (dec_q[0]),
        .dec_schedule      (),
        .overload          ()
    );

    prach_decimator #(
        .CHANNEL (1)
    ) dut1 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .shift_valid       (shift_valid),
        .shift_antenna     (shift_antenna),
        .shift_i           (shift_q),
        .shift_q           (shift_i),
        .shift_frame_start (shift_frame_start),
        .shift_restart     (shift_restart),
        .dec_valid         (dec_valid[1]),
        .dec_antenna       (dec_antenna[1]),
        .dec_index         (dec_index[1]),
        .dec_i             (dec_i[1]),
        .dec_q             (dec_q[1]),
        .dec_schedule      (),
        .overload          ()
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
        reg [50:0] entry;
        reg [17:0] want_i;
        reg [17:0] want_q;
        begin
            entry = expected[outputs[channel]];
            want_i = channel == 0 ? entry[35:18] : entry[17:0];
            want_q = channel == 0 ? entry[17:0] : entry[35:18];
            if (dec_antenna[channel] !== entry[49:47] || dec_index[channel] !== entry[46:36]
                || (entry[50] && (dec_i[channel] !== want_i || dec_q[channel] !== want_q))) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("decimator: channel %0d output %0d got antenna %0d m %0d (%0d, %0d), expected antenna %0d m %0d (%0d, %0d)%s",
                             channel, outputs[channel], dec_antenna[channel], dec_index[channel],
                             $signed(dec_i[channel]), $signed(dec_q[channel]), entry[49:47], entry[46:36],
                             $signed(want_i), $signed(want_q), entry[50] ? "" : " unchecked data");
            end
            if (entry[50])
                checked[channel] = checked[channel] + 1;
            if (^{dec_i[channel], dec_q[channel]} === 1'bx) begin
                errors = errors + 1;
                $display("decimator: channel %0d output %0d carries unknown bits", channel, outputs[channel]);
            end
        end
    endtask

    always @(posedge clk) begin
        for (int channel = 0; channel < 2; channel++) begin
            if (rst_n && dec_valid[channel]) begin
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

    initial begin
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
        if (errors == 0)
            $display("DECIMATOR PASS");
        else
            $display("DECIMATOR FAIL");
        $finish;
    end

endmodule
