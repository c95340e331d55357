// ===========================================================================
// cluster_multiply.v
// Signed factor times 48-bit word, modulo 2^48
// ===========================================================================

module cluster_multiply (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [9:0]  a,
    input  wire [47:0]        b,
    output wire [47:0]        p_next
);

    // Three 18x18 tiles, each the factor times a 16-bit chunk, registered;
    // the chunks are summed in the next cycle.
    reg signed [25:0] part_0;
    reg signed [25:0] part_1;
    reg        [15:0] part_2;

    wire signed [25:0] full_2 = a * $signed({1'b0, b[47:32]});
    wire        [9:0]  unused_high = full_2[25:16];

    always @(posedge clk) begin
        if (enable) begin
            part_0 <= a * $signed({1'b0, b[15:0]});
            part_1 <= a * $signed({1'b0, b[31:16]});
            part_2 <= full_2[15:0];
        end
    end

    assign p_next = {{22{part_0[25]}}, part_0}
                  + {{6{part_1[25]}}, part_1, 16'd0}
                  + {part_2, 32'd0};

endmodule
