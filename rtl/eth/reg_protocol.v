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
    // Receive queue, clk_rx
    // =======================================================================
    // The request buffer has two halves, written in turn. One request can be
    // in hand at clk_tx and one more can wait here. A half is written only
    // while no request waits and the bridge is not reading it, which after a
    // clk_tx reset it may still do for a request already abandoned.
    wire hand_free;
    wire bridge_busy_at_rx;
    wire bridge_half_at_rx;
    reg  write_half;
    reg  writing;
    reg  header_ok;
    reg  [31:0] sequence_number;
    reg  [15:0] operations;
    reg  waiting;
    reg  length_ok;

    wire first_byte   = payload_valid && payload_index == 11'd0;
    wire half_free    = !waiting && !(bridge_busy_at_rx && bridge_half_at_rx == write_half);
    wire buffer_write = payload_valid && (first_byte ? half_free : writing);

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            writing         <= 1'b0;
            header_ok       <= 1'b0;
            sequence_number <= 32'd0;
            operations      <= 16'd0;
        end else if (payload_valid) begin
            case (payload_index)
                11'd0: begin
                    writing   <= half_free;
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

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx)
            length_ok <= 1'b0;
        else
            length_ok <= expected_length == {8'd0, payload_length};
    end

    wire accept = datagram_end && writing && header_ok && length_ok;

    // The waiting request and the one handed over are held without reset,
    // so a copy being taken in clk_tx cannot change under a clk_rx reset.
    // The half in turn has no reset either, so the halves keep alternating
    // across one.
    initial write_half = 1'b0;

    reg  [31:0] wait_sequence;
    reg  [47:0] wait_mac;
    reg  [31:0] wait_ip;
    reg  [15:0] wait_port;
    reg  [31:0] wait_target;
    reg         wait_half;
    reg  [31:0] held_sequence;
    reg  [47:0] held_mac;
    reg  [31:0] held_ip;
    reg  [15:0] held_port;
    reg  [31:0] held_target;
    reg         held_half;

    // The copies into the wait and hand registers, and the handshake start,
    // follow their decision by a cycle, because those registers lie across
    // the Ethernet core from the receive logic. The request fields hold
    // still until the next frame's headers, at least 20 byte times later.
    // While a start is on its way the handshake counts as taken.
    reg  hand_now_taken;
    reg  hand_later_taken;
    reg  accept_half;

    wire hand_open  = hand_free && !hand_now_taken && !hand_later_taken;
    wire hand_now   = accept && hand_open;
    wire hand_later = !accept && waiting && hand_open;

    (* keep *)
    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            hand_now_taken   <= 1'b0;
            hand_later_taken <= 1'b0;
        end else begin
            hand_now_taken   <= hand_now;
            hand_later_taken <= hand_later;
        end
    end

    // Each request field takes its own copy of the three copy enables,
    // because the 161 field bits lie spread between the receive and the
    // transmit logic. The copies, and the registers above that start the
    // handshake, are kept, since yosys would merge them.
    localparam FIELDS = 5;

    wire [FIELDS-1:0] park_field;
    wire [FIELDS-1:0] hand_now_field;
    wire [FIELDS-1:0] hand_later_field;

    genvar field;
    generate
        for (field = 0; field < FIELDS; field = field + 1) begin : g_field
            reg park_copy;
            reg hand_now_copy;
            reg hand_later_copy;

            (* keep *)
            always @(posedge clk_rx or posedge rst_rx) begin
                if (rst_rx) begin
                    park_copy       <= 1'b0;
                    hand_now_copy   <= 1'b0;
                    hand_later_copy <= 1'b0;
                end else begin
                    park_copy       <= accept && !hand_open;
                    hand_now_copy   <= hand_now;
                    hand_later_copy <= hand_later;
                end
            end

            assign park_field[field]       = park_copy;
            assign hand_now_field[field]   = hand_now_copy;
            assign hand_later_field[field] = hand_later_copy;
        end
    endgenerate

    always @(posedge clk_rx) begin
        accept_half <= write_half;
        if (accept)
            write_half <= !write_half;
    end

    // Waiting request
    always @(posedge clk_rx) begin
        if (park_field[0]) begin
            wait_sequence <= sequence_number;
            wait_half     <= accept_half;
        end
        if (park_field[1])
            wait_mac <= source_mac;
        if (park_field[2])
            wait_ip <= source_ip;
        if (park_field[3])
            wait_port <= source_port;
        if (park_field[4])
            wait_target <= target_ip;
    end

    // Request in hand
    always @(posedge clk_rx) begin
        if (hand_now_field[0]) begin
            held_sequence <= sequence_number;
            held_half     <= accept_half;
        end else if (hand_later_field[0]) begin
            held_sequence <= wait_sequence;
            held_half     <= wait_half;
        end

        if (hand_now_field[1])
            held_mac <= source_mac;
        else if (hand_later_field[1])
            held_mac <= wait_mac;

        if (hand_now_field[2])
            held_ip <= source_ip;
        else if (hand_later_field[2])
            held_ip <= wait_ip;

        if (hand_now_field[3])
            held_port <= source_port;
        else if (hand_later_field[3])
            held_port <= wait_port;

        if (hand_now_field[4])
            held_target <= target_ip;
        else if (hand_later_field[4])
            held_target <= wait_target;
    end

    always @(posedge clk_rx or posedge rst_rx) begin
        if (rst_rx) begin
            waiting                 <= 1'b0;
            count_requests_dropped  <= 1'b0;
            count_requests_rejected <= 1'b0;
        end else begin
            if (accept && !hand_open)
                waiting <= 1'b1;
            else if (hand_later)
                waiting <= 1'b0;
            count_requests_dropped  <= datagram_end && !writing;
            count_requests_rejected <= datagram_end && writing && !(header_ok && length_ok);
        end
    end

    wire request_start;
    reg  request_done;

    // verilator lint_off PINCONNECTEMPTY
    eth_handshake #(.ABANDON_ON_RESET(1)) u_request (
        .src_clk   (clk_rx),
        .src_rst   (rst_rx),
        .src_start (hand_now_taken || hand_later_taken),
        .src_free  (hand_free),
        .src_done  (),
        .dst_clk   (clk_tx),
        .dst_rst   (rst_tx),
        .dst_start (request_start),
        .dst_busy  (),
        .dst_done  (request_done)
    );
    // verilator lint_on PINCONNECTEMPTY

    // -----------------------------------------------------------------------
    // Request buffer, clk_rx to clk_proc
    // -----------------------------------------------------------------------
    wire [11:0] request_address;
    wire [7:0]  request_data;

    mfx_sdp_ram #(.WIDTH(8), .DEPTH_LOG2(12)) u_request_buffer (
        .wr_clk  (clk_rx),
        .wr_en   (buffer_write),
        .wr_addr ({write_half, payload_index}),
        .wr_data (payload_data),
        .rd_clk  (clk_proc),
        .rd_en   (1'b1),
        .rd_addr (request_address),
        .rd_data (request_data)
    );

    // =======================================================================
    // Replay decision and reply, clk_tx
    // =======================================================================
    // The stored number, the stored reply's length and half and its
    // soft-reset mark are cleared by no reset, only at configuration. The
    // decision waits until clk_proc holds no request, so a reply still due
    // from before a clk_tx reset is stored first. A number equal to the
    // stored one is replayed, a newer one executed and an older one dropped.
    localparam [2:0] T_IDLE      = 3'd0,
                     T_COMPARE   = 3'd1,
                     T_DECIDE    = 3'd2,
                     T_EXECUTE   = 3'd3,
                     T_PRIME     = 3'd4,
                     T_SEND      = 3'd5,
                     T_RESETTING = 3'd6;

    reg  [31:0] last_sequence;
    reg         stored_valid;
    reg  [10:0] stored_length;
    reg  [10:0] stored_last;
    reg         stored_half;
    reg         stored_mark;

    initial begin
        last_sequence = 32'd0;
        stored_valid  = 1'b0;
        stored_length = 11'd16;
        stored_last   = 11'd15;
        stored_half   = 1'b0;
        stored_mark   = 1'b0;
    end

    reg  [2:0]  tx_state;
    reg  [31:0] request_sequence;
    reg  [31:0] distance;
    reg         delivered;
    reg         mark_acted;
    reg  [11:0] reset_wait;
    reg         reset_seen;
    reg  [10:0] read_pointer;
    reg  [10:0] fetch;
    reg         read_done;
    reg  [7:0]  reply_byte;
    reg         execute_start;
    wire [7:0]  store_byte;

    wire execute_free;
    wire execute_done;
    wire delivery;
    wire proc_in_reset;

    wire [31:0] delivered_sequence;
    wire [7:0]  delivered_operations;
    wire        delivered_mark;
    wire        delivered_half;

    wire is_repeat = distance == 32'd0;
    wire is_newer  = distance != 32'd0 && !distance[31];

    // A delivery comes from the bridge in any state, also after a clk_tx
    // reset, and always lands in the store.
    wire [10:0] delivered_bytes = {delivered_operations, 3'b000} + 11'd16;

    always @(posedge clk_tx) begin
        if (delivery) begin
            last_sequence <= delivered_sequence;
            stored_valid  <= 1'b1;
            stored_length <= delivered_bytes;
            stored_last   <= delivered_bytes - 1'b1;
            stored_half   <= delivered_half;
            stored_mark   <= delivered_mark;
        end else if (mark_acted) begin
            stored_mark <= 1'b0;
        end
    end

    // The reply leaves through a register behind the store's own, so the
    // store is read two bytes ahead: two reads prime the pipe before the
    // reply is offered, and each byte taken reads one more.
    wire take      = reply_valid && reply_ready;
    wire priming   = tx_state == T_PRIME;
    wire fetch_now = priming || take;

    // Last byte flag
    // It is loaded with the compare of what read_pointer and stored_last
    // become at the edge, so it equals read_pointer == stored_last in every
    // cycle, also when a delivery lands during a reply. This keeps the
    // compare off the transmit MAC's enables.
    wire [10:0] next_read_pointer = tx_state != T_SEND ? 11'd0
                                  : take               ? read_pointer + 1'b1
                                  :                      read_pointer;
    wire [10:0] next_stored_last  = delivery ? delivered_bytes - 1'b1 : stored_last;
    reg         at_last;

    initial at_last = 1'b0;

    always @(posedge clk_tx)
        at_last <= next_read_pointer == next_stored_last;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx) begin
            tx_state                <= T_IDLE;
            request_sequence        <= 32'd0;
            distance                <= 32'd0;
            delivered               <= 1'b0;
            mark_acted              <= 1'b0;
            reset_wait              <= 12'd0;
            reset_seen              <= 1'b0;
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
            mark_acted              <= 1'b0;
            count_requests_executed <= delivery;
            count_requests_replayed <= 1'b0;
            count_requests_stale    <= 1'b0;
            distance                <= request_sequence - last_sequence;

            if (delivery)
                delivered <= 1'b1;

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
                        request_sequence <= held_sequence;
                        reply_mac        <= held_mac;
                        reply_ip         <= held_ip;
                        reply_port       <= held_port;
                        reply_source_ip  <= held_target;
                        tx_state         <= T_COMPARE;
                    end
                end

                T_COMPARE: tx_state <= T_DECIDE;

                T_DECIDE: begin
                    if (execute_free) begin
                        if (stored_valid && is_repeat) begin
                            count_requests_replayed <= 1'b1;
                            tx_state                <= T_PRIME;
                        end else if (!stored_valid || is_newer) begin
                            execute_start <= 1'b1;
                            delivered     <= 1'b0;
                            tx_state      <= T_EXECUTE;
                        end else begin
                            count_requests_stale <= 1'b1;
                            request_done         <= 1'b1;
                            tx_state             <= T_IDLE;
                        end
                    end
                end

                // A clk_proc reset abandons the request: the bridge answers
                // without a delivery and nothing is sent.
                T_EXECUTE: begin
                    if (execute_done) begin
                        if (delivered) begin
                            tx_state <= T_PRIME;
                        end else begin
                            request_done <= 1'b1;
                            tx_state     <= T_IDLE;
                        end
                    end
                end

                T_PRIME: begin
                    if (fetch == 11'd1)
                        tx_state <= T_SEND;
                end

                T_SEND: begin
                    if (reply_sent) begin
                        if (stored_mark) begin
                            soft_reset_request <= 1'b1;
                            mark_acted         <= 1'b1;
                            reset_wait         <= 12'd0;
                            reset_seen         <= 1'b0;
                            tx_state           <= T_RESETTING;
                        end else begin
                            request_done <= 1'b1;
                            tx_state     <= T_IDLE;
                        end
                    end
                end

                // No request is taken until the soft reset has come and gone
                // in clk_proc. If it is not seen within 4,095 cycles the wait
                // ends, so a missing reset cannot stop the port.
                default: begin
                    reset_wait <= reset_wait + 1'b1;
                    if (proc_in_reset)
                        reset_seen <= 1'b1;
                    if ((reset_seen && !proc_in_reset) || (!reset_seen && &reset_wait)) begin
                        request_done <= 1'b1;
                        tx_state     <= T_IDLE;
                    end
                end
            endcase
        end
    end

    assign reply_valid  = tx_state == T_SEND && !read_done;
    assign reply_length = stored_length;
    assign reply_data   = reply_byte;
    assign reply_last   = at_last;

    mfx_sync #(.RESET_VALUE(1)) u_proc_reset (
        .clk(clk_tx), .rst(rst_proc | rst_tx), .d(1'b0), .q(proc_in_reset)
    );

    // -----------------------------------------------------------------------
    // Reply store, clk_proc to clk_tx
    // -----------------------------------------------------------------------
    wire        store_write;
    wire [11:0] store_address;
    wire [7:0]  store_data;

    mfx_sdp_ram #(.WIDTH(8), .DEPTH_LOG2(12)) u_reply_store (
        .wr_clk  (clk_proc),
        .wr_en   (store_write),
        .wr_addr (store_address),
        .wr_data (store_data),
        .rd_clk  (clk_tx),
        .rd_en   (fetch_now),
        .rd_addr ({stored_half, fetch}),
        .rd_data (store_byte)
    );

    // =======================================================================
    // Execution, clk_proc
    // =======================================================================
    // Execution and delivery are separate handshakes. A clk_proc reset
    // abandons the execution handshake, and a clk_tx reset leaves the
    // delivery up until clk_tx takes it, so a reply finished after a clk_tx
    // reset is still stored.
    wire execute_start_at_proc;
    wire bridge_done;
    wire bridge_busy;
    wire bridge_request_half;
    wire deliver;
    wire deliver_free;
    wire delivered_at_proc;

    eth_handshake #(.ABANDON_ON_RESET(1)) u_execute (
        .src_clk   (clk_tx),
        .src_rst   (rst_tx),
        .src_start (execute_start),
        .src_free  (execute_free),
        .src_done  (execute_done),
        .dst_clk   (clk_proc),
        .dst_rst   (rst_proc),
        .dst_start (execute_start_at_proc),
        .dst_busy  (bridge_busy),
        .dst_done  (bridge_done)
    );

    reg delivery_taken;

    always @(posedge clk_tx or posedge rst_tx) begin
        if (rst_tx)
            delivery_taken <= 1'b0;
        else
            delivery_taken <= delivery;
    end

    // verilator lint_off PINCONNECTEMPTY
    eth_handshake u_deliver (
        .src_clk   (clk_proc),
        .src_rst   (rst_proc),
        .src_start (deliver),
        .src_free  (deliver_free),
        .src_done  (delivered_at_proc),
        .dst_clk   (clk_tx),
        .dst_rst   (rst_tx),
        .dst_start (delivery),
        .dst_busy  (),
        .dst_done  (delivery_taken)
    );
    // verilator lint_on PINCONNECTEMPTY

    mfx_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_bridge_state (
        .clk (clk_rx),
        .rst (rst_rx),
        .d   ({bridge_busy, bridge_request_half}),
        .q   ({bridge_busy_at_rx, bridge_half_at_rx})
    );

    // The halves and the request's place are read in clk_proc only when the
    // execution starts, after they have been still for several cycles.
    reg request_half;

    always @(posedge clk_tx) begin
        if (request_start)
            request_half <= held_half;
    end

    reg_bridge u_bridge (
        .clk_proc         (clk_proc),
        .rst_proc         (rst_proc),
        .start            (execute_start_at_proc),
        .done             (bridge_done),
        .request_half     (request_half),
        .stored_half      (stored_half),
        .deliver          (deliver),
        .deliver_free     (deliver_free),
        .delivered        (delivered_at_proc),
        .reply_sequence   (delivered_sequence),
        .reply_operations (delivered_operations),
        .reply_mark       (delivered_mark),
        .reply_half       (delivered_half),
        .request_address  (request_address),
        .request_data     (request_data),
        .store_write      (store_write),
        .store_address    (store_address),
        .store_data       (store_data),
        .reg_addr         (reg_addr),
        .reg_wr           (reg_wr),
        .reg_rd           (reg_rd),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .reg_err          (reg_err),
        .reg_ack          (reg_ack),
        .datagram_status  (datagram_status),
        .time_high        (time_high)
    );

    assign bridge_request_half = request_address[11];

endmodule
