// ===========================================================================
// solver_isqrt.v
// Exact integer square root, two root bits a cycle
// ===========================================================================

module solver_isqrt #(
    parameter ROOT_W = 36
) (
    input  wire                  clk,
    input  wire                  start,
    input  wire [2*ROOT_W-1:0]   radicand,
    output reg  [ROOT_W-1:0]     root
);

    // ROOT_W must be even. The result is final ROOT_W/2 cycles after start.
    // The remainder never needs its top two bits, which only keep the
    // comparisons free of overflow.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [ROOT_W+3:0]   remainder;
    reg [2*ROOT_W-1:0] pairs;
    reg [5:0]          steps_left;

    wire [ROOT_W+3:0] shift_one = {remainder[ROOT_W+1:0], pairs[2*ROOT_W-1:2*ROOT_W-2]};
    wire [ROOT_W+4:0] trial_one = {1'b0, shift_one} - {3'b000, root, 2'b01};
    wire              take_one  = !trial_one[ROOT_W+4];
    wire [ROOT_W+3:0] keep_one  = take_one ? trial_one[ROOT_W+3:0] : shift_one;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [ROOT_W-1:0] root_one  = {root[ROOT_W-2:0], take_one};

    wire [ROOT_W+3:0] shift_two = {keep_one[ROOT_W+1:0], pairs[2*ROOT_W-3:2*ROOT_W-4]};
    wire [ROOT_W+4:0] trial_two = {1'b0, shift_two} - {3'b000, root_one, 2'b01};
    wire              take_two  = !trial_two[ROOT_W+4];
    wire [ROOT_W+3:0] keep_two  = take_two ? trial_two[ROOT_W+3:0] : shift_two;

    always @(posedge clk) begin
        if (start) begin
            remainder <= {(ROOT_W+4){1'b0}};
            pairs     <= radicand;
            root      <= {ROOT_W{1'b0}};
            steps_left <= ROOT_W / 2;
        end else if (steps_left != 6'd0) begin
            steps_left <= steps_left - 6'd1;
            remainder <= keep_two;
            pairs     <= {pairs[2*ROOT_W-5:0], 4'd0};
            root      <= {root_one[ROOT_W-2:0], take_two};
        end
    end

endmodule
