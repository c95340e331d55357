// ===========================================================================
// solver_multiplier.v
// Pipelined 36 x 36 product on four MULT18X18D
// ===========================================================================

module solver_multiplier (
    input  wire        clk,
    input  wire [35:0] a,
    input  wire [35:0] b,
    input  wire        negate,
    output reg  [72:0] product
);

    // The product of the operands applied in one cycle appears six cycles
    // later. Operands are magnitudes and negate gives the sign.
    reg [35:0] a_r, b_r;
    reg        negate_1, negate_2, negate_3, negate_4, negate_5;
    reg [35:0] part_ll, part_lh, part_hl, part_hh;
    reg [36:0] middle;
    reg [35:0] low_2, high_2;
    reg [54:0] low_3;
    reg [35:0] high_3;
    reg [71:0] magnitude;

    always @(posedge clk) begin
        // operands
        a_r      <= a;
        b_r      <= b;
        negate_1 <= negate;

        // partial products
        part_ll  <= a_r[17:0]  * b_r[17:0];
        part_lh  <= a_r[17:0]  * b_r[35:18];
        part_hl  <= a_r[35:18] * b_r[17:0];
        part_hh  <= a_r[35:18] * b_r[35:18];
        negate_2 <= negate_1;

        // sums
        middle   <= {1'b0, part_lh} + {1'b0, part_hl};
        low_2    <= part_ll;
        high_2   <= part_hh;
        negate_3 <= negate_2;

        low_3    <= {19'd0, low_2} + {middle, 18'd0};
        high_3   <= high_2;
        negate_4 <= negate_3;

        magnitude <= {17'd0, low_3} + {high_3, 36'd0};
        negate_5  <= negate_4;

        product   <= negate_5 ? -{1'b0, magnitude} : {1'b0, magnitude};
    end

endmodule
