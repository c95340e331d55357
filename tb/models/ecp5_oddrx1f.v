// ===========================================================================
// ecp5_oddrx1f.v
// Behavioural DDR output register for simulation
// ===========================================================================

`timescale 1ps / 1ps

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output wire Q
);

    // -----------------------------------------------------------------------
    // Output halves
    // -----------------------------------------------------------------------
    // D0 and D1 are taken on the rising edge. D0 drives the high half of the
    // period and D1 the low half that follows.
    reg first_half;
    reg second_half;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first_half  <= 1'b0;
            second_half <= 1'b0;
        end else begin
            first_half  <= D0;
            second_half <= D1;
        end
    end

    assign Q = SCLK ? first_half : second_half;

endmodule
