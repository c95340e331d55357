// ===========================================================================
// cluster_ram.v
// Block RAM with byte writes, registered read
// ===========================================================================

module cluster_ram #(
    parameter WIDTH      = 36,
    parameter DEPTH_LOG2 = 9,
    parameter BYTES      = 1,
    parameter GARBLE     = 0
) (
    input  wire                  clk,
    input  wire                  wr_en,
    input  wire [BYTES-1:0]      wr_byte,
    input  wire [DEPTH_LOG2-1:0] wr_addr,
    input  wire [WIDTH-1:0]      wr_data,
    input  wire                  rd_en,
    input  wire [DEPTH_LOG2-1:0] rd_addr,
    output reg  [WIDTH-1:0]      rd_data
);

    localparam BYTE_W = WIDTH / BYTES;

    // The builder never trusts the data of a read that meets a write to the
    // same word, so the collision bypass that synthesis would otherwise add
    // is left out. Simulation returns unknown data in that case, or random
    // data where the reader repairs the word itself (GARBLE).
    (* no_rw_check *)
    reg [WIDTH-1:0] mem [0:(1<<DEPTH_LOG2)-1];

    integer b;

`ifndef SYNTHESIS
    reg [WIDTH-1:0] garble;
    integer         g;

    always @(posedge clk)
        for (g = 0; g < WIDTH; g = g + 1)
            garble[g] <= $random < 0;
`endif

    always @(posedge clk) begin
        for (b = 0; b < BYTES; b = b + 1)
            if (wr_en && wr_byte[b])
                mem[wr_addr][BYTE_W*b +: BYTE_W] <= wr_data[BYTE_W*b +: BYTE_W];
    end

    always @(posedge clk) begin
        if (rd_en) begin
`ifdef SYNTHESIS
            rd_data <= mem[rd_addr];
`else
            if (wr_en && wr_addr == rd_addr)
                rd_data <= GARBLE ? garble : {WIDTH{1'bx}};
            else
                rd_data <= mem[rd_addr];
`endif
        end
    end

endmodule
