// ===========================================================================
// eth_mac_rx.v
// Receive MAC: framing, FCS check, address filter
// ===========================================================================

module eth_mac_rx (
    input  wire        clk_rx,
    input  wire        rst_rx,

    input  wire [7:0]  rx_data,
    input  wire        rx_dv,
    input  wire        rx_er,

    input  wire [47:0] board_mac,
    input  wire        config_valid,
    input  wire        frame_wanted,

    output reg         frame_valid,
    output reg  [7:0]  frame_data,
    output reg  [10:0] frame_index,
    output reg         frame_end,
    output reg         frame_good,

    output reg         count_frames,
    output reg         count_fcs_errors,
    output reg         count_dropped
);

    localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam [10:0] MIN_FRAME   = 11'd64;
    localparam [10:0] MAX_FRAME   = 11'd1518;

    localparam [1:0] S_IDLE     = 2'd0,
                     S_PREAMBLE = 2'd1,
                     S_DATA     = 2'd2,
                     S_DISCARD  = 2'd3;

    reg [1:0]  state;
    reg [31:0] crc;
    reg [10:0] length;
    reg        too_long;
    reg        receive_error;
    reg [31:0] delay;
    reg [2:0]  delay_fill;
    reg [47:0] mac_compare;
    reg        unicast;
    reg        broadcast;

    wire [31:0] crc_next;

    eth_crc32 u_crc (.crc(crc), .data(rx_data), .crc_next(crc_next));

    // -----------------------------------------------------------------------
    // Frame sequencing
    // -----------------------------------------------------------------------
    // Bytes leave four cycles late, so the FCS stays in the delay line and
    // never reaches the stream. Every frame ends in one verdict: handed on,
    // FCS error or dropped. frame_wanted comes from the IPv4 and ARP
    // receivers, which decide on the first 42 bytes, so it has settled long
    // before a frame of legal length ends.
    wire in_address = length < 11'd6;
    wire delay_full = delay_fill[2];
    wire length_ok  = length >= MIN_FRAME && !too_long;
    wire fcs_ok     = crc == CRC_RESIDUE;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            state            <= S_IDLE;
            crc              <= 32'hFFFFFFFF;
            length           <= 11'd0;
            too_long         <= 1'b0;
            receive_error    <= 1'b0;
            delay            <= 32'd0;
            delay_fill       <= 3'd0;
            mac_compare      <= 48'd0;
            unicast          <= 1'b0;
            broadcast        <= 1'b0;
            frame_valid      <= 1'b0;
            frame_data       <= 8'h00;
            frame_index      <= 11'd0;
            frame_end        <= 1'b0;
            frame_good       <= 1'b0;
            count_frames     <= 1'b0;
            count_fcs_errors <= 1'b0;
            count_dropped    <= 1'b0;
        end else begin
            frame_valid      <= 1'b0;
            frame_end        <= 1'b0;
            frame_good       <= 1'b0;
            count_frames     <= 1'b0;
            count_fcs_errors <= 1'b0;
            count_dropped    <= 1'b0;

            case (state)
                S_IDLE: begin
                    crc           <= 32'hFFFFFFFF;
                    length        <= 11'd0;
                    too_long      <= 1'b0;
                    receive_error <= 1'b0;
                    delay_fill    <= 3'd0;
                    mac_compare   <= board_mac;
                    unicast       <= config_valid;
                    broadcast     <= config_valid;
                    if (rx_dv) begin
                        if (rx_er || (rx_data != 8'h55 && rx_data != 8'hD5)) begin
                            state         <= S_DISCARD;
                            count_frames  <= 1'b1;
                            count_dropped <= 1'b1;
                        end else begin
                            state <= rx_data == 8'hD5 ? S_DATA : S_PREAMBLE;
                        end
                    end
                end

                S_PREAMBLE: begin
                    if (!rx_dv) begin
                        state         <= S_IDLE;
                        count_frames  <= 1'b1;
                        count_dropped <= 1'b1;
                    end else if (rx_er || (rx_data != 8'h55 && rx_data != 8'hD5)) begin
                        state         <= S_DISCARD;
                        count_frames  <= 1'b1;
                        count_dropped <= 1'b1;
                    end else if (rx_data == 8'hD5) begin
                        state <= S_DATA;
                    end
                end

                S_DATA: begin
                    if (rx_dv) begin
                        crc <= crc_next;
                        if (length == MAX_FRAME)
                            too_long <= 1'b1;
                        else
                            length <= length + 1'b1;
                        if (rx_er)
                            receive_error <= 1'b1;

                        if (in_address) begin
                            unicast     <= unicast && rx_data == mac_compare[47:40];
                            broadcast   <= broadcast && rx_data == 8'hFF;
                            mac_compare <= {mac_compare[39:0], 8'h00};
                        end

                        delay <= {delay[23:0], rx_data};
                        if (!delay_full)
                            delay_fill <= delay_fill + 1'b1;

                        if (delay_full) begin
                            frame_valid <= 1'b1;
                            frame_data  <= delay[31:24];
                            frame_index <= length - 11'd4;
                        end
                    end else begin
                        state        <= S_IDLE;
                        frame_end    <= 1'b1;
                        count_frames <= 1'b1;
                        if (receive_error || !length_ok)
                            count_dropped <= 1'b1;
                        else if (!fcs_ok)
                            count_fcs_errors <= 1'b1;
                        else if ((unicast || broadcast) && frame_wanted)
                            frame_good <= 1'b1;
                        else
                            count_dropped <= 1'b1;
                    end
                end

                default: begin
                    if (!rx_dv)
                        state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
