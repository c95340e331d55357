// ===========================================================================
// reg_bridge.v
// Register request execution on the clk_proc bus
// ===========================================================================

module reg_bridge (
    input  wire        clk_proc,
    input  wire        rst_proc,

    input  wire        start,
    output reg         done,
    output reg         soft_reset,

    output reg  [10:0] request_address,
    input  wire [7:0]  request_data,

    output reg         store_write,
    output reg  [10:0] store_address,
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

    localparam [7:0]  OP_READ       = 8'd1;
    localparam [7:0]  OP_WRITE      = 8'd2;
    localparam [23:0] CONTROL_BYTE  = 24'h000008;
    localparam        SOFT_RESET    = 2;

    localparam [2:0] B_IDLE   = 3'd0,
                     B_HEADER = 3'd1,
                     B_FETCH  = 3'd2,
                     B_DECIDE = 3'd3,
                     B_WAIT   = 3'd4,
                     B_REPLY  = 3'd5,
                     B_DONE   = 3'd6;

    reg [2:0]  state;
    reg [4:0]  step;
    reg [15:0] operations;
    reg [15:0] operation;
    reg [10:0] base;
    reg [15:0] status;
    reg [31:0] time_stamp;
    reg [63:0] request;
    reg [63:0] reply;

    wire [7:0]  opcode  = request[63:56];
    wire [23:0] address = request[55:32];
    wire [31:0] data    = request[31:0];

    wire refused = (opcode != OP_READ && opcode != OP_WRITE)
                   || address[23:18] != 6'd0 || address[1:0] != 2'd0;

    // -----------------------------------------------------------------------
    // Reply header bytes
    // -----------------------------------------------------------------------
    // Sequence and count are copied from the request, bytes 4 to 9.
    reg [7:0] header_byte;

    always @(*) begin
        case (step[3:0] - 1'b1)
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
    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            state           <= B_IDLE;
            step            <= 5'd0;
            operations      <= 16'd0;
            operation       <= 16'd0;
            base            <= 11'd0;
            status          <= 16'd0;
            time_stamp      <= 32'd0;
            request         <= 64'd0;
            reply           <= 64'd0;
            done            <= 1'b0;
            soft_reset      <= 1'b0;
            request_address <= 11'd0;
            store_write     <= 1'b0;
            store_address   <= 11'd0;
            store_data      <= 8'h00;
            reg_addr        <= 16'd0;
            reg_wr          <= 1'b0;
            reg_rd          <= 1'b0;
            reg_wdata       <= 32'd0;
        end else begin
            done        <= 1'b0;
            store_write <= 1'b0;
            reg_wr      <= 1'b0;
            reg_rd      <= 1'b0;

            case (state)
                B_IDLE: begin
                    step            <= 5'd0;
                    request_address <= 11'd0;
                    if (start) begin
                        status     <= datagram_status;
                        time_stamp <= time_high;
                        soft_reset <= 1'b0;
                        state      <= B_HEADER;
                    end
                end

                // Read address k while byte k-1 of the reply is written
                B_HEADER: begin
                    step            <= step + 1'b1;
                    request_address <= {6'd0, step + 1'b1};
                    if (step != 5'd0) begin
                        store_write   <= 1'b1;
                        store_address <= {6'd0, step - 1'b1};
                        store_data    <= header_byte;
                    end
                    if (step == 5'd9)
                        operations[15:8] <= request_data;
                    if (step == 5'd10)
                        operations[7:0] <= request_data;
                    if (step == 5'd16) begin
                        step            <= 5'd0;
                        operation       <= 16'd0;
                        base            <= 11'd16;
                        request_address <= 11'd16;
                        state           <= operations == 16'd0 ? B_DONE : B_FETCH;
                    end
                end

                B_FETCH: begin
                    step            <= step + 1'b1;
                    request_address <= base + {6'd0, step + 1'b1};
                    if (step != 5'd0)
                        request <= {request[55:0], request_data};
                    if (step == 5'd8) begin
                        step  <= 5'd0;
                        state <= B_DECIDE;
                    end
                end

                B_DECIDE: begin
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
                            soft_reset <= 1'b1;
                        state <= B_REPLY;
                    end
                end

                B_REPLY: begin
                    step          <= step + 1'b1;
                    store_write   <= 1'b1;
                    store_address <= base + {6'd0, step};
                    store_data    <= reply[63:56];
                    reply         <= {reply[55:0], 8'h00};
                    if (step == 5'd7) begin
                        step            <= 5'd0;
                        base            <= base + 11'd8;
                        request_address <= base + 11'd8;
                        operation       <= operation + 1'b1;
                        state           <= operation + 1'b1 == operations ? B_DONE : B_FETCH;
                    end
                end

                default: begin
                    done  <= 1'b1;
                    state <= B_IDLE;
                end
            endcase
        end
    end

endmodule
