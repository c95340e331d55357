// ===========================================================================
// solver_multiplier.v
// Pipelined signed 32 x 32 product on four MULT18X18D
// ===========================================================================

module solver_multiplier (
    input  wire               clk,
    input  wire signed [31:0] a,
    input  wire signed [31:0] b,
    output reg  signed [63:0] product
);

    // The product of the operands applied in one cycle appears three cycles
    // later. Each operand splits into a signed upper half and an unsigned
    // lower half of 16 bits, so every partial product fits one signed
    // 18 x 18 multiplier.
    reg signed [31:0] a_r, b_r;
    reg        [31:0] part_ll, part_hh;
    reg signed [31:0] part_lh, part_hl;

    wire signed [17:0] a_low  = {2'b00, a_r[15:0]};
    wire signed [17:0] b_low  = {2'b00, b_r[15:0]};
    wire signed [17:0] a_high = {{2{a_r[31]}}, a_r[31:16]};
    wire signed [17:0] b_high = {{2{b_r[31]}}, b_r[31:16]};

    // Only the bits that hold each partial product are kept.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] full_ll = a_low  * b_low;
    wire signed [35:0] full_lh = a_low  * b_high;
    wire signed [35:0] full_hl = a_high * b_low;
    wire signed [35:0] full_hh = a_high * b_high;
    /* verilator lint_on UNUSEDSIGNAL */

    wire signed [32:0] middle = part_lh + part_hl;

    always @(posedge clk) begin
        a_r     <= a;
        b_r     <= b;

        part_ll <= full_ll[31:0];
        part_lh <= full_lh[31:0];
        part_hl <= full_hl[31:0];
        part_hh <= full_hh[31:0];

        product <= {part_hh, part_ll} + {{15{middle[32]}}, middle, 16'd0};
    end

endmodule
