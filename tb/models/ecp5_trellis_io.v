// ===========================================================================
// ecp5_trellis_io.v
// Behavioural I/O pad for simulation
// ===========================================================================

`timescale 1ps / 1ps

module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  wire B,
    input  wire I,
    input  wire T,
    output wire O
);

    // verilator lint_off WIDTHEXPAND
    localparam DRIVES   = DIR == "OUTPUT" || DIR == "BIDIR";
    localparam RECEIVES = DIR == "INPUT" || DIR == "BIDIR";
    // verilator lint_on WIDTHEXPAND

    // An output pad with T left open drives, as the pad's own pull-down on
    // T gives; T high releases the pad.
    assign B = DRIVES && T !== 1'b1 ? I : 1'bz;
    assign O = RECEIVES ? B : 1'b0;

endmodule
