// ===========================================================================
// cluster_multiply.v
// Signed narrow times wide product, modulo 2^48
// ===========================================================================

module cluster_multiply (
    input  wire               clk,
    input  wire signed [9:0]  a,
    input  wire [47:0]        b,
    output reg  [47:0]        p
);

    // Three 18x18 tiles, each the narrow operand times a 16-bit chunk
    reg signed [25:0] part_0;
    reg signed [25:0] part_1;
    reg signed [25:0] part_2;

    always @(posedge clk) begin
        part_0 <= a * $signed({1'b0, b[15:0]});
        part_1 <= a * $signed({1'b0, b[31:16]});
        part_2 <= a * $signed({1'b0, b[47:32]});
        p      <= {{22{part_0[25]}}, part_0}
                + {{6{part_1[25]}}, part_1, 16'd0}
                + {part_2[15:0], 32'd0};
    end

endmodule
