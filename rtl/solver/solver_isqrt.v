// ===========================================================================
// solver_isqrt.v
// Exact integer square root, two root bits a cycle
// ===========================================================================

module solver_isqrt #(
    parameter ROOT_W  = 32,
    parameter INDEX_W = 4
) (
    input  wire                  clk,
    input  wire                  start,
    input  wire                  step,
    input  wire [2*ROOT_W-1:0]   radicand,
    output reg  [ROOT_W-1:0]     root
);

    // ROOT_W must be a multiple of four, with 2^INDEX_W = ROOT_W / 2. Step k
    // takes radicand bits 4k to 4k + 3 from the top, fetched into a register
    // in the cycle before, so the radicand must hold still from start until
    // the second last step. The root is final after ROOT_W/2 steps. The partial remainder never exceeds twice the partial root, so
    // ROOT_W + 1 bits hold it and ROOT_W + 3 hold it shifted.
    reg  [ROOT_W:0]   remainder;
    reg  [INDEX_W-1:0] index;
    reg  [3:0]         bits;

    wire [ROOT_W+2:0] shift_one = {remainder, bits[3:2]};
    wire [ROOT_W+3:0] trial_one = {1'b0, shift_one} - {2'b00, root, 2'b01};
    wire              take_one  = !trial_one[ROOT_W+3];
    wire [ROOT_W:0]   keep_one  = take_one ? trial_one[ROOT_W:0] : shift_one[ROOT_W:0];
    wire [ROOT_W-1:0] root_one  = {root[ROOT_W-2:0], take_one};

    wire [ROOT_W+2:0] shift_two = {keep_one, bits[1:0]};
    wire [ROOT_W+3:0] trial_two = {1'b0, shift_two} - {2'b00, root_one, 2'b01};
    wire              take_two  = !trial_two[ROOT_W+3];
    wire [ROOT_W:0]   keep_two  = take_two ? trial_two[ROOT_W:0] : shift_two[ROOT_W:0];

    always @(posedge clk) begin
        if (start) begin
            remainder <= {(ROOT_W+1){1'b0}};
            root      <= {ROOT_W{1'b0}};
            index     <= {{(INDEX_W-1){1'b0}}, 1'b1};
            bits      <= radicand[2*ROOT_W-1 -: 4];
        end else if (step) begin
            remainder <= keep_two;
            index     <= index + {{(INDEX_W-1){1'b0}}, 1'b1};
            bits      <= radicand[2*ROOT_W-1-4*index -: 4];
            root      <= {root_one[ROOT_W-2:0], take_two};
        end
    end

endmodule
