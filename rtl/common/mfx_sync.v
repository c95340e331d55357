// ===========================================================================
// mfx_sync.v
// Two-flop level synchronizer
// ===========================================================================

module mfx_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] meta;
    (* async_reg = "true" *) reg [WIDTH-1:0] stable;

    // Simulation starts both stages at their reset value, where
    // configuration leaves them, so that no logic samples a random level
    // before the reset has acted. Synthesis maps a reset value to the
    // power-up value by itself, and an initial value would only change its
    // optimization.
`ifndef SYNTHESIS
    initial begin
        meta   = RESET_VALUE;
        stable = RESET_VALUE;
    end
`endif

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            meta   <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta   <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
