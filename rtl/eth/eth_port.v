// ===========================================================================
// eth_port.v
// Gigabit Ethernet port with register protocol
// ===========================================================================

module eth_port (
    input  wire        clk_rx,
    input  wire        rst_rx,
    input  wire        rst_frame,
    input  wire        clk_tx,
    input  wire        clk_txc,
    input  wire        rst_tx,
    input  wire        clk_proc,
    input  wire        rst_proc,

    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        rgmii_txc,

    input  wire [47:0] board_mac,
    input  wire [31:0] board_ip,
    input  wire [47:0] dest_mac,
    input  wire [31:0] dest_ip,
    input  wire [15:0] dest_port,
    input  wire [15:0] data_port,
    input  wire [15:0] datagram_status,
    input  wire [31:0] time_high,

    input  wire        dgram_valid,
    input  wire [10:0] dgram_length,
    input  wire [7:0]  dgram_data,
    input  wire        dgram_last,
    output wire        dgram_ready,

    output wire [15:0] reg_addr,
    output wire        reg_wr,
    output wire        reg_rd,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_err,
    input  wire        reg_ack,

    output wire        soft_reset_request,

    output wire        count_rx_frames,
    output wire        count_rx_fcs_errors,
    output wire        count_rx_dropped,
    output wire        count_rx_header_errors,
    output wire        count_arp_requests,
    output wire        count_requests_dropped,
    output wire        count_requests_rejected,
    output wire        count_requests_executed,
    output wire        count_requests_replayed,
    output wire        count_requests_stale,
    output wire        count_tx_frames,
    output wire        count_tx_datagram_errors
);

    // =======================================================================
    // RGMII pins
    // =======================================================================
    wire [7:0] rx_data;
    wire       rx_dv;
    wire       rx_er;
    wire [7:0] tx_data;
    wire       tx_en;

    rgmii_rx u_rgmii_rx (
        .clk_rx       (clk_rx),
        .rst_rx       (rst_rx),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rx_data      (rx_data),
        .rx_dv        (rx_dv),
        .rx_er        (rx_er)
    );

    rgmii_tx u_rgmii_tx (
        .clk_tx       (clk_tx),
        .clk_txc      (clk_txc),
        .rst_tx       (rst_tx),
        .tx_data      (tx_data),
        .tx_en        (tx_en),
        .rgmii_txd    (rgmii_txd),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txc    (rgmii_txc)
    );

    // =======================================================================
    // MAC, protocols and register bridge
    // =======================================================================
    eth_core u_core (
        .clk_rx                   (clk_rx),
        .rst_rx                   (rst_rx),
        .rst_frame                (rst_frame),
        .clk_tx                   (clk_tx),
        .rst_tx                   (rst_tx),
        .clk_proc                 (clk_proc),
        .rst_proc                 (rst_proc),
        .rx_data                  (rx_data),
        .rx_dv                    (rx_dv),
        .rx_er                    (rx_er),
        .tx_data                  (tx_data),
        .tx_en                    (tx_en),
        .board_mac                (board_mac),
        .board_ip                 (board_ip),
        .dest_mac                 (dest_mac),
        .dest_ip                  (dest_ip),
        .dest_port                (dest_port),
        .data_port                (data_port),
        .datagram_status          (datagram_status),
        .time_high                (time_high),
        .dgram_valid              (dgram_valid),
        .dgram_length             (dgram_length),
        .dgram_data               (dgram_data),
        .dgram_last               (dgram_last),
        .dgram_ready              (dgram_ready),
        .reg_addr                 (reg_addr),
        .reg_wr                   (reg_wr),
        .reg_rd                   (reg_rd),
        .reg_wdata                (reg_wdata),
        .reg_rdata                (reg_rdata),
        .reg_err                  (reg_err),
        .reg_ack                  (reg_ack),
        .soft_reset_request       (soft_reset_request),
        .count_rx_frames          (count_rx_frames),
        .count_rx_fcs_errors      (count_rx_fcs_errors),
        .count_rx_dropped         (count_rx_dropped),
        .count_rx_header_errors   (count_rx_header_errors),
        .count_arp_requests       (count_arp_requests),
        .count_requests_dropped   (count_requests_dropped),
        .count_requests_rejected  (count_requests_rejected),
        .count_requests_executed  (count_requests_executed),
        .count_requests_replayed  (count_requests_replayed),
        .count_requests_stale     (count_requests_stale),
        .count_tx_frames          (count_tx_frames),
        .count_tx_datagram_errors (count_tx_datagram_errors)
    );

endmodule
