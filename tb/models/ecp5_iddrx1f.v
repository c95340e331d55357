// ===========================================================================
// ecp5_iddrx1f.v
// Behavioural DDR input register for simulation
// ===========================================================================

`timescale 1ps / 1ps

module IDDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    // -----------------------------------------------------------------------
    // Edge samples
    // -----------------------------------------------------------------------
    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            rise_sample <= 1'b0;
        else
            rise_sample <= D;
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------
    // Both halves of one clock period appear together on the next rising
    // edge, the rising-edge sample on Q0.
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

endmodule
