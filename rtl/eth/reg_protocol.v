// ===========================================================================
// reg_protocol.v
// Register protocol with replay of the last reply
// ===========================================================================

module reg_protocol (
    input  wire        clk_rx,
    input  wire        rst_rx,

    input  wire        payload_valid,
    input  wire [7:0]  payload_data,
    input  wire [10:0] payload_index,
    input  wire        datagram_end,
    input  wire [10:0] payload_length,
    input  wire [47:0] source_mac,
    input  wire [31:0] source_ip,
    input  wire [15:0] source_port,
    input  wire [31:0] target_ip,

    output reg         count_requests_dropped,
    output reg         count_requests_rejected,

    input  wire        clk_tx,
    input  wire        rst_tx,

    output wire        reply_valid,
    output wire [10:0] reply_length,
    output wire [7:0]  reply_data,
    output wire        reply_last,
    input  wire        reply_ready,
    output reg  [47:0] reply_mac,
    output reg  [31:0] reply_ip,
    output reg  [15:0] reply_port,
    output reg  [31:0] reply_source_ip,
    input  wire        reply_sent,

    output reg         soft_reset_request,
    output reg         count_requests_executed,
    output reg         count_requests_replayed,
    output reg         count_requests_stale,

    input  wire        clk_proc,
    input  wire        rst_proc,

    output wire [15:0] reg_addr,
    output wire        reg_wr,
    output wire        reg_rd,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_err,
    input  wire        reg_ack,

    input  wire [15:0] datagram_status,
    input  wire [31:0] time_high
);

    localparam [7:0] VERSION      = 8'h01;
    localparam [7:0] TYPE_REQUEST = 8'd16;

    // =======================================================================
    // Request intake, clk_rx
    // =======================================================================
    // A request is written to the request buffer only while no earlier one
    // is in hand. The header is checked as it passes and the length once the
    // datagram has ended good.
    wire rx_free;
    reg  writing;
    reg  header_ok;
    reg  [31:0] sequence_number;
    reg  [15:0] operations;

    wire first_byte  = payload_valid && payload_index == 11'd0;
    wire buffer_write = payload_valid && (first_byte ? rx_free : writing);

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            writing         <= 1'b0;
            header_ok       <= 1'b0;
            sequence_number <= 32'd0;
            operations      <= 16'd0;
        end else if (payload_valid) begin
            case (payload_index)
                11'd0: begin
                    writing   <= rx_free;
                    header_ok <= payload_data == 8'h4D;
                end
                11'd1: header_ok <= header_ok && payload_data == 8'h46;
                11'd2: header_ok <= header_ok && payload_data == VERSION;
                11'd3: header_ok <= header_ok && payload_data == TYPE_REQUEST;
                11'd4, 11'd5, 11'd6, 11'd7:
                    sequence_number <= {sequence_number[23:0], payload_data};
                11'd8: operations[15:8] <= payload_data;
                11'd9: operations[7:0]  <= payload_data;
                default: ;
            endcase
        end
    end

    // The count and the payload length are both known well before the
    // datagram ends, so the length check is registered.
    wire [18:0] expected_length = {operations, 3'b000} + 19'd16;
    reg         length_ok;

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx)
            length_ok <= 1'b0;
        else
            length_ok <= expected_length == {8'd0, payload_length};
    end
    wire        accept          = datagram_end && writing && rx_free && header_ok && length_ok;

    // Held for clk_tx while the request is in hand, so it has no reset
    reg [31:0] held_sequence;
    reg [7:0]  held_operations;
    reg [47:0] held_mac;
    reg [31:0] held_ip;
    reg [15:0] held_port;
    reg [31:0] held_target;

    always @(posedge clk_rx) begin
        if (accept) begin
            held_sequence   <= sequence_number;
            held_operations <= operations[7:0];
            held_mac        <= source_mac;
            held_ip         <= source_ip;
            held_port       <= source_port;
            held_target     <= target_ip;
        end
    end

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            count_requests_dropped  <= 1'b0;
            count_requests_rejected <= 1'b0;
        end else begin
            count_requests_dropped  <= datagram_end && !(writing && rx_free);
            count_requests_rejected <= datagram_end && writing && rx_free && !(header_ok && length_ok);
        end
    end

    // -----------------------------------------------------------------------
    // Request buffer, clk_rx to clk_proc
    // -----------------------------------------------------------------------
    wire [10:0] request_address;
    wire [7:0]  request_data;

    mfx_sdp_ram #(.WIDTH(8), .DEPTH_LOG2(11)) u_request_buffer (
        .wr_clk  (clk_rx),
        .wr_en   (buffer_write),
        .wr_addr (payload_index),
        .wr_data (payload_data),
        .rd_clk  (clk_proc),
        .rd_en   (1'b1),
        .rd_addr (request_address),
        .rd_data (request_data)
    );

    wire request_start;
    reg  request_done;

    // verilator lint_off PINCONNECTEMPTY
    eth_handshake #(.ABANDON_ON_RESET(1)) u_request (
        .src_clk   (clk_rx),
        .src_rst   (rst_rx),
        .src_start (accept),
        .src_free  (rx_free),
        .src_done  (),
        .dst_clk   (clk_tx),
        .dst_rst   (rst_tx),
        .dst_start (request_start),
        .dst_busy  (),
        .dst_done  (request_done)
    );
    // verilator lint_on PINCONNECTEMPTY

    // =======================================================================
    // Replay decision and reply, clk_tx
    // =======================================================================
    // The last sequence number, the stored reply's length and its soft-reset
    // mark live here and are cleared only by a reset of clk_tx, which a soft
    // reset does not reach. The store is marked invalid before a new request
    // writes it, so a request cut short by a clk_proc reset is never replayed
    // from a half-written store. A clk_tx reset drops the request in hand
    // rather than running it again, and a clk_proc reset makes the bridge
    // run the whole request again from its first operation.
    localparam [2:0] T_IDLE    = 3'd0,
                     T_COMPARE = 3'd1,
                     T_DECIDE  = 3'd2,
                     T_EXECUTE = 3'd3,
                     T_PRIME   = 3'd4,
                     T_SEND    = 3'd5;

    reg  [2:0]  tx_state;
    reg  [31:0] request_sequence;
    reg  [7:0]  request_operations;
    reg  [31:0] last_sequence;
    reg  [31:0] next_sequence;
    reg         is_repeat;
    reg         is_next;
    reg         stored_valid;
    reg  [10:0] stored_length;
    reg  [10:0] stored_last;
    reg         soft_reset_pending;
    reg  [10:0] read_pointer;
    reg  [10:0] fetch;
    reg         read_done;
    reg  [7:0]  reply_byte;
    wire [7:0]  store_byte;

    wire execute_free;
    wire execute_done;
    wire bridge_soft_reset;
    reg  execute_start;

    // The reply leaves through a register behind the store's own, so the
    // store is read two bytes ahead: two reads prime the pipe before the
    // reply is offered, and each byte taken reads one more.
    wire        take        = reply_valid && reply_ready;
    wire        priming     = tx_state == T_PRIME;
    wire        fetch_now   = priming || take;
    wire [10:0] reply_bytes = {request_operations, 3'b000} + 11'd16;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            tx_state                <= T_IDLE;
            request_sequence        <= 32'd0;
            request_operations      <= 8'd0;
            last_sequence           <= 32'd0;
            next_sequence           <= 32'd1;
            is_repeat               <= 1'b0;
            is_next                 <= 1'b0;
            stored_valid            <= 1'b0;
            stored_length           <= 11'd16;
            stored_last             <= 11'd15;
            soft_reset_pending      <= 1'b0;
            read_pointer            <= 11'd0;
            fetch                   <= 11'd0;
            read_done               <= 1'b0;
            reply_byte              <= 8'h00;
            execute_start           <= 1'b0;
            request_done            <= 1'b0;
            soft_reset_request      <= 1'b0;
            count_requests_executed <= 1'b0;
            count_requests_replayed <= 1'b0;
            count_requests_stale    <= 1'b0;
            reply_mac               <= 48'd0;
            reply_ip                <= 32'd0;
            reply_port              <= 16'd0;
            reply_source_ip         <= 32'd0;
        end else begin
            execute_start           <= 1'b0;
            request_done            <= 1'b0;
            soft_reset_request      <= 1'b0;
            count_requests_executed <= 1'b0;
            count_requests_replayed <= 1'b0;
            count_requests_stale    <= 1'b0;
            is_repeat               <= request_sequence == last_sequence;
            is_next                 <= request_sequence == next_sequence;

            if (fetch_now)
                fetch <= fetch + 1'b1;
            else if (tx_state != T_SEND)
                fetch <= 11'd0;

            if ((priming && fetch == 11'd1) || take)
                reply_byte <= store_byte;

            if (tx_state != T_SEND) begin
                read_pointer <= 11'd0;
                read_done    <= 1'b0;
            end else if (take) begin
                read_pointer <= read_pointer + 1'b1;
                read_done    <= reply_last;
            end

            case (tx_state)
                T_IDLE: begin
                    if (request_start) begin
                        request_sequence   <= held_sequence;
                        request_operations <= held_operations;
                        reply_mac          <= held_mac;
                        reply_ip           <= held_ip;
                        reply_port         <= held_port;
                        reply_source_ip    <= held_target;
                        tx_state           <= T_COMPARE;
                    end
                end

                T_COMPARE: tx_state <= T_DECIDE;

                // Only the stored number is replayed and only the one after
                // it executed, so a late copy of an older request is dropped
                // instead of running a second time. With nothing stored any
                // number is executed.
                T_DECIDE: begin
                    if (stored_valid && is_repeat) begin
                        soft_reset_pending      <= 1'b0;
                        count_requests_replayed <= 1'b1;
                        tx_state                <= T_PRIME;
                    end else if (!stored_valid || is_next) begin
                        stored_valid <= 1'b0;
                        if (execute_free) begin
                            execute_start <= 1'b1;
                            tx_state      <= T_EXECUTE;
                        end
                    end else begin
                        count_requests_stale <= 1'b1;
                        request_done         <= 1'b1;
                        tx_state             <= T_IDLE;
                    end
                end

                T_EXECUTE: begin
                    if (execute_done) begin
                        last_sequence           <= request_sequence;
                        next_sequence           <= request_sequence + 1'b1;
                        stored_valid            <= 1'b1;
                        stored_length           <= reply_bytes;
                        stored_last             <= reply_bytes - 1'b1;
                        soft_reset_pending      <= bridge_soft_reset;
                        count_requests_executed <= 1'b1;
                        tx_state                <= T_PRIME;
                    end
                end

                T_PRIME: begin
                    if (fetch == 11'd1)
                        tx_state <= T_SEND;
                end

                default: begin
                    if (reply_sent) begin
                        soft_reset_request <= soft_reset_pending;
                        soft_reset_pending <= 1'b0;
                        request_done       <= 1'b1;
                        tx_state           <= T_IDLE;
                    end
                end
            endcase
        end
    end

    assign reply_valid  = tx_state == T_SEND && !read_done;
    assign reply_length = stored_length;
    assign reply_data   = reply_byte;
    assign reply_last   = read_pointer == stored_last;

    // -----------------------------------------------------------------------
    // Reply store, clk_proc to clk_tx
    // -----------------------------------------------------------------------
    wire        store_write;
    wire [10:0] store_address;
    wire [7:0]  store_data;

    mfx_sdp_ram #(.WIDTH(8), .DEPTH_LOG2(11)) u_reply_store (
        .wr_clk  (clk_proc),
        .wr_en   (store_write),
        .wr_addr (store_address),
        .wr_data (store_data),
        .rd_clk  (clk_tx),
        .rd_en   (fetch_now),
        .rd_addr (fetch),
        .rd_data (store_byte)
    );

    // =======================================================================
    // Execution, clk_proc
    // =======================================================================
    wire execute_start_at_proc;
    wire bridge_done;

    // verilator lint_off PINCONNECTEMPTY
    eth_handshake u_execute (
        .src_clk   (clk_tx),
        .src_rst   (rst_tx),
        .src_start (execute_start),
        .src_free  (execute_free),
        .src_done  (execute_done),
        .dst_clk   (clk_proc),
        .dst_rst   (rst_proc),
        .dst_start (execute_start_at_proc),
        .dst_busy  (),
        .dst_done  (bridge_done)
    );
    // verilator lint_on PINCONNECTEMPTY

    // The mark is read in clk_tx only after the handshake has come back, by
    // which time it has been still for several cycles.
    reg_bridge u_bridge (
        .clk_proc        (clk_proc),
        .rst_proc        (rst_proc),
        .start           (execute_start_at_proc),
        .done            (bridge_done),
        .soft_reset      (bridge_soft_reset),
        .request_address (request_address),
        .request_data    (request_data),
        .store_write     (store_write),
        .store_address   (store_address),
        .store_data      (store_data),
        .reg_addr        (reg_addr),
        .reg_wr          (reg_wr),
        .reg_rd          (reg_rd),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_err         (reg_err),
        .reg_ack         (reg_ack),
        .datagram_status (datagram_status),
        .time_high       (time_high)
    );

endmodule
