// ===========================================================================
// ecp5_trellis_dpr16x4.v
// Behavioural 16 x 4 LUT RAM for simulation
// ===========================================================================

`timescale 1ps / 1ps

module TRELLIS_DPR16X4 #(
    parameter        WCKMUX  = "WCK",
    parameter        WREMUX  = "WRE",
    parameter [63:0] INITVAL = 64'h0000000000000000
) (
    input  wire [3:0] DI,
    input  wire [3:0] WAD,
    input  wire       WRE,
    input  wire       WCK,
    input  wire [3:0] RAD,
    output wire [3:0] DO
);

    // verilator lint_off WIDTHEXPAND
    localparam CLOCK_INVERT  = WCKMUX == "INV";
    localparam WRITE_ALWAYS  = WREMUX == "1";
    localparam WRITE_NEVER   = WREMUX == "0";
    localparam WRITE_INVERT  = WREMUX == "INV";
    // verilator lint_on WIDTHEXPAND

    reg [3:0] memory [0:15];

    integer word;

    initial
        for (word = 0; word < 16; word = word + 1)
            memory[word] = INITVAL[4*word +: 4];

    wire clock = CLOCK_INVERT ? ~WCK : WCK;
    wire write = WRITE_ALWAYS ? 1'b1 : WRITE_NEVER ? 1'b0 : WRITE_INVERT ? ~WRE : WRE;

    // Write on the clock edge, read through the address alone
    always @(posedge clock)
        if (write)
            memory[WAD] <= DI;

    assign DO = memory[RAD];

endmodule
