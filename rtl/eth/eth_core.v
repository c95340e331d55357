// ===========================================================================
// eth_core.v
// Ethernet MAC, IPv4/UDP, ARP and register protocol
// ===========================================================================

module eth_core (
    input  wire        clk_rx,
    input  wire        rst_rx,
    input  wire        rst_frame,
    input  wire        clk_tx,
    input  wire        rst_tx,
    input  wire        clk_proc,
    input  wire        rst_proc,

    input  wire [7:0]  rx_data,
    input  wire        rx_dv,
    input  wire        rx_er,
    output wire [7:0]  tx_data,
    output wire        tx_en,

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
    // Configuration
    // =======================================================================
    wire [79:0]  rx_config;
    wire [191:0] tx_config;
    wire         rx_config_valid;
    wire         tx_config_valid;

    eth_config_sync #(.WIDTH(80)) u_rx_config (
        .src_clk   (clk_proc),
        .src_rst   (rst_proc),
        .src_data  ({board_mac, board_ip}),
        .dst_clk   (clk_rx),
        .dst_rst   (rst_rx),
        .dst_data  (rx_config),
        .dst_valid (rx_config_valid)
    );

    eth_config_sync #(.WIDTH(192)) u_tx_config (
        .src_clk   (clk_proc),
        .src_rst   (rst_proc),
        .src_data  ({board_mac, board_ip, dest_mac, dest_ip, dest_port, data_port}),
        .dst_clk   (clk_tx),
        .dst_rst   (rst_tx),
        .dst_data  (tx_config),
        .dst_valid (tx_config_valid)
    );

    wire [47:0] rx_board_mac = rx_config[79:32];
    wire [31:0] rx_board_ip  = rx_config[31:0];

    wire [47:0] tx_board_mac = tx_config[191:144];
    wire [31:0] tx_board_ip  = tx_config[143:112];
    wire [47:0] tx_dest_mac  = tx_config[111:64];
    wire [31:0] tx_dest_ip   = tx_config[63:32];
    wire [15:0] tx_dest_port = tx_config[31:16];
    wire [15:0] tx_data_port = tx_config[15:0];

    // =======================================================================
    // Receive path, clk_rx
    // =======================================================================
    wire        frame_valid;
    wire [7:0]  frame_data;
    wire [10:0] frame_index;
    wire        frame_end;
    wire        frame_good;
    wire        rx_frames;
    wire        rx_fcs_errors;
    wire        rx_dropped;
    wire        ip_for_board;
    wire        arp_for_board;

    eth_mac_rx u_mac_rx (
        .clk_rx           (clk_rx),
        .rst_rx           (rst_frame),
        .rx_data          (rx_data),
        .rx_dv            (rx_dv),
        .rx_er            (rx_er),
        .board_mac        (rx_board_mac),
        .config_valid     (rx_config_valid),
        .frame_wanted     (ip_for_board | arp_for_board),
        .frame_valid      (frame_valid),
        .frame_data       (frame_data),
        .frame_index      (frame_index),
        .frame_end        (frame_end),
        .frame_good       (frame_good),
        .count_frames     (rx_frames),
        .count_fcs_errors (rx_fcs_errors),
        .count_dropped    (rx_dropped)
    );

    wire        payload_valid;
    wire [7:0]  payload_data;
    wire [10:0] payload_index;
    wire        datagram_end;
    wire [10:0] payload_length;
    wire [47:0] source_mac;
    wire [31:0] source_ip;
    wire [15:0] source_port;
    wire [31:0] target_ip;
    wire        rx_header_errors;

    udp_rx u_udp_rx (
        .clk_rx              (clk_rx),
        .rst_rx              (rst_frame),
        .frame_valid         (frame_valid),
        .frame_data          (frame_data),
        .frame_index         (frame_index),
        .frame_end           (frame_end),
        .frame_good          (frame_good),
        .board_ip            (rx_board_ip),
        .payload_valid       (payload_valid),
        .payload_data        (payload_data),
        .payload_index       (payload_index),
        .datagram_end        (datagram_end),
        .payload_length      (payload_length),
        .source_mac          (source_mac),
        .source_ip           (source_ip),
        .source_port         (source_port),
        .target_ip           (target_ip),
        .for_board           (ip_for_board),
        .count_header_errors (rx_header_errors)
    );

    // =======================================================================
    // ARP
    // =======================================================================
    wire        arp_valid;
    wire [47:0] arp_mac;
    wire [31:0] arp_ip;
    wire        arp_sent;
    wire        arp_requests;

    arp_responder u_arp (
        .clk_rx         (clk_rx),
        .rst_rx         (rst_rx),
        .frame_valid    (frame_valid),
        .frame_data     (frame_data),
        .frame_index    (frame_index),
        .frame_end      (frame_end),
        .frame_good     (frame_good),
        .board_ip       (rx_board_ip),
        .clk_tx         (clk_tx),
        .rst_tx         (rst_tx),
        .arp_valid      (arp_valid),
        .arp_mac        (arp_mac),
        .arp_ip         (arp_ip),
        .arp_sent       (arp_sent),
        .for_board      (arp_for_board),
        .count_requests (arp_requests)
    );

    // =======================================================================
    // Register protocol
    // =======================================================================
    wire        reply_valid;
    wire [10:0] reply_length;
    wire [7:0]  reply_data;
    wire        reply_last;
    wire        reply_ready;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;
    wire [31:0] reply_source_ip;
    wire        reply_sent;
    wire        requests_dropped;
    wire        requests_rejected;
    wire        requests_executed;
    wire        requests_replayed;
    wire        requests_stale;

    reg_protocol u_protocol (
        .clk_rx                  (clk_rx),
        .rst_rx                  (rst_rx),
        .payload_valid           (payload_valid),
        .payload_data            (payload_data),
        .payload_index           (payload_index),
        .datagram_end            (datagram_end),
        .payload_length          (payload_length),
        .source_mac              (source_mac),
        .source_ip               (source_ip),
        .source_port             (source_port),
        .target_ip               (target_ip),
        .count_requests_dropped  (requests_dropped),
        .count_requests_rejected (requests_rejected),
        .clk_tx                  (clk_tx),
        .rst_tx                  (rst_tx),
        .reply_valid             (reply_valid),
        .reply_length            (reply_length),
        .reply_data              (reply_data),
        .reply_last              (reply_last),
        .reply_ready             (reply_ready),
        .reply_mac               (reply_mac),
        .reply_ip                (reply_ip),
        .reply_port              (reply_port),
        .reply_source_ip         (reply_source_ip),
        .reply_sent              (reply_sent),
        .soft_reset_request      (soft_reset_request),
        .count_requests_executed (requests_executed),
        .count_requests_replayed (requests_replayed),
        .count_requests_stale    (requests_stale),
        .clk_proc                (clk_proc),
        .rst_proc                (rst_proc),
        .reg_addr                (reg_addr),
        .reg_wr                  (reg_wr),
        .reg_rd                  (reg_rd),
        .reg_wdata               (reg_wdata),
        .reg_rdata               (reg_rdata),
        .reg_err                 (reg_err),
        .reg_ack                 (reg_ack),
        .datagram_status         (datagram_status),
        .time_high               (time_high)
    );

    // =======================================================================
    // Transmit path, clk_tx
    // =======================================================================
    wire       tx_frames;
    wire       tx_datagram_errors;

    eth_mac_tx u_mac_tx (
        .clk_tx                (clk_tx),
        .rst_tx                (rst_tx),
        .board_mac             (tx_board_mac),
        .board_ip              (tx_board_ip),
        .dest_mac              (tx_dest_mac),
        .dest_ip               (tx_dest_ip),
        .dest_port             (tx_dest_port),
        .data_port             (tx_data_port),
        .config_valid          (tx_config_valid),
        .dgram_valid           (dgram_valid),
        .dgram_length          (dgram_length),
        .dgram_data            (dgram_data),
        .dgram_last            (dgram_last),
        .dgram_ready           (dgram_ready),
        .reply_valid           (reply_valid),
        .reply_length          (reply_length),
        .reply_data            (reply_data),
        .reply_last            (reply_last),
        .reply_ready           (reply_ready),
        .reply_mac             (reply_mac),
        .reply_ip              (reply_ip),
        .reply_port            (reply_port),
        .reply_source_ip       (reply_source_ip),
        .reply_sent            (reply_sent),
        .arp_valid             (arp_valid),
        .arp_mac               (arp_mac),
        .arp_ip                (arp_ip),
        .arp_sent              (arp_sent),
        .tx_data               (tx_data),
        .tx_en                 (tx_en),
        .count_frames          (tx_frames),
        .count_datagram_errors (tx_datagram_errors)
    );

    // =======================================================================
    // Counter events to clk_proc
    // =======================================================================
    // Each event is at least a minimum frame apart, far longer than the
    // toggle crossing needs.
    wire [6:0] rx_events_proc;
    wire [4:0] tx_events_proc;

    eth_event_sync #(.WIDTH(7)) u_rx_events (
        .src_clk   (clk_rx),
        .src_rst   (rst_rx),
        .src_pulse ({requests_rejected, requests_dropped, arp_requests, rx_header_errors,
                     rx_dropped, rx_fcs_errors, rx_frames}),
        .dst_clk   (clk_proc),
        .dst_rst   (rst_proc),
        .dst_pulse (rx_events_proc)
    );

    eth_event_sync #(.WIDTH(5)) u_tx_events (
        .src_clk   (clk_tx),
        .src_rst   (rst_tx),
        .src_pulse ({requests_stale, tx_datagram_errors, tx_frames, requests_replayed,
                     requests_executed}),
        .dst_clk   (clk_proc),
        .dst_rst   (rst_proc),
        .dst_pulse (tx_events_proc)
    );

    assign count_rx_frames          = rx_events_proc[0];
    assign count_rx_fcs_errors      = rx_events_proc[1];
    assign count_rx_dropped         = rx_events_proc[2];
    assign count_rx_header_errors   = rx_events_proc[3];
    assign count_arp_requests       = rx_events_proc[4];
    assign count_requests_dropped   = rx_events_proc[5];
    assign count_requests_rejected  = rx_events_proc[6];
    assign count_requests_stale     = tx_events_proc[4];
    assign count_requests_executed  = tx_events_proc[0];
    assign count_requests_replayed  = tx_events_proc[1];
    assign count_tx_frames          = tx_events_proc[2];
    assign count_tx_datagram_errors = tx_events_proc[3];

endmodule
