// ===========================================================================
// ecp5_ccu2c.v
// Behavioural two-bit carry cell for simulation
// ===========================================================================

module CCU2C #(
    parameter [15:0] INIT0     = 16'h0000,
    parameter [15:0] INIT1     = 16'h0000,
    parameter        INJECT1_0 = "YES",
    parameter        INJECT1_1 = "YES"
) (
    input  wire CIN,
    input  wire A0,
    input  wire B0,
    input  wire C0,
    input  wire D0,
    input  wire A1,
    input  wire B1,
    input  wire C1,
    input  wire D1,
    output wire S0,
    output wire S1,
    output wire COUT
);

    // -----------------------------------------------------------------------
    // Halves
    // -----------------------------------------------------------------------
    // Each half's four-input function is its propagate term, and the same
    // table read with C and D low is its generate term. Only the chained
    // form is modelled, and a half with INJECT1 other than "NO" gives
    // unknown outputs.
    wire propagate0 = INIT0[{D0, C0, B0, A0}];
    wire generate0  = INIT0[{2'b00, B0, A0}];
    wire propagate1 = INIT1[{D1, C1, B1, A1}];
    wire generate1  = INIT1[{2'b00, B1, A1}];
    wire carry_mid  = propagate0 ? CIN : generate0;
    wire carry_out  = propagate1 ? carry_mid : generate1;

    assign S0   = (INJECT1_0 == "NO") ? propagate0 ^ CIN : 1'bx;
    assign S1   = (INJECT1_0 == "NO" && INJECT1_1 == "NO") ? propagate1 ^ carry_mid : 1'bx;
    assign COUT = (INJECT1_0 == "NO" && INJECT1_1 == "NO") ? carry_out : 1'bx;

endmodule
