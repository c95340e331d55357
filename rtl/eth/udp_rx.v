// ===========================================================================
// udp_rx.v
// IPv4 and UDP receive checks for the register port
// ===========================================================================

module udp_rx (
    input  wire        clk_rx,
    input  wire        rst_rx,

    input  wire        frame_valid,
    input  wire [7:0]  frame_data,
    input  wire [10:0] frame_index,
    input  wire        frame_end,
    input  wire        frame_good,

    input  wire [31:0] board_ip,

    output reg         payload_valid,
    output reg  [7:0]  payload_data,
    output reg  [10:0] payload_index,
    output reg         datagram_end,
    output reg  [10:0] payload_length,
    output reg  [47:0] source_mac,
    output reg  [31:0] source_ip,
    output reg  [15:0] source_port,
    output reg  [31:0] target_ip,
    output wire        for_board,

    output reg         count_header_errors
);

    localparam [15:0] REGISTER_PORT = 16'h4D46;
    localparam [10:0] PAYLOAD_START = 11'd42;

    // -----------------------------------------------------------------------
    // Byte positions
    // -----------------------------------------------------------------------
    // The stream is delayed one cycle here and each field's position decoded
    // from the index on the way in, so no field register waits on an index
    // compare.
    reg        byte_valid;
    reg [7:0]  byte_data;
    reg [10:0] byte_index;
    reg        byte_end;
    reg        byte_good;

    reg at_start;
    reg at_source_mac;
    reg at_type_high;
    reg at_type_low;
    reg at_version;
    reg at_length_high;
    reg at_length_low;
    reg at_flags;
    reg at_offset;
    reg at_protocol;
    reg at_source_ip;
    reg at_target_ip;
    reg at_source_port_high;
    reg at_source_port_low;
    reg at_port_high;
    reg at_port_low;
    reg at_udp_length_high;
    reg at_udp_length_low;
    reg at_sum;
    reg at_payload_start;

    wire [10:0] i = frame_index;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            byte_valid          <= 1'b0;
            byte_data           <= 8'h00;
            byte_index          <= 11'd0;
            byte_end            <= 1'b0;
            byte_good           <= 1'b0;
            at_start            <= 1'b0;
            at_source_mac       <= 1'b0;
            at_type_high        <= 1'b0;
            at_type_low         <= 1'b0;
            at_version          <= 1'b0;
            at_length_high      <= 1'b0;
            at_length_low       <= 1'b0;
            at_flags            <= 1'b0;
            at_offset           <= 1'b0;
            at_protocol         <= 1'b0;
            at_source_ip        <= 1'b0;
            at_target_ip        <= 1'b0;
            at_source_port_high <= 1'b0;
            at_source_port_low  <= 1'b0;
            at_port_high        <= 1'b0;
            at_port_low         <= 1'b0;
            at_udp_length_high  <= 1'b0;
            at_udp_length_low   <= 1'b0;
            at_sum              <= 1'b0;
            at_payload_start    <= 1'b0;
        end else begin
            byte_valid          <= frame_valid;
            byte_data           <= frame_data;
            byte_index          <= frame_index;
            byte_end            <= frame_end;
            byte_good           <= frame_good;
            at_start            <= frame_valid && i == 11'd0;
            at_source_mac       <= frame_valid && i >= 11'd6 && i <= 11'd11;
            at_type_high        <= frame_valid && i == 11'd12;
            at_type_low         <= frame_valid && i == 11'd13;
            at_version          <= frame_valid && i == 11'd14;
            at_length_high      <= frame_valid && i == 11'd16;
            at_length_low       <= frame_valid && i == 11'd17;
            at_flags            <= frame_valid && i == 11'd20;
            at_offset           <= frame_valid && i == 11'd21;
            at_protocol         <= frame_valid && i == 11'd23;
            at_source_ip        <= frame_valid && i >= 11'd26 && i <= 11'd29;
            at_target_ip        <= frame_valid && i >= 11'd30 && i <= 11'd33;
            at_source_port_high <= frame_valid && i == 11'd34;
            at_source_port_low  <= frame_valid && i == 11'd35;
            at_port_high        <= frame_valid && i == 11'd36;
            at_port_low         <= frame_valid && i == 11'd37;
            at_udp_length_high  <= frame_valid && i == 11'd38;
            at_udp_length_low   <= frame_valid && i == 11'd39;
            at_sum              <= frame_valid && i >= 11'd14 && i <= 11'd33;
            at_payload_start    <= frame_valid && i == PAYLOAD_START - 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Field capture
    // -----------------------------------------------------------------------
    reg        is_ipv4;
    reg        version_ok;
    reg        fragment_ok;
    reg        is_udp;
    reg [15:0] total_length;
    reg [15:0] destination_port;
    reg [15:0] udp_length;
    reg [7:0]  high_byte;
    reg [19:0] sum;
    reg [10:0] frame_bytes;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            is_ipv4          <= 1'b0;
            version_ok       <= 1'b0;
            fragment_ok      <= 1'b0;
            is_udp           <= 1'b0;
            total_length     <= 16'd0;
            target_ip        <= 32'd0;
            destination_port <= 16'd0;
            udp_length       <= 16'd0;
            high_byte        <= 8'h00;
            sum              <= 20'd0;
            frame_bytes      <= 11'd0;
            source_mac       <= 48'd0;
            source_ip        <= 32'd0;
            source_port      <= 16'd0;
        end else begin
            if (byte_valid)
                frame_bytes <= byte_index + 1'b1;

            if (at_start) begin
                is_ipv4     <= 1'b1;
                version_ok  <= 1'b1;
                fragment_ok <= 1'b1;
                is_udp      <= 1'b1;
                sum         <= 20'd0;
            end

            if (at_source_mac)
                source_mac <= {source_mac[39:0], byte_data};
            if (at_type_high && byte_data != 8'h08)
                is_ipv4 <= 1'b0;
            if (at_type_low && byte_data != 8'h00)
                is_ipv4 <= 1'b0;
            if (at_version && byte_data != 8'h45)
                version_ok <= 1'b0;
            if (at_length_high)
                total_length[15:8] <= byte_data;
            if (at_length_low)
                total_length[7:0] <= byte_data;
            if (at_flags && byte_data[5:0] != 6'd0)
                fragment_ok <= 1'b0;
            if (at_offset && byte_data != 8'h00)
                fragment_ok <= 1'b0;
            if (at_protocol && byte_data != 8'd17)
                is_udp <= 1'b0;
            if (at_source_ip)
                source_ip <= {source_ip[23:0], byte_data};
            if (at_target_ip)
                target_ip <= {target_ip[23:0], byte_data};
            if (at_source_port_high)
                source_port[15:8] <= byte_data;
            if (at_source_port_low)
                source_port[7:0] <= byte_data;
            if (at_port_high)
                destination_port[15:8] <= byte_data;
            if (at_port_low)
                destination_port[7:0] <= byte_data;
            if (at_udp_length_high)
                udp_length[15:8] <= byte_data;
            if (at_udp_length_low)
                udp_length[7:0] <= byte_data;

            // Header checksum over bytes 14 to 33, odd bytes close a word
            if (at_sum) begin
                if (byte_index[0])
                    sum <= sum + {4'd0, high_byte, byte_data};
                else
                    high_byte <= byte_data;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Header verdict
    // -----------------------------------------------------------------------
    // Each check takes two or three registered steps. The last field, the
    // UDP length, is in at byte 39, so every check is ready by byte 42.
    reg [16:0] folded;
    reg [15:0] folded_twice;
    reg        checksum_ok;
    reg [15:0] ip_payload;
    reg        long_enough;
    reg        length_ok;
    reg        ip_match;
    reg        port_match;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            folded       <= 17'd0;
            folded_twice <= 16'd0;
            checksum_ok  <= 1'b0;
            ip_payload   <= 16'd0;
            long_enough  <= 1'b0;
            length_ok    <= 1'b0;
            ip_match     <= 1'b0;
            port_match   <= 1'b0;
        end else begin
            folded       <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
            folded_twice <= folded[15:0] + {15'd0, folded[16]};
            checksum_ok  <= folded_twice == 16'hFFFF;
            ip_payload   <= total_length - 16'd20;
            long_enough  <= total_length >= 16'd28;
            length_ok    <= long_enough && udp_length == ip_payload;
            ip_match     <= target_ip == board_ip;
            port_match   <= destination_port == REGISTER_PORT;
        end
    end

    wire header_ok = version_ok && fragment_ok && checksum_ok && length_ok;
    wire accepted  = is_ipv4 && is_udp && ip_match && port_match && header_ok;

    assign for_board = is_ipv4 && ip_match;

    // -----------------------------------------------------------------------
    // Payload
    // -----------------------------------------------------------------------
    // A down-counter loaded at byte 41 marks the payload, so padding after
    // the datagram is never passed on.
    reg        in_payload;
    reg [10:0] payload_left;
    reg [10:0] payload_count;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            in_payload    <= 1'b0;
            payload_left  <= 11'd0;
            payload_count <= 11'd0;
            payload_valid <= 1'b0;
            payload_data  <= 8'h00;
            payload_index <= 11'd0;
        end else begin
            payload_valid <= 1'b0;
            if (at_payload_start) begin
                in_payload    <= 1'b1;
                payload_left  <= udp_length[10:0] - 11'd8;
                payload_count <= 11'd0;
            end else if (at_start) begin
                in_payload <= 1'b0;
            end else if (byte_valid && in_payload && payload_left != 11'd0) begin
                payload_left  <= payload_left - 1'b1;
                payload_count <= payload_count + 1'b1;
                payload_valid <= accepted;
                payload_data  <= byte_data;
                payload_index <= payload_count;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------------
    // The verdict comes one cycle after the frame's end, so that the frame
    // length check can be registered first. The frame must hold the whole IP
    // datagram, padding may follow it. Every IPv4 frame to the board's address
    // that is not a whole register datagram counts as a header error.
    reg fits;
    reg ended;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            fits                <= 1'b0;
            ended               <= 1'b0;
            datagram_end        <= 1'b0;
            payload_length      <= 11'd0;
            count_header_errors <= 1'b0;
        end else begin
            fits  <= {6'd0, frame_bytes} >= {1'b0, total_length} + 17'd14;
            ended <= byte_end && byte_good && for_board;

            // Valid from byte 40 to the end of the frame
            payload_length <= udp_length[10:0] - 11'd8;

            datagram_end        <= ended && accepted && fits;
            count_header_errors <= ended && !(accepted && fits);
        end
    end

endmodule
