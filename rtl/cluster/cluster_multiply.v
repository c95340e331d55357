// ===========================================================================
// cluster_multiply.v
// Signed factor times 48-bit word, modulo 2^48
// ===========================================================================

module cluster_multiply (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [17:0] a,
    input  wire [47:0]        b,
    output wire [47:0]        p_next
);

    // Three 18x18 tiles, each the factor times a 16-bit chunk. The upper
    // two are summed before their register, the lower one after it.
    reg signed [34:0] part_0;
    reg        [31:0] part_high;

    wire signed [34:0] full_1 = a * $signed({1'b0, b[31:16]});
    wire signed [34:0] full_2 = a * $signed({1'b0, b[47:32]});
    wire        [21:0] unused_high = {full_1[34:32], full_2[34:16]};

    always @(posedge clk) begin
        if (enable) begin
            part_0    <= a * $signed({1'b0, b[15:0]});
            part_high <= full_1[31:0] + {full_2[15:0], 16'd0};
        end
    end

    assign p_next = {{13{part_0[34]}}, part_0} + {part_high, 16'd0};

endmodule
