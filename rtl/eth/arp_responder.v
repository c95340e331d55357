// ===========================================================================
// arp_responder.v
// ARP request recognition and reply hand-over
// ===========================================================================

module arp_responder (
    input  wire        clk_rx,
    input  wire        rst_rx,

    input  wire        frame_valid,
    input  wire [7:0]  frame_data,
    input  wire [10:0] frame_index,
    input  wire        frame_end,
    input  wire        frame_good,

    input  wire [31:0] board_ip,

    input  wire        clk_tx,
    input  wire        rst_tx,

    output wire        arp_valid,
    output reg  [47:0] arp_mac,
    output reg  [31:0] arp_ip,
    input  wire        arp_sent,

    output wire        for_board,
    output reg         count_requests
);

    // -----------------------------------------------------------------------
    // Request parsing
    // -----------------------------------------------------------------------
    // Bytes 12 to 21 must read 0806 0001 0800 06 04 0001: an Ethernet and
    // IPv4 request. Positions and the expected byte are decoded a cycle
    // ahead, as the stream passes through one register. The low five bits
    // are decoded apart from the test of the high six, which keeps the
    // decode two levels deep.
    reg [7:0] expected;
    reg       checked;

    wire head = frame_index[10:5] == 6'd0;

    always @(*) begin
        checked  = frame_valid && head;
        expected = 8'h00;
        case (frame_index[4:0])
            5'd12:   expected = 8'h08;
            5'd13:   expected = 8'h06;
            5'd14:   expected = 8'h00;
            5'd15:   expected = 8'h01;
            5'd16:   expected = 8'h08;
            5'd17:   expected = 8'h00;
            5'd18:   expected = 8'h06;
            5'd19:   expected = 8'h04;
            5'd20:   expected = 8'h00;
            5'd21:   expected = 8'h01;
            default: checked  = 1'b0;
        endcase
    end

    reg [7:0]  byte_data;
    reg [7:0]  byte_expected;
    reg        byte_end;
    reg        byte_good;
    reg        at_start;
    reg        at_check;
    reg        at_sender_mac;
    reg        at_sender_ip;
    reg        at_target_ip;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            byte_data     <= 8'h00;
            byte_expected <= 8'h00;
            byte_end      <= 1'b0;
            byte_good     <= 1'b0;
            at_start      <= 1'b0;
            at_check      <= 1'b0;
            at_sender_mac <= 1'b0;
            at_sender_ip  <= 1'b0;
            at_target_ip  <= 1'b0;
        end else begin
            byte_data     <= frame_data;
            byte_expected <= expected;
            byte_end      <= frame_end;
            byte_good     <= frame_good;
            at_start      <= frame_valid && frame_index == 11'd0;
            at_check      <= checked;
            at_sender_mac <= frame_valid && frame_index >= 11'd22 && frame_index <= 11'd27;
            at_sender_ip  <= frame_valid && frame_index >= 11'd28 && frame_index <= 11'd31;
            at_target_ip  <= frame_valid && frame_index >= 11'd38 && frame_index <= 11'd41;
        end
    end

    reg        is_request;
    reg [47:0] sender_mac;
    reg [31:0] sender_ip;
    reg [31:0] target_ip;
    reg        target_match;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            is_request   <= 1'b0;
            sender_mac   <= 48'd0;
            sender_ip    <= 32'd0;
            target_ip    <= 32'd0;
            target_match <= 1'b0;
        end else begin
            if (at_start)
                is_request <= 1'b1;
            else if (at_check && byte_data != byte_expected)
                is_request <= 1'b0;

            if (at_sender_mac)
                sender_mac <= {sender_mac[39:0], byte_data};
            if (at_sender_ip)
                sender_ip <= {sender_ip[23:0], byte_data};
            if (at_target_ip)
                target_ip <= {target_ip[23:0], byte_data};

            // The target address is complete long before the frame ends
            target_match <= target_ip == board_ip;
        end
    end

    assign for_board = is_request && target_match;

    // -----------------------------------------------------------------------
    // Hand-over to clk_tx
    // -----------------------------------------------------------------------
    // One reply is held at a time. A request that arrives while one is held
    // is ignored, and the host asks again. The held address has no reset, so
    // a receive reset cannot change it under a copy in clk_tx.
    reg  [47:0] held_mac;
    reg  [31:0] held_ip;
    wire        free;
    wire        take = byte_end && byte_good && for_board;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx)
            count_requests <= 1'b0;
        else
            count_requests <= take;
    end

    always @(posedge clk_rx) begin
        if (take && free) begin
            held_mac <= sender_mac;
            held_ip  <= sender_ip;
        end
    end

    wire start_at_tx;

    // verilator lint_off PINCONNECTEMPTY
    eth_handshake u_handshake (
        .src_clk   (clk_rx),
        .src_rst   (rst_rx),
        .src_start (take),
        .src_free  (free),
        .src_done  (),
        .dst_clk   (clk_tx),
        .dst_rst   (rst_tx),
        .dst_start (start_at_tx),
        .dst_busy  (arp_valid),
        .dst_done  (arp_sent)
    );
    // verilator lint_on PINCONNECTEMPTY

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            arp_mac <= 48'd0;
            arp_ip  <= 32'd0;
        end else if (start_at_tx) begin
            arp_mac <= held_mac;
            arp_ip  <= held_ip;
        end
    end

endmodule
