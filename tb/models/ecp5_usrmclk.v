// ===========================================================================
// ecp5_usrmclk.v
// Behavioural configuration clock output for simulation
// ===========================================================================

`timescale 1ps / 1ps

module USRMCLK (
    input  wire USRMCLKI,
    input  wire USRMCLKTS
);

    // -----------------------------------------------------------------------
    // Configuration clock pin
    // -----------------------------------------------------------------------
    // The primitive has no output port, since it drives the dedicated CCLK
    // pin. A flash model reaches the pin through this net by hierarchical
    // name.
    wire CCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
