// Counter crossing testbench

`timescale 1ps/100fs

module prach_cdc_counter_tb;

    parameter integer STEPS = 320;
    parameter real STEP_PS = 250.0;

    reg clk   = 1'b0;
    reg pclk  = 1'b0;
    reg rst_n = 1'b0;

    always #452.1 clk = !clk;
    always #5000 pclk = !pclk;

    // Core counters, cleared one clk after the reset arrives
    reg  [15:0] occ_value  = 16'd0;
    reg  [15:0] drop_value = 16'd0;
    reg  [15:0] occ_count  = 16'd0;
    reg  [15:0] drop_count = 16'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            occ_count  <= 16'd0;
            drop_count <= 16'd0;
        end else begin
            occ_count  <= occ_value;
            drop_count <= drop_value;
        end
    end

    wire        apb_acknowledge;
    wire [31:0] apb_counts;
    reg         apb_request = 1'b0;

    prach_cdc_counter u_counter (
        .clk             (clk),
        .rst_n           (rst_n),
        .occ_count       (occ_count),
        .drop_count      (drop_count),
        .pclk            (pclk),
        .apb_request     (apb_request),
        .apb_acknowledge (apb_acknowledge),
        .apb_counts      (apb_counts)
    );

    // Core reset as the APB half sees it, two pclk edges late
    reg reset_seen_1 = 1'b1;
    reg reset_seen_2 = 1'b1;

    always @(posedge pclk) begin
        reset_seen_1 <= !rst_n;
        reset_seen_2 <= reset_seen_1;
    end

    // APB half: back-to-back counter reads through the four-phase handshake
    // As in the APB unit, the request rises only while the acknowledge is low, falls on the edge that
    // takes the counts, and is abandoned while the core reset is seen.
    reg        reading    = 1'b0;
    reg        count_valid = 1'b0;
    reg [31:0] read_value = 32'd0;
    reg [31:0] before_value = 32'd0;
    reg        pause = 1'b1;
    integer    idle = 0;
    integer    reads = 0;
    integer    refused = 0;

    always @(posedge pclk) begin
        if (!reading) begin
            if (pause) begin
                idle <= 1;
            end else if (idle > 0) begin
                idle <= idle - 1;
            end else begin
                reading <= 1'b1;
                before_value <= {drop_value, occ_value};
            end
        end else if (reset_seen_2) begin
            apb_request <= 1'b0;
            count_valid <= 1'b0;
            reading <= 1'b0;
            refused <= refused + 1;
            idle <= 1;
        end else if (count_valid) begin
            count_valid <= 1'b0;
            reading <= 1'b0;
            reads <= reads + 1;
            idle <= 1;
        end else if (apb_request && apb_acknowledge) begin
            apb_request <= 1'b0;
            count_valid <= 1'b1;
            read_value <= apb_counts;
        end else if (!apb_request && !apb_acknowledge) begin
            apb_request <= 1'b1;
        end
    end

    // Rule: apb_counts holds in every pclk cycle in which apb_acknowledge is high
    realtime last_change = -1.0;
    realtime cycle_start = 0.0;
    integer  step = 0;
    integer  violations = 0;
    integer  step_violations = 0;
    integer  first_step = -1;
    integer  bad_values = 0;

    always @(apb_counts) begin
        last_change = $realtime;
    end

    always @(posedge pclk) begin
        if (apb_acknowledge && last_change >= cycle_start) begin
            violations = violations + 1;
            step_violations = step_violations + 1;
            if (first_step < 0)
                first_step = step;
            if (step_violations == 1)
                $display("FAIL step %0d (rst_n falls %.2f ns after the request): apb_counts changed at %.1f ps, inside the pclk cycle from %.1f ps in which apb_acknowledge is high",
                         step, step * STEP_PS / 1000.0, last_change, cycle_start);
        end
        cycle_start = $realtime;
    end

    // Each read returns the counts before or after the reset
    always @(posedge pclk) begin
        if (count_valid && read_value !== before_value && read_value !== 32'd0) begin
            bad_values = bad_values + 1;
            $display("FAIL step %0d: read 0x%08h, expected 0x%08h or 0", step, read_value, before_value);
        end
    end

    // Sweep the reset against the handshake
    initial begin
        $display("prach_cdc_counter_tb: %0d reset phases %.2f ns apart", STEPS, STEP_PS / 1000.0);
        occ_value = 16'd0;
        drop_value = 16'd0;
        repeat (70) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (20) @(posedge pclk);
        pause = 1'b0;

        for (step = 0; step < STEPS; step = step + 1) begin
            step_violations = 0;

            // Change the counts between reads
            pause = 1'b1;
            @(posedge pclk);
            while (reading)
                @(posedge pclk);
            occ_value = 16'h5A00 + step;
            drop_value = 16'h00A5 ^ step;
            repeat (30) @(posedge clk);
            pause = 1'b0;

            // Pull rst_n low a swept time after a request rises
            @(posedge apb_request);
            #(step * STEP_PS);
            rst_n = 1'b0;
            repeat (64 + step % 7) @(posedge clk);
            #1 rst_n = 1'b1;
            repeat (12) @(posedge pclk);
            if (step % 40 == 39)
                $display("%0d steps, %0d reads completed, %0d refused, %0d violations", step + 1, reads, refused, violations);
        end

        if (violations == 0 && bad_values == 0 && reads > 0)
            $display("PASS prach_cdc_counter_tb: %0d steps, %0d reads completed, %0d refused", STEPS, reads, refused);
        else
            $display("FAIL prach_cdc_counter_tb: %0d changes under a set acknowledge (first at step %0d), %0d wrong reads",
                     violations, first_step, bad_values);
        $finish;
    end

endmodule
