// Full-scale detector

module prach_full_scale #(
    parameter WIDTH = 18
) (
    input  wire             in_valid,
    input  wire [2:0]       in_antenna,
    input  wire [WIDTH-1:0] in_i,
    input  wire [WIDTH-1:0] in_q,
    output wire [7:0]       full_scale
);

    // Match the most positive and the most negative code
    wire full_i = in_i[WIDTH-2:0] == {(WIDTH - 1){~in_i[WIDTH-1]}};
    wire full_q = in_q[WIDTH-2:0] == {(WIDTH - 1){~in_q[WIDTH-1]}};

    wire hit = in_valid && (full_i || full_q);

    // Decode the antenna with compares of its own
    // A shift of 1 by the antenna would be merged with the decimator's beat
    // select and rename released registers in synthesis.
    genvar antenna;

    generate
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin : g_antenna
            assign full_scale[antenna] = hit && in_antenna == antenna;
        end
    endgenerate

endmodule
