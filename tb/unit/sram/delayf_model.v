// ===========================================================================
// delayf_model.v
// Behavioural input delay line for simulation
// ===========================================================================

`timescale 1ns / 1ps

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output wire Z,
    output wire CFLAG
);

    // -----------------------------------------------------------------------
    // Tap setting
    // -----------------------------------------------------------------------
    // 128 taps of 25 ps. LOADN low restores DEL_VALUE; the setting moves one
    // tap on the falling edge of MOVE and stops at either end, where CFLAG
    // is raised for the direction of the last move.
    integer setting;
    reg     last_direction;
    real    delay_ns;

    initial begin
        setting        = DEL_VALUE;
        last_direction = 1'b0;
        delay_ns       = DEL_VALUE * 0.025;
    end

    always @(negedge LOADN) begin
        setting        = DEL_VALUE;
        last_direction = 1'b0;
        delay_ns       = setting * 0.025;
    end

    always @(negedge MOVE) begin
        if (LOADN) begin
            last_direction = DIRECTION;
            if (!DIRECTION && setting < 127)
                setting = setting + 1;
            else if (DIRECTION && setting > 0)
                setting = setting - 1;
            delay_ns = setting * 0.025;
        end
    end

    assign CFLAG = (!last_direction && setting == 127) || (last_direction && setting == 0);

    // -----------------------------------------------------------------------
    // Transport delay
    // -----------------------------------------------------------------------
    reg delayed;

    initial delayed = 1'bx;

    always @(A)
        delayed <= #(delay_ns) A;

    assign Z = delayed;

endmodule
