// ===========================================================================
// mfx_fifo.v
// Single-clock FIFO, first word fall through
// ===========================================================================

module mfx_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                wr_en,
    input  wire [WIDTH-1:0]    wr_data,
    output wire                full,
    input  wire                rd_en,
    output wire [WIDTH-1:0]    rd_data,
    output wire                empty,
    output reg  [DEPTH_LOG2:0] level
);

    reg [WIDTH-1:0]      mem [0:(1<<DEPTH_LOG2)-1];
    reg [DEPTH_LOG2-1:0] wr_ptr;
    reg [DEPTH_LOG2-1:0] rd_ptr;
    reg                  level_zero;

    wire do_wr = wr_en && !full;
    wire do_rd = rd_en && !empty;

    assign full    = level[DEPTH_LOG2];
    assign empty   = level_zero;
    assign rd_data = mem[rd_ptr];

    always @(posedge clk) begin
        if (do_wr)
            mem[wr_ptr] <= wr_data;
    end

    // Level steps and the empty flag come from registers, so a write enable
    // passes one look-up table and no carry chain on its way to the level
    wire [DEPTH_LOG2:0] level_up   = level + 1'b1;
    wire [DEPTH_LOG2:0] level_down = level - 1'b1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr     <= 0;
            rd_ptr     <= 0;
            level      <= 0;
            level_zero <= 1'b1;
        end else begin
            if (do_wr)
                wr_ptr <= wr_ptr + 1'b1;
            if (do_rd)
                rd_ptr <= rd_ptr + 1'b1;
            if (do_wr != do_rd) begin
                level      <= do_wr ? level_up : level_down;
                level_zero <= !do_wr && level == {{DEPTH_LOG2{1'b0}}, 1'b1};
            end
        end
    end

endmodule
