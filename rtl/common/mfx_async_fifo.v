// ===========================================================================
// mfx_async_fifo.v
// Dual-clock FIFO with Gray pointers
// ===========================================================================

module mfx_async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire [DEPTH_LOG2:0] wr_level,

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty
);

    // ---------------------------------------------------------------------
    // Flush on either reset
    // ---------------------------------------------------------------------
    // Each side's reset is carried to the other side so that a reset of one
    // domain alone empties the FIFO on both sides.
    wire rd_rst_at_wr;
    wire wr_rst_at_rd;
    mfx_sync #(.RESET_VALUE(1)) u_rr (.clk(wr_clk), .rst(rd_rst), .d(1'b0), .q(rd_rst_at_wr));
    mfx_sync #(.RESET_VALUE(1)) u_wr (.clk(rd_clk), .rst(wr_rst), .d(1'b0), .q(wr_rst_at_rd));
    wire wr_flush = wr_rst | rd_rst_at_wr;
    wire rd_flush = rd_rst | wr_rst_at_rd;

    // ---------------------------------------------------------------------
    // Write side
    // ---------------------------------------------------------------------
    reg  [DEPTH_LOG2:0] wr_bin;
    reg  [DEPTH_LOG2:0] wr_gray;
    reg  [DEPTH_LOG2:0] rd_bin;
    reg  [DEPTH_LOG2:0] rd_gray;
    wire [DEPTH_LOG2:0] rd_gray_at_wr;

    wire [DEPTH_LOG2:0] wr_bin_next = wr_bin + 1'b1;

    always @(posedge wr_clk or posedge wr_flush) begin
        if (wr_flush) begin
            wr_bin  <= 0;
            wr_gray <= 0;
        end else if (wr_en && !wr_full) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    mfx_sync #(.WIDTH(DEPTH_LOG2+1)) u_rg (.clk(wr_clk), .rst(wr_flush), .d(rd_gray), .q(rd_gray_at_wr));

    assign wr_full = wr_gray == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};

    reg [DEPTH_LOG2:0] rd_bin_at_wr;
    integer i;
    always @(*) begin
        rd_bin_at_wr[DEPTH_LOG2] = rd_gray_at_wr[DEPTH_LOG2];
        for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
            rd_bin_at_wr[i] = rd_bin_at_wr[i+1] ^ rd_gray_at_wr[i];
    end
    assign wr_level = wr_bin - rd_bin_at_wr;

    // ---------------------------------------------------------------------
    // Storage
    // ---------------------------------------------------------------------
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];

    always @(posedge wr_clk) begin
        if (wr_en && !wr_full)
            mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end

    // ---------------------------------------------------------------------
    // Read side, first word fall through
    // ---------------------------------------------------------------------
    wire [DEPTH_LOG2:0] wr_gray_at_rd;

    wire [DEPTH_LOG2:0] rd_bin_next = rd_bin + 1'b1;

    always @(posedge rd_clk or posedge rd_flush) begin
        if (rd_flush) begin
            rd_bin  <= 0;
            rd_gray <= 0;
        end else if (rd_en && !rd_empty) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    mfx_sync #(.WIDTH(DEPTH_LOG2+1)) u_wg (.clk(rd_clk), .rst(rd_flush), .d(wr_gray), .q(wr_gray_at_rd));

    assign rd_empty = rd_gray == wr_gray_at_rd;
    assign rd_data  = mem[rd_bin[DEPTH_LOG2-1:0]];

endmodule
