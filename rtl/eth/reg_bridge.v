// ===========================================================================
// reg_bridge.v
// Register request execution on the clk_proc bus
// ===========================================================================

module reg_bridge (
    input  wire        clk_proc,
    input  wire        rst_proc,

    input  wire        start,
    output reg         done,
    input  wire        request_half,
    input  wire        stored_half,

    output reg         deliver,
    input  wire        deliver_free,
    input  wire        delivered,
    output reg  [31:0] reply_sequence,
    output reg  [7:0]  reply_operations,
    output reg         reply_mark,
    output reg         reply_half,

    output wire [11:0] request_address,
    input  wire [7:0]  request_data,

    output reg         store_write,
    output wire [11:0] store_address,
    output reg  [7:0]  store_data,

    output reg  [15:0] reg_addr,
    output reg         reg_wr,
    output reg         reg_rd,
    output reg  [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_err,
    input  wire        reg_ack,

    input  wire [15:0] datagram_status,
    input  wire [31:0] time_high
);

    localparam [7:0]  OP_READ      = 8'd1;
    localparam [7:0]  OP_WRITE     = 8'd2;
    localparam [23:0] CONTROL_BYTE = 24'h000008;
    localparam        SOFT_RESET   = 2;

    localparam [3:0] B_IDLE    = 4'd0,
                     B_HEADER  = 4'd1,
                     B_FETCH   = 4'd2,
                     B_DECIDE  = 4'd3,
                     B_WAIT    = 4'd4,
                     B_REPLY   = 4'd5,
                     B_DELIVER = 4'd6,
                     B_TAKEN   = 4'd7,
                     B_DONE    = 4'd8;

    reg [3:0]  state;
    reg [4:0]  step;
    reg [7:0]  operation;
    reg [10:0] read_address;
    reg [10:0] write_address;
    reg        read_half;
    reg [15:0] status;
    reg [31:0] time_stamp;
    reg [63:0] request;
    reg [63:0] reply;

    assign request_address = {read_half, read_address};
    assign store_address   = {reply_half, write_address};

    wire [7:0]  opcode  = request[63:56];
    wire [23:0] address = request[55:32];
    wire [31:0] data    = request[31:0];

    wire refused = (opcode != OP_READ && opcode != OP_WRITE)
                   || address[23:18] != 6'd0 || address[1:0] != 2'd0;

    // -----------------------------------------------------------------------
    // Reply header bytes
    // -----------------------------------------------------------------------
    // Sequence and count are copied from the request, bytes 4 to 9. The
    // count fits a byte, since a datagram holds at most 182 operations.
    wire [3:0] slot = step[3:0] - 1'b1;
    reg  [7:0] header_byte;

    always @(*) begin
        case (slot)
            4'd0:    header_byte = 8'h4D;
            4'd1:    header_byte = 8'h46;
            4'd2:    header_byte = 8'h01;
            4'd3:    header_byte = 8'h02;
            4'd10:   header_byte = status[15:8];
            4'd11:   header_byte = status[7:0];
            4'd12:   header_byte = time_stamp[31:24];
            4'd13:   header_byte = time_stamp[23:16];
            4'd14:   header_byte = time_stamp[15:8];
            4'd15:   header_byte = time_stamp[7:0];
            default: header_byte = request_data;
        endcase
    end

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------
    // The reply is written to the half of the store that does not hold the
    // stored reply, so that reply stays whole until this one is delivered.
    // The bridge finishes only after clk_tx has taken the delivery.
    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            state            <= B_IDLE;
            step             <= 5'd0;
            operation        <= 8'd0;
            read_address     <= 11'd0;
            write_address    <= 11'd0;
            read_half        <= 1'b0;
            status           <= 16'd0;
            time_stamp       <= 32'd0;
            request          <= 64'd0;
            reply            <= 64'd0;
            done             <= 1'b0;
            deliver          <= 1'b0;
            reply_sequence   <= 32'd0;
            reply_operations <= 8'd0;
            reply_mark       <= 1'b0;
            reply_half       <= 1'b0;
            store_write      <= 1'b0;
            store_data       <= 8'h00;
            reg_addr         <= 16'd0;
            reg_wr           <= 1'b0;
            reg_rd           <= 1'b0;
            reg_wdata        <= 32'd0;
        end else begin
            done        <= 1'b0;
            deliver     <= 1'b0;
            store_write <= 1'b0;
            reg_wr      <= 1'b0;
            reg_rd      <= 1'b0;

            case (state)
                B_IDLE: begin
                    step         <= 5'd0;
                    read_address <= 11'd0;
                    if (start) begin
                        read_half  <= request_half;
                        reply_half <= !stored_half;
                        status     <= datagram_status;
                        time_stamp <= time_high;
                        reply_mark <= 1'b0;
                        state      <= B_HEADER;
                    end
                end

                // Read address k while byte k-1 of the reply is written
                B_HEADER: begin
                    step         <= step + 1'b1;
                    read_address <= {6'd0, step + 1'b1};
                    if (step != 5'd0) begin
                        store_write   <= 1'b1;
                        write_address <= {7'd0, slot};
                        store_data    <= header_byte;
                    end
                    if (step >= 5'd5 && step <= 5'd8)
                        reply_sequence <= {reply_sequence[23:0], request_data};
                    if (step == 5'd10)
                        reply_operations <= request_data;
                    if (step == 5'd16) begin
                        step         <= 5'd0;
                        operation    <= 8'd0;
                        read_address <= 11'd16;
                        state        <= reply_operations == 8'd0 ? B_DELIVER : B_FETCH;
                    end
                end

                // Data lag the address by a cycle, and the address stops on
                // the first byte of the next operation
                B_FETCH: begin
                    step <= step + 1'b1;
                    if (step != 5'd0)
                        request <= {request[55:0], request_data};
                    if (step == 5'd8) begin
                        step  <= 5'd0;
                        state <= B_DECIDE;
                    end else begin
                        read_address <= read_address + 1'b1;
                    end
                end

                B_DECIDE: begin
                    write_address <= {operation, 3'b000} + 11'd15;
                    if (refused) begin
                        reply <= {1'b1, opcode[6:0], address,
                                  opcode == OP_READ ? 32'd0 : data};
                        state <= B_REPLY;
                    end else begin
                        reg_addr  <= address[17:2];
                        reg_wdata <= data;
                        reg_wr    <= opcode == OP_WRITE;
                        reg_rd    <= opcode == OP_READ;
                        state     <= B_WAIT;
                    end
                end

                B_WAIT: begin
                    if (reg_ack) begin
                        reply <= {reg_err, opcode[6:0], address,
                                  opcode == OP_READ ? reg_rdata : data};
                        if (opcode == OP_WRITE && !reg_err && address == CONTROL_BYTE
                            && data[SOFT_RESET])
                            reply_mark <= 1'b1;
                        state <= B_REPLY;
                    end
                end

                B_REPLY: begin
                    step          <= step + 1'b1;
                    store_write   <= 1'b1;
                    write_address <= write_address + 1'b1;
                    store_data    <= reply[63:56];
                    reply         <= {reply[55:0], 8'h00};
                    if (step == 5'd7) begin
                        step      <= 5'd0;
                        operation <= operation + 1'b1;
                        state     <= operation + 1'b1 == reply_operations ? B_DELIVER : B_FETCH;
                    end
                end

                B_DELIVER: begin
                    if (deliver_free) begin
                        deliver <= 1'b1;
                        state   <= B_TAKEN;
                    end
                end

                B_TAKEN: begin
                    if (delivered)
                        state <= B_DONE;
                end

                default: begin
                    done  <= 1'b1;
                    state <= B_IDLE;
                end
            endcase
        end
    end

endmodule
