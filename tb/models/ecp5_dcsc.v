// ===========================================================================
// ecp5_dcsc.v
// Behavioural clock select for simulation
// ===========================================================================

`timescale 1ps / 1ps

module DCSC #(
    parameter DCSMODE = "POS"
) (
    input  wire CLK0,
    input  wire CLK1,
    input  wire SEL0,
    input  wire SEL1,
    input  wire MODESEL,
    output wire DCSOUT
);

    // -----------------------------------------------------------------------
    // Select encoding
    // -----------------------------------------------------------------------
    // SEL 01 selects CLK0 and 10 selects CLK1, as the image drives it. With
    // MODESEL high the change is immediate. Otherwise the output waits low
    // until the old clock falls and then until the new clock falls.
    reg use_clk1;
    reg gate;

    initial begin
        use_clk1 = 1'b0;
        gate     = 1'b1;
    end

    wire want_clk1 = SEL1 & ~SEL0;

    // The immediate mode is a plain multiplexer, so it also ends a
    // glitchless change left waiting, such as one started on the random
    // select of the first instants.
    always @(want_clk1 or MODESEL) begin
        if (MODESEL) begin
            use_clk1 = want_clk1;
            gate     = 1'b1;
        end
    end

    // An immediate select that already holds its value at the start raises
    // no event, so it is taken once here.
    initial begin
        #1;
        if (MODESEL) begin
            use_clk1 = want_clk1;
            gate     = 1'b1;
        end
    end

    always @(negedge CLK0 or negedge CLK1) begin
        if (!MODESEL && want_clk1 != use_clk1) begin
            if (gate && ((use_clk1 && !CLK1) || (!use_clk1 && !CLK0)))
                gate = 1'b0;
            else if (!gate && ((want_clk1 && !CLK1) || (!want_clk1 && !CLK0))) begin
                use_clk1 = want_clk1;
                gate = 1'b1;
            end
        end
    end

    assign DCSOUT = gate & (use_clk1 ? CLK1 : CLK0);

endmodule
