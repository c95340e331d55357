// ===========================================================================
// rgmii_rx.v
// RGMII receive capture, 1000 Mb/s
// ===========================================================================

module rgmii_rx (
    input  wire       clk_rx,
    input  wire       rst_rx,
    input  wire [3:0] rgmii_rxd,
    input  wire       rgmii_rx_ctl,
    output reg  [7:0] rx_data,
    output reg        rx_dv,
    output reg        rx_er
);

    // -----------------------------------------------------------------------
    // DDR capture
    // -----------------------------------------------------------------------
    // The PHY delays RXC by a quarter period, so both edges of clk_rx fall
    // inside the data eye. Q0 holds the rising-edge nibble, which comes first.
    wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] rise;
    wire [4:0] fall;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_capture
            IDDRX1F u_iddr (
                .D    (pins[i]),
                .SCLK (clk_rx),
                .RST  (rst_rx),
                .Q0   (rise[i]),
                .Q1   (fall[i])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Byte assembly
    // -----------------------------------------------------------------------
    // RX_CTL carries RX_DV on the rising edge and RX_DV xor RX_ER on the
    // falling edge.
    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            rx_data <= 8'h00;
            rx_dv   <= 1'b0;
            rx_er   <= 1'b0;
        end else begin
            rx_data <= {fall[3:0], rise[3:0]};
            rx_dv   <= rise[4];
            rx_er   <= rise[4] ^ fall[4];
        end
    end

endmodule
