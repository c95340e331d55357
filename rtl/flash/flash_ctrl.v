// ===========================================================================
// flash_ctrl.v
// SPI configuration flash access from the register bus
// ===========================================================================

module flash_ctrl (
    input  wire        clk_proc,
    input  wire        rst_proc,

    input  wire [9:0]  reg_addr,
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_ack,

    output reg         flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso
);

    // -----------------------------------------------------------------------
    // Register offsets, 32-bit words from byte address 0x3000
    // -----------------------------------------------------------------------
    localparam [9:0] A_COMMAND = 10'h000,
                     A_ADDRESS = 10'h001,
                     A_STATUS  = 10'h002,
                     A_ID      = 10'h003;

    // Buffer words 0x040 to 0x07F, byte address 0x3100 to 0x31FF
    localparam [3:0] A_BUFFER  = 4'h1;

    localparam [2:0] C_READ_ID      = 3'd1,
                     C_READ_STATUS  = 3'd2,
                     C_WRITE_ENABLE = 3'd3,
                     C_ERASE        = 3'd4,
                     C_PROGRAM      = 3'd5,
                     C_READ         = 3'd6;

    // Only the production half, 0x200000 to 0x3FFFFF, may be erased or
    // programmed. The part decodes 22 address bits, so the upper bound also
    // keeps an address from wrapping into the fallback image.
    localparam [2:0] PRODUCTION_HALF = 3'b001;

    // -----------------------------------------------------------------------
    // Page buffer
    // -----------------------------------------------------------------------
    wire       buffer_write;
    wire [7:0] buffer_write_address;
    wire [7:0] buffer_write_data;
    wire [7:0] buffer_read_address;
    wire [7:0] buffer_read_data;

    mfx_sdp_ram #(.WIDTH(8), .DEPTH_LOG2(8)) u_buffer (
        .wr_clk  (clk_proc),
        .wr_en   (buffer_write),
        .wr_addr (buffer_write_address),
        .wr_data (buffer_write_data),
        .rd_clk  (clk_proc),
        .rd_en   (1'b1),
        .rd_addr (buffer_read_address),
        .rd_data (buffer_read_data)
    );

    // -----------------------------------------------------------------------
    // Command decode
    // -----------------------------------------------------------------------
    // Byte 0 is the opcode, bytes 1 to 3 the address and bytes 4 to 259 the
    // page.
    reg [23:0] address;
    reg [7:0]  opcode;
    reg [8:0]  last_byte;

    wire [2:0] new_command   = reg_wdata[2:0];
    wire       command_write = reg_wr && reg_addr == A_COMMAND;
    wire       known         = new_command != 3'd0 && new_command != 3'd7;
    wire       guarded     = (new_command == C_ERASE || new_command == C_PROGRAM)
                               && address[23:21] != PRODUCTION_HALF;

    always @(*) begin
        case (new_command)
            C_READ_ID:      begin opcode = 8'h9F; last_byte = 9'd3;   end
            C_READ_STATUS:  begin opcode = 8'h05; last_byte = 9'd1;   end
            C_WRITE_ENABLE: begin opcode = 8'h06; last_byte = 9'd0;   end
            C_ERASE:        begin opcode = 8'hD8; last_byte = 9'd3;   end
            C_PROGRAM:      begin opcode = 8'h02; last_byte = 9'd259; end
            default:        begin opcode = 8'h03; last_byte = 9'd259; end
        endcase
    end

    // -----------------------------------------------------------------------
    // SPI sequencer
    // -----------------------------------------------------------------------
    // SCK is clk_proc / 4. MOSI changes as SCK falls and MISO is taken at
    // the end of the high half, four cycles after the falling edge that
    // launched it, which leaves room for the pin and clock-output delays.
    localparam [1:0] F_IDLE  = 2'd0,
                     F_SHIFT = 2'd1,
                     F_GAP   = 2'd2;

    reg [1:0]  flash_state;
    reg [2:0]  command;
    reg [23:0] command_address;
    reg [8:0]  byte_index;
    reg [8:0]  byte_final;
    reg [1:0]  phase;
    reg [2:0]  bit_index;
    reg [7:0]  shift_out;
    reg [6:0]  shift_in;
    reg [3:0]  gap;
    reg [23:0] identity;
    reg [7:0]  flash_status;
    reg        refused;
    reg        dropped;
    reg        page_write;
    reg [7:0]  page_address;
    reg [7:0]  page_data;

    wire       busy     = flash_state != F_IDLE;
    wire [7:0] received = {shift_in, flash_miso};
    wire       byte_end = flash_state == F_SHIFT && phase == 2'd3 && bit_index == 3'd7;

    reg [7:0] next_byte;

    always @(*) begin
        case (byte_index)
            9'd0:    next_byte = command_address[23:16];
            9'd1:    next_byte = command_address[15:8];
            9'd2:    next_byte = command_address[7:0];
            default: next_byte = command == C_PROGRAM ? buffer_read_data : 8'h00;
        endcase
    end

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            flash_state     <= F_IDLE;
            command         <= 3'd0;
            command_address <= 24'd0;
            byte_index      <= 9'd0;
            byte_final      <= 9'd0;
            phase           <= 2'd0;
            bit_index       <= 3'd0;
            shift_out       <= 8'h00;
            shift_in        <= 7'd0;
            gap             <= 4'd0;
            identity        <= 24'd0;
            flash_status    <= 8'h00;
            refused         <= 1'b0;
            dropped         <= 1'b0;
            flash_cs_n      <= 1'b1;
            page_write      <= 1'b0;
            page_address    <= 8'h00;
            page_data       <= 8'h00;
        end else begin
            page_write <= 1'b0;

            case (flash_state)
                F_IDLE: begin
                    phase     <= 2'd0;
                    bit_index <= 3'd0;
                    if (command_write && known) begin
                        dropped <= 1'b0;
                        refused <= guarded;
                        if (!guarded) begin
                            command         <= new_command;
                            command_address <= address;
                            shift_out       <= opcode;
                            byte_index      <= 9'd0;
                            byte_final      <= last_byte;
                            flash_cs_n      <= 1'b0;
                            flash_state     <= F_SHIFT;
                        end
                    end
                end

                F_SHIFT: begin
                    phase <= phase + 1'b1;
                    if (phase == 2'd3) begin
                        shift_in  <= received[6:0];
                        shift_out <= {shift_out[6:0], 1'b0};
                        bit_index <= bit_index + 1'b1;
                    end

                    if (byte_end) begin
                        if (command == C_READ_ID)
                            identity <= {identity[15:0], received};
                        if (command == C_READ_STATUS)
                            flash_status <= received;
                        if (command == C_READ && byte_index >= 9'd4) begin
                            page_write   <= 1'b1;
                            page_address <= byte_index[7:0] - 8'd4;
                            page_data    <= received;
                        end

                        if (byte_index == byte_final) begin
                            gap         <= 4'd0;
                            flash_state <= F_GAP;
                        end else begin
                            byte_index <= byte_index + 1'b1;
                            shift_out  <= next_byte;
                        end
                    end
                end

                // CS# stays high for 16 cycles, well over the part's minimum
                default: begin
                    flash_cs_n <= 1'b1;
                    gap        <= gap + 1'b1;
                    if (gap == 4'hF)
                        flash_state <= F_IDLE;
                end
            endcase

            if (command_write && busy)
                dropped <= 1'b1;
        end
    end

    assign flash_mosi = shift_out[7];

    // The configuration clock pin is reached only through this primitive.
    wire spi_clock = flash_state == F_SHIFT && phase[1];

    USRMCLK u_usrmclk (
        .USRMCLKI  (spi_clock),
        .USRMCLKTS (1'b0)
    );

    // -----------------------------------------------------------------------
    // Register access
    // -----------------------------------------------------------------------
    // A buffer word moves one byte per cycle. While a command runs the
    // buffer belongs to it, so buffer reads return zero and writes are
    // ignored.
    localparam [1:0] H_IDLE  = 2'd0,
                     H_WRITE = 2'd1,
                     H_READ  = 2'd2;

    reg [1:0]  host_state;
    reg [2:0]  host_step;
    reg [5:0]  host_word;
    reg [31:0] host_data;

    wire buffer_access = reg_addr[9:6] == A_BUFFER;
    wire host_buffer   = (reg_wr || reg_rd) && buffer_access && !busy;

    assign buffer_read_address  = busy ? byte_index[7:0] - 8'd3 : {host_word, host_step[1:0]};
    assign buffer_write         = page_write || host_state == H_WRITE;
    assign buffer_write_address = page_write ? page_address : {host_word, host_step[1:0]};
    assign buffer_write_data    = page_write ? page_data : host_data[31:24];

    always @(posedge clk_proc or posedge rst_proc) begin
        if (rst_proc) begin
            host_state <= H_IDLE;
            host_step  <= 3'd0;
            host_word  <= 6'd0;
            host_data  <= 32'd0;
            address    <= 24'd0;
            reg_rdata  <= 32'd0;
            reg_ack    <= 1'b0;
        end else begin
            reg_ack <= 1'b0;

            case (host_state)
                H_WRITE: begin
                    host_step <= host_step + 1'b1;
                    host_data <= {host_data[23:0], 8'h00};
                    if (host_step == 3'd3) begin
                        reg_ack    <= 1'b1;
                        host_state <= H_IDLE;
                    end
                end

                H_READ: begin
                    host_step <= host_step + 1'b1;
                    if (host_step != 3'd0)
                        host_data <= {host_data[23:0], buffer_read_data};
                    if (host_step == 3'd4) begin
                        reg_rdata  <= {host_data[23:0], buffer_read_data};
                        reg_ack    <= 1'b1;
                        host_state <= H_IDLE;
                    end
                end

                default: begin
                    host_step <= 3'd0;
                    if (host_buffer) begin
                        host_word  <= reg_addr[5:0];
                        host_data  <= reg_wdata;
                        host_state <= reg_wr ? H_WRITE : H_READ;
                    end else if (reg_wr || reg_rd) begin
                        reg_ack <= 1'b1;
                        if (reg_wr && reg_addr == A_ADDRESS)
                            address <= reg_wdata[23:0];
                        case (reg_addr)
                            A_COMMAND: reg_rdata <= {29'd0, command};
                            A_ADDRESS: reg_rdata <= {8'd0, address};
                            A_STATUS:  reg_rdata <= {16'd0, flash_status, 5'd0, dropped, refused, busy};
                            A_ID:      reg_rdata <= {8'd0, identity};
                            default:   reg_rdata <= 32'd0;
                        endcase
                    end
                end
            endcase
        end
    end

endmodule
