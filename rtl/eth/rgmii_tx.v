// ===========================================================================
// rgmii_tx.v
// RGMII transmit outputs and forwarded clock
// ===========================================================================

module rgmii_tx (
    input  wire       clk_tx,
    input  wire       clk_txc,
    input  wire       rst_tx,
    input  wire [7:0] tx_data,
    input  wire       tx_en,
    output wire [3:0] rgmii_txd,
    output wire       rgmii_tx_ctl,
    output wire       rgmii_txc
);

    // -----------------------------------------------------------------------
    // Data and control
    // -----------------------------------------------------------------------
    // D0 goes out while clk_tx is high, so the low nibble leads.
    wire [4:0] first  = {tx_en, tx_data[3:0]};
    wire [4:0] second = {tx_en, tx_data[7:4]};
    wire [4:0] pins;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_drive
            ODDRX1F u_oddr (
                .SCLK (clk_tx),
                .RST  (rst_tx),
                .D0   (first[i]),
                .D1   (second[i]),
                .Q    (pins[i])
            );
        end
    endgenerate

    assign rgmii_txd    = pins[3:0];
    assign rgmii_tx_ctl = pins[4];

    // -----------------------------------------------------------------------
    // Forwarded clock
    // -----------------------------------------------------------------------
    // TXC comes from the 90 degree clock through the same output register
    // type, so its edges sit in the middle of each nibble at the PHY, which
    // must have its own transmit delay switched off. It runs through resets.
    ODDRX1F u_txc (
        .SCLK (clk_txc),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

endmodule
