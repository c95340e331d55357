// ===========================================================================
// event_ram_fifo.v
// First-word-fall-through FIFO in block RAM
// ===========================================================================

module event_ram_fifo #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                wr_en,
    input  wire                wr_commit,
    input  wire [WIDTH-1:0]    wr_data,
    output wire [DEPTH_LOG2:0] stored,

    input  wire                rd_en,
    output wire [WIDTH-1:0]    rd_data,
    output reg                 rd_valid
);

    // -----------------------------------------------------------------------
    // Pointers
    // -----------------------------------------------------------------------
    // wr_en writes the entry at the write position, wr_commit keeps it. An
    // entry can so be written in every cycle it is offered, and kept by a
    // late decision that does not reach the block RAM enables.
    reg  [DEPTH_LOG2:0] wr_ptr;
    reg  [DEPTH_LOG2:0] rd_ptr;

    wire full  = stored[DEPTH_LOG2];
    wire fetch = (stored != 0) && (!rd_valid || rd_en);

    assign stored = wr_ptr - rd_ptr;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr   <= 0;
            rd_ptr   <= 0;
            rd_valid <= 1'b0;
        end else begin
            if (wr_commit && !full)
                wr_ptr <= wr_ptr + 1'b1;
            if (fetch)
                rd_ptr <= rd_ptr + 1'b1;
            if (fetch)
                rd_valid <= 1'b1;
            else if (rd_en)
                rd_valid <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Storage, its read register is the output stage
    // -----------------------------------------------------------------------
    mfx_sdp_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_ram (
        .wr_clk  (clk),
        .wr_en   (wr_en && !full),
        .wr_addr (wr_ptr[DEPTH_LOG2-1:0]),
        .wr_data (wr_data),
        .rd_clk  (clk),
        .rd_en   (fetch),
        .rd_addr (rd_ptr[DEPTH_LOG2-1:0]),
        .rd_data (rd_data)
    );

endmodule
