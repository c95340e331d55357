// ===========================================================================
// ecp5_trellis_ff.v
// Behavioural slice flip-flop for simulation
// ===========================================================================

`timescale 1ps / 1ps

// The global set and reset acts at configuration only, which the initial
// value gives, so GSR is accepted and not looked at.
// verilator lint_off UNUSEDPARAM
module TRELLIS_FF #(
    parameter GSR     = "ENABLED",
    parameter CEMUX   = "1",
    parameter CLKMUX  = "CLK",
    parameter LSRMUX  = "LSR",
    parameter SRMODE  = "LSR_OVER_CE",
    parameter REGSET  = "RESET",
    parameter LSRMODE = "LSR"
) (
    input  wire CLK,
    input  wire LSR,
    input  wire CE,
    input  wire DI,
    input  wire M,
    output reg  Q
);
// verilator lint_on UNUSEDPARAM

    // Option strings are compared at their own lengths
    // verilator lint_off WIDTHEXPAND
    localparam CLOCK_INVERT = CLKMUX == "INV";
    localparam CE_ALWAYS    = CEMUX == "1";
    localparam CE_NEVER     = CEMUX == "0";
    localparam CE_INVERT    = CEMUX == "INV";
    localparam LSR_INVERT   = LSRMUX == "INV";
    localparam LSR_ASYNC    = SRMODE == "ASYNC";
    localparam SET_VALUE    = REGSET == "SET";
    localparam PRELOAD      = LSRMODE == "PRLD";
    // verilator lint_on WIDTHEXPAND

    wire clock  = CLOCK_INVERT ? ~CLK : CLK;
    wire enable = CE_ALWAYS ? 1'b1 : CE_NEVER ? 1'b0 : CE_INVERT ? ~CE : CE;
    wire clear  = LSR_INVERT ? ~LSR : LSR;
    wire loaded = PRELOAD ? M : SET_VALUE;

    // Configuration leaves every flip-flop at its set or reset value
    initial Q = SET_VALUE;

    generate
        if (LSR_ASYNC) begin : g_async
            always @(posedge clock or posedge clear)
                if (clear)
                    Q <= loaded;
                else if (enable)
                    Q <= DI;
        end else begin : g_sync
            always @(posedge clock)
                if (clear)
                    Q <= loaded;
                else if (enable)
                    Q <= DI;
        end
    endgenerate

endmodule
