// ===========================================================================
// rgmii_rx.v
// RGMII receive capture, 1000 Mb/s
// ===========================================================================

module rgmii_rx #(
    parameter RX_DELAY_TAPS = 84
) (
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
    // RXC reaches the capture registers through the clock tree, later than
    // the data reach them from their pins, so the data go through a fixed
    // input delay of RX_DELAY_TAPS taps that restores the hold margin.
    wire [4:0] pins = {rgmii_rx_ctl, rgmii_rxd};
    wire [4:0] delayed;
    wire [4:0] rise;
    wire [4:0] fall;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_capture
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (RX_DELAY_TAPS)
            ) u_delay (
                .A         (pins[i]),
                .LOADN     (1'b1),
                .MOVE      (1'b0),
                .DIRECTION (1'b0),
                .Z         (delayed[i]),
                // verilator lint_off PINCONNECTEMPTY
                .CFLAG     ()
                // verilator lint_on PINCONNECTEMPTY
            );

            IDDRX1F u_iddr (
                .D    (delayed[i]),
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
