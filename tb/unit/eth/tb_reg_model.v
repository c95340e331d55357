// ===========================================================================
// tb_reg_model.v
// Register file stand-in with random answer latency
// ===========================================================================

`timescale 1ps / 1ps

module tb_reg_model (
    input  wire        clk,
    input  wire        rst,

    input  wire [15:0] reg_addr,
    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output reg         reg_err,
    output reg         reg_ack,

    output reg  [47:0] board_mac,
    output reg  [31:0] board_ip,
    output reg  [47:0] dest_mac,
    output reg  [31:0] dest_ip,
    output reg  [15:0] dest_port,
    output reg  [15:0] data_port,

    output reg  [9:0]  flash_addr,
    output reg         flash_wr,
    output reg         flash_rd,
    output reg  [31:0] flash_wdata,
    input  wire [31:0] flash_rdata,
    input  wire        flash_ack,

    output reg  [31:0] writes,
    output reg  [31:0] control_writes,
    output reg  [31:0] overlaps
);

    // -----------------------------------------------------------------------
    // Registers, a subset of the configuration block
    // -----------------------------------------------------------------------
    reg        run;
    reg [15:0] release_delay;
    reg [15:0] pending_addr;
    reg        pending_wr;
    reg [31:0] pending_wdata;
    reg        pending;
    reg        waiting_flash;
    reg [2:0]  delay;
    reg [15:0] lfsr;

    initial begin
        writes         = 0;
        control_writes = 0;
        overlaps       = 0;
        lfsr           = 16'hACE1;
    end

    // Counted outside the reset, so a soft reset cannot hide a second write
    always @(posedge clk) begin
        if (reg_wr)
            writes <= writes + 1;
        if (reg_wr && reg_addr == 16'h0002)
            control_writes <= control_writes + 1;
        if ((reg_wr || reg_rd) && (pending || waiting_flash))
            overlaps <= overlaps + 1;
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            run           <= 1'b0;
            release_delay <= 16'd5376;
            board_mac     <= 48'h02004D460001;
            board_ip      <= 32'hC0A80110;
            dest_mac      <= 48'hFFFFFFFFFFFF;
            dest_ip       <= 32'hC0A801FF;
            dest_port     <= 16'h4D47;
            data_port     <= 16'h4D47;
            reg_rdata     <= 32'd0;
            reg_err       <= 1'b0;
            reg_ack       <= 1'b0;
            pending       <= 1'b0;
            pending_addr  <= 16'd0;
            pending_wr    <= 1'b0;
            pending_wdata <= 32'd0;
            waiting_flash <= 1'b0;
            delay         <= 3'd0;
            flash_addr    <= 10'd0;
            flash_wr      <= 1'b0;
            flash_rd      <= 1'b0;
            flash_wdata   <= 32'd0;
        end else begin
            reg_ack  <= 1'b0;
            reg_err  <= 1'b0;
            flash_wr <= 1'b0;
            flash_rd <= 1'b0;

            if ((reg_wr || reg_rd) && !pending && !waiting_flash) begin
                if (reg_addr[15:10] == 6'h03) begin
                    waiting_flash <= 1'b1;
                    flash_addr    <= reg_addr[9:0];
                    flash_wr      <= reg_wr;
                    flash_rd      <= reg_rd;
                    flash_wdata   <= reg_wdata;
                end else begin
                    pending       <= 1'b1;
                    pending_addr  <= reg_addr;
                    pending_wr    <= reg_wr;
                    pending_wdata <= reg_wdata;
                    delay         <= lfsr[2:0];
                end
            end

            if (waiting_flash && flash_ack) begin
                waiting_flash <= 1'b0;
                reg_ack       <= 1'b1;
                reg_rdata     <= flash_rdata;
            end

            if (pending) begin
                if (delay != 3'd0) begin
                    delay <= delay - 1'b1;
                end else begin
                    pending   <= 1'b0;
                    reg_ack   <= 1'b1;
                    reg_rdata <= 32'd0;
                    case (pending_addr)
                        16'h0000: reg_rdata <= 32'h4D464558;
                        16'h0001: reg_rdata <= 32'h00010000;
                        16'h0002: begin
                            reg_rdata <= {31'd0, run};
                            if (pending_wr)
                                run <= pending_wdata[0];
                        end
                        16'h0005: begin
                            reg_rdata <= {16'd0, release_delay};
                            if (pending_wr)
                                release_delay <= pending_wdata[15:0];
                        end
                        16'h0040: begin
                            reg_rdata <= {16'd0, board_mac[47:32]};
                            if (pending_wr)
                                board_mac[47:32] <= pending_wdata[15:0];
                        end
                        16'h0041: begin
                            reg_rdata <= board_mac[31:0];
                            if (pending_wr)
                                board_mac[31:0] <= pending_wdata;
                        end
                        16'h0042: begin
                            reg_rdata <= board_ip;
                            if (pending_wr)
                                board_ip <= pending_wdata;
                        end
                        16'h0045: begin
                            reg_rdata <= dest_ip;
                            if (pending_wr)
                                dest_ip <= pending_wdata;
                        end
                        16'h0046: begin
                            reg_rdata <= {16'd0, dest_port};
                            if (pending_wr)
                                dest_port <= pending_wdata[15:0];
                        end
                        default: reg_err <= 1'b1;
                    endcase
                end
            end
        end
    end

endmodule
