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
    output reg         datagram_good,
    output reg  [10:0] payload_length,
    output reg  [47:0] source_mac,
    output reg  [31:0] source_ip,
    output reg  [15:0] source_port,
    output reg  [31:0] target_ip,

    output reg         count_header_errors
);

    localparam [15:0] REGISTER_PORT = 16'h4D46;
    localparam [10:0] PAYLOAD_START = 11'd42;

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
        end else if (frame_valid) begin
            frame_bytes <= frame_index + 1'b1;

            case (frame_index)
                11'd0: begin
                    is_ipv4     <= 1'b1;
                    version_ok  <= 1'b1;
                    fragment_ok <= 1'b1;
                    is_udp      <= 1'b1;
                    sum         <= 20'd0;
                end
                11'd6, 11'd7, 11'd8, 11'd9, 11'd10, 11'd11:
                    source_mac <= {source_mac[39:0], frame_data};
                11'd12: if (frame_data != 8'h08) is_ipv4 <= 1'b0;
                11'd13: if (frame_data != 8'h00) is_ipv4 <= 1'b0;
                11'd14: if (frame_data != 8'h45) version_ok <= 1'b0;
                11'd16: total_length[15:8] <= frame_data;
                11'd17: total_length[7:0]  <= frame_data;
                11'd20: if (frame_data[5:0] != 6'd0) fragment_ok <= 1'b0;
                11'd21: if (frame_data != 8'h00) fragment_ok <= 1'b0;
                11'd23: if (frame_data != 8'd17) is_udp <= 1'b0;
                11'd26, 11'd27, 11'd28, 11'd29:
                    source_ip <= {source_ip[23:0], frame_data};
                11'd30, 11'd31, 11'd32, 11'd33:
                    target_ip <= {target_ip[23:0], frame_data};
                11'd34: source_port[15:8] <= frame_data;
                11'd35: source_port[7:0]  <= frame_data;
                11'd36: destination_port[15:8] <= frame_data;
                11'd37: destination_port[7:0]  <= frame_data;
                11'd38: udp_length[15:8] <= frame_data;
                11'd39: udp_length[7:0]  <= frame_data;
                default: ;
            endcase

            // Header checksum over bytes 14 to 33
            if (frame_index >= 11'd14 && frame_index <= 11'd33) begin
                if (frame_index[0])
                    sum <= sum + {4'd0, high_byte, frame_data};
                else
                    high_byte <= frame_data;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Header verdict
    // -----------------------------------------------------------------------
    // The checksum folds in two registered steps, ready long before the
    // payload starts at byte 42.
    reg [16:0] folded;
    reg        checksum_ok;
    reg        length_ok;
    reg        addressed;

    wire [15:0] ip_payload = total_length - 16'd20;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            folded      <= 17'd0;
            checksum_ok <= 1'b0;
            length_ok   <= 1'b0;
            addressed   <= 1'b0;
        end else begin
            folded      <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
            checksum_ok <= folded[15:0] + {15'd0, folded[16]} == 16'hFFFF;
            length_ok   <= total_length >= 16'd28 && udp_length == ip_payload;
            addressed   <= target_ip == board_ip && destination_port == REGISTER_PORT;
        end
    end

    wire header_ok = version_ok && fragment_ok && checksum_ok && length_ok;
    wire accepted  = is_ipv4 && is_udp && addressed && header_ok;

    // The frame must hold the whole IP datagram, padding may follow it.
    wire fits = {5'd0, frame_bytes} >= total_length + 16'd14;

    // -----------------------------------------------------------------------
    // Payload and verdict
    // -----------------------------------------------------------------------
    wire [15:0] payload_end = udp_length + 16'd34;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            payload_valid       <= 1'b0;
            payload_data        <= 8'h00;
            payload_index       <= 11'd0;
            datagram_end        <= 1'b0;
            datagram_good       <= 1'b0;
            payload_length      <= 11'd0;
            count_header_errors <= 1'b0;
        end else begin
            payload_valid       <= 1'b0;
            datagram_end        <= 1'b0;
            datagram_good       <= 1'b0;
            count_header_errors <= 1'b0;

            if (frame_valid && frame_index >= PAYLOAD_START && {5'd0, frame_index} < payload_end
                && accepted) begin
                payload_valid <= 1'b1;
                payload_data  <= frame_data;
                payload_index <= frame_index - PAYLOAD_START;
            end

            if (frame_end && frame_good && is_ipv4 && frame_bytes >= PAYLOAD_START) begin
                if (accepted && fits) begin
                    datagram_end   <= 1'b1;
                    datagram_good  <= 1'b1;
                    payload_length <= udp_length[10:0] - 11'd8;
                end else if (target_ip == board_ip && !(header_ok && fits)) begin
                    count_header_errors <= 1'b1;
                end
            end
        end
    end

endmodule
