// ===========================================================================
// ecp5_delayf.v
// Behavioural model of the ECP5 DELAYF input delay
// ===========================================================================

`timescale 1ps/1ps

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0,
    parameter TAP_PS    = 25
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    // Tap size is an assumed figure. DIRECTION is taken on the falling edge
    // of MOVE, 1 for less delay.
    integer taps;

    initial begin
        taps = DEL_VALUE;
        Z    = 1'b0;
    end

    always @(negedge LOADN)
        taps = DEL_VALUE;

    always @(negedge MOVE) begin
        if (LOADN) begin
            if (DIRECTION && taps > 0)
                taps = taps - 1;
            else if (!DIRECTION && taps < 127)
                taps = taps + 1;
        end
    end

    assign CFLAG = (DIRECTION && taps == 0) || (!DIRECTION && taps == 127);

    always @(A)
        Z <= #(taps * TAP_PS) A;

endmodule
