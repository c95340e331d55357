// ===========================================================================
// eth_mac_tx.v
// Transmit MAC: arbitration, IPv4/UDP and ARP framing
// ===========================================================================

module eth_mac_tx (
    input  wire        clk_tx,
    input  wire        rst_tx,

    input  wire [47:0] board_mac,
    input  wire [31:0] board_ip,
    input  wire [47:0] dest_mac,
    input  wire [31:0] dest_ip,
    input  wire [15:0] dest_port,
    input  wire [15:0] data_port,
    input  wire        config_valid,

    input  wire        dgram_valid,
    input  wire [10:0] dgram_length,
    input  wire [7:0]  dgram_data,
    input  wire        dgram_last,
    output wire        dgram_ready,

    input  wire        reply_valid,
    input  wire [10:0] reply_length,
    input  wire [7:0]  reply_data,
    input  wire        reply_last,
    output wire        reply_ready,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [15:0] reply_port,
    input  wire [31:0] reply_source_ip,
    output reg         reply_sent,

    input  wire        arp_valid,
    input  wire [47:0] arp_mac,
    input  wire [31:0] arp_ip,
    output reg         arp_sent,

    output reg  [7:0]  tx_data,
    output reg         tx_en,

    output reg         count_frames,
    output reg         count_datagram_errors
);

    localparam [15:0] REGISTER_PORT = 16'h4D46;
    localparam [10:0] MAX_PAYLOAD   = 11'd1472;
    localparam [5:0]  MIN_BODY      = 6'd60;
    localparam [10:0] HEADER_BYTES  = 11'd42;
    localparam [10:0] GAP_BYTES     = 11'd12;

    localparam [3:0] S_IDLE     = 4'd0,
                     S_LOAD     = 4'd1,
                     S_PREAMBLE = 4'd2,
                     S_HEADER   = 4'd3,
                     S_PAYLOAD  = 4'd4,
                     S_PAD      = 4'd5,
                     S_FCS      = 4'd6,
                     S_DRAIN    = 4'd7,
                     S_GAP      = 4'd8;

    localparam [1:0] K_DATA  = 2'd0,
                     K_REPLY = 2'd1,
                     K_ARP   = 2'd2;

    localparam [1:0] T_IDLE     = 2'd0,
                     T_PREAMBLE = 2'd1,
                     T_BODY     = 2'd2,
                     T_FCS      = 2'd3;

    reg [3:0]   state;
    reg [1:0]   kind;
    reg         length_fits;
    reg [10:0]  count;
    reg [5:0]   position;
    reg [335:0] header;
    reg [10:0]  remaining;
    reg         final_byte;
    reg         payload_error;
    reg         last_seen;
    reg [15:0]  identification;

    // -----------------------------------------------------------------------
    // Source selection
    // -----------------------------------------------------------------------
    // A source is taken from in S_PAYLOAD until an error, and in S_DRAIN.
    // The ready outputs come from a register per source that is set and
    // cleared with the state, to keep the state decode off the paths that
    // the ready starts in the event buffer and the register protocol.
    wire       source_valid = kind == K_REPLY ? reply_valid : dgram_valid;
    wire [7:0] source_data  = kind == K_REPLY ? reply_data  : dgram_data;
    wire       source_last  = kind == K_REPLY ? reply_last  : dgram_last;

    reg        taking_data;
    reg        taking_reply;
    wire [1:0] taking_kind = {kind == K_REPLY, kind == K_DATA};

    wire taking  = taking_data || taking_reply;
    wire consume = taking && source_valid;

    assign reply_ready = taking_reply;
    assign dgram_ready = taking_data;

    // -----------------------------------------------------------------------
    // Header images
    // -----------------------------------------------------------------------
    // The IPv4 checksum field is left zero here and filled in during the
    // preamble. DF is set and the identification counts IPv4 frames. A reply
    // leaves from the address its request was sent to, so a request that
    // changes BOARD_IP is still answered from the old one.
    wire        pick_reply   = reply_valid;
    wire        pick_arp     = !reply_valid && arp_valid;
    wire [10:0] offered      = pick_reply ? reply_length : dgram_length;
    wire        offered_fits = offered != 11'd0 && offered <= MAX_PAYLOAD;

    // The header register takes its load and shift enables and its source
    // choices from flags set with the state and the kind, because they
    // reach all 336 bits.
    reg         header_load;
    reg         header_patch;
    reg         header_shift;
    reg         use_arp;
    reg         use_reply;

    wire [10:0] length    = use_reply ? reply_length    : dgram_length;
    wire [47:0] to_mac    = use_reply ? reply_mac       : dest_mac;
    wire [31:0] to_ip     = use_reply ? reply_ip        : dest_ip;
    wire [31:0] from_ip   = use_reply ? reply_source_ip : board_ip;
    wire [15:0] from_port = use_reply ? REGISTER_PORT   : data_port;
    wire [15:0] to_port   = use_reply ? reply_port      : dest_port;

    wire [335:0] udp_header = {
        to_mac, board_mac, 16'h0800,
        8'h45, 8'h00, 5'd0, length + 11'd28, identification, 16'h4000,
        8'd64, 8'd17, 16'h0000, from_ip, to_ip,
        from_port, to_port, 5'd0, length + 11'd8, 16'h0000
    };

    wire [335:0] arp_header = {
        arp_mac, board_mac, 16'h0806,
        16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
        board_mac, board_ip, arp_mac, arp_ip
    };

    // -----------------------------------------------------------------------
    // IPv4 header checksum
    // -----------------------------------------------------------------------
    // Six registered adder stages run on the static header during the
    // preamble, and the result is patched in on its last byte.
    wire [15:0] word_version  = header[223:208];
    wire [15:0] word_length   = header[207:192];
    wire [15:0] word_ident    = header[191:176];
    wire [15:0] word_flags    = header[175:160];
    wire [15:0] word_protocol = header[159:144];
    wire [15:0] word_source_h = header[127:112];
    wire [15:0] word_source_l = header[111:96];
    wire [15:0] word_dest_h   = header[95:80];
    wire [15:0] word_dest_l   = header[79:64];

    reg [16:0] sum_a, sum_b, sum_c, sum_d;
    reg [15:0] sum_e;
    reg [17:0] sum_ab, sum_cd;
    reg [15:0] sum_e2;
    reg [18:0] sum_abcd;
    reg [15:0] sum_e3;
    reg [19:0] sum_all;
    reg [16:0] fold_once;
    reg [15:0] fold_twice;

    always @(posedge clk_tx) begin
        sum_a      <= word_version + word_length;
        sum_b      <= word_ident + word_flags;
        sum_c      <= word_protocol + word_source_h;
        sum_d      <= word_source_l + word_dest_h;
        sum_e      <= word_dest_l;
        sum_ab     <= sum_a + sum_b;
        sum_cd     <= sum_c + sum_d;
        sum_e2     <= sum_e;
        sum_abcd   <= sum_ab + sum_cd;
        sum_e3     <= sum_e2;
        sum_all    <= {1'b0, sum_abcd} + {4'd0, sum_e3};
        fold_once  <= {1'b0, sum_all[15:0]} + {13'd0, sum_all[19:16]};
        fold_twice <= fold_once[15:0] + {15'd0, fold_once[16]};
    end

    // -----------------------------------------------------------------------
    // Frame sequencer, stage 1
    // -----------------------------------------------------------------------
    reg [1:0] s1_type;
    reg [7:0] s1_data;
    reg       s1_final;
    reg       s1_error;
    reg [1:0] s1_kind;
    reg       drain_error;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            state          <= S_IDLE;
            kind           <= K_DATA;
            length_fits    <= 1'b0;
            count          <= 11'd0;
            position       <= 6'd0;
            remaining      <= 11'd0;
            final_byte     <= 1'b0;
            payload_error  <= 1'b0;
            last_seen      <= 1'b0;
            identification <= 16'd0;
            taking_data    <= 1'b0;
            taking_reply   <= 1'b0;
            header_load    <= 1'b0;
            header_patch   <= 1'b0;
            header_shift   <= 1'b0;
            use_arp        <= 1'b0;
            use_reply      <= 1'b0;
            s1_type        <= T_IDLE;
            s1_data        <= 8'h00;
            s1_final       <= 1'b0;
            s1_error       <= 1'b0;
            s1_kind        <= K_DATA;
            drain_error    <= 1'b0;
        end else begin
            s1_type     <= T_IDLE;
            s1_data     <= 8'h00;
            s1_final    <= 1'b0;
            drain_error <= 1'b0;
            s1_kind     <= kind;
            s1_error    <= payload_error;

            case (state)
                // The choice is registered here and the header loaded from
                // it a cycle later, which keeps the source multiplexers off
                // the 336-bit load enable.
                S_IDLE: begin
                    count         <= 11'd0;
                    position      <= 6'd0;
                    payload_error <= 1'b0;
                    last_seen     <= 1'b0;
                    length_fits   <= offered_fits;
                    if (config_valid && (reply_valid || arp_valid || dgram_valid)) begin
                        kind        <= pick_reply ? K_REPLY : pick_arp ? K_ARP : K_DATA;
                        use_reply   <= pick_reply;
                        use_arp     <= pick_arp;
                        header_load <= pick_arp || offered_fits;
                        state       <= S_LOAD;
                    end
                end

                S_LOAD: begin
                    header_load <= 1'b0;
                    if (kind == K_ARP) begin
                        state <= S_PREAMBLE;
                    end else if (length_fits) begin
                        remaining      <= length;
                        identification <= identification + 1'b1;
                        state          <= S_PREAMBLE;
                    end else begin
                        state       <= S_DRAIN;
                        drain_error <= 1'b1;
                        {taking_reply, taking_data} <= taking_kind;
                    end
                end

                S_PREAMBLE: begin
                    s1_type      <= T_PREAMBLE;
                    s1_data      <= count == 11'd7 ? 8'hD5 : 8'h55;
                    count        <= count + 1'b1;
                    header_patch <= count == 11'd6 && !use_arp;
                    if (count == 11'd7) begin
                        count        <= 11'd0;
                        state        <= S_HEADER;
                        header_shift <= 1'b1;
                    end
                end

                S_HEADER: begin
                    s1_type  <= T_BODY;
                    s1_data  <= header[335:328];
                    position <= position + 1'b1;
                    count    <= count + 1'b1;
                    if (count == HEADER_BYTES - 1'b1) begin
                        count        <= 11'd0;
                        final_byte   <= remaining == 11'd1;
                        state        <= kind == K_ARP ? S_PAD : S_PAYLOAD;
                        header_shift <= 1'b0;
                        {taking_reply, taking_data} <= taking_kind;
                    end
                end

                S_PAYLOAD: begin
                    s1_type    <= T_BODY;
                    remaining  <= remaining - 1'b1;
                    final_byte <= remaining == 11'd2;
                    if (position != 6'd63)
                        position <= position + 1'b1;

                    if (!payload_error) begin
                        if (!source_valid) begin
                            payload_error <= 1'b1;
                        end else begin
                            s1_data <= source_data;
                            if (source_last)
                                last_seen <= 1'b1;
                            if (source_last != final_byte)
                                payload_error <= 1'b1;
                        end
                    end

                    if (final_byte)
                        state <= position < MIN_BODY - 1'b1 ? S_PAD : S_FCS;

                    // Last byte, or an error found above
                    if (final_byte || !source_valid || source_last) begin
                        taking_data  <= 1'b0;
                        taking_reply <= 1'b0;
                    end
                end

                S_PAD: begin
                    s1_type  <= T_BODY;
                    position <= position + 1'b1;
                    if (position == MIN_BODY - 1'b1)
                        state <= S_FCS;
                end

                S_FCS: begin
                    s1_type <= T_FCS;
                    count   <= count + 1'b1;
                    if (count == 11'd3) begin
                        s1_final <= 1'b1;
                        count    <= 11'd0;
                        state    <= payload_error && !last_seen ? S_DRAIN : S_GAP;
                        if (payload_error && !last_seen)
                            {taking_reply, taking_data} <= taking_kind;
                    end
                end

                S_DRAIN: begin
                    if (consume && source_last) begin
                        state        <= S_GAP;
                        taking_data  <= 1'b0;
                        taking_reply <= 1'b0;
                    end
                end

                default: begin
                    count <= count + 1'b1;
                    if (count == GAP_BYTES - 1'b1)
                        state <= S_IDLE;
                end
            endcase
        end
    end

    // Header register
    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx)
            header <= 336'd0;
        else if (header_load)
            header <= use_arp ? arp_header : udp_header;
        else if (header_shift)
            header <= {header[327:0], 8'h00};
        else if (header_patch)
            header[143:128] <= ~fold_twice;
    end

    // -----------------------------------------------------------------------
    // Output and FCS, stage 2
    // -----------------------------------------------------------------------
    // A datagram that broke off or overran its length still goes out at its
    // stated length, with the first FCS byte inverted in bit 0 so that every
    // receiver drops it.
    reg  [31:0] crc;
    reg  [1:0]  fcs_count;
    reg         s2_final;
    reg  [1:0]  s2_kind;
    wire [31:0] crc_next;

    eth_crc32 u_crc (.crc(crc), .data(s1_data), .crc_next(crc_next));

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            crc                   <= 32'hFFFFFFFF;
            tx_data               <= 8'h00;
            tx_en                 <= 1'b0;
            fcs_count             <= 2'd0;
            s2_final              <= 1'b0;
            s2_kind               <= K_DATA;
            reply_sent            <= 1'b0;
            arp_sent              <= 1'b0;
            count_frames          <= 1'b0;
            count_datagram_errors <= 1'b0;
        end else begin
            s2_final              <= s1_type == T_FCS && s1_final;
            s2_kind               <= s1_kind;
            reply_sent            <= s2_final && s2_kind == K_REPLY;
            arp_sent              <= s2_final && s2_kind == K_ARP;
            count_frames          <= s2_final;
            count_datagram_errors <= drain_error || (s1_type == T_FCS && s1_final && s1_error);

            case (s1_type)
                T_PREAMBLE: begin
                    tx_en     <= 1'b1;
                    tx_data   <= s1_data;
                    crc       <= 32'hFFFFFFFF;
                    fcs_count <= 2'd0;
                end
                T_BODY: begin
                    tx_en   <= 1'b1;
                    tx_data <= s1_data;
                    crc     <= crc_next;
                end
                T_FCS: begin
                    tx_en     <= 1'b1;
                    tx_data   <= ~crc[7:0] ^ {7'd0, s1_error && fcs_count == 2'd0};
                    crc       <= {8'h00, crc[31:8]};
                    fcs_count <= fcs_count + 1'b1;
                end
                default: begin
                    tx_en   <= 1'b0;
                    tx_data <= 8'h00;
                end
            endcase
        end
    end

endmodule
