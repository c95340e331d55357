// ===========================================================================
// cluster_merge.v
// Round-robin merge of the eight builder streams
// ===========================================================================

`include "mfx_defs.vh"

module cluster_merge (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [7:0]           in_valid,
    input  wire [8*`CLU_W-1:0]  in_data,
    output wire [7:0]           in_ready,

    output reg                  out_valid,
    output reg  [2:0]           out_chip,
    output reg  [`CLU_W-1:0]    out_data,
    input  wire                 out_ready
);

    // -----------------------------------------------------------------------
    // Grant
    // -----------------------------------------------------------------------
    // The grant is registered one cycle ahead of the transfer, so the wide
    // select is a plain AND-OR on a register. The chip granted now is left
    // out of the next grant, because its valid still shows the cluster that
    // is being taken.
    reg  [7:0] grant;
    reg  [2:0] granted_chip;
    wire       load     = !rst && (!out_valid || out_ready);
    wire       transfer = load && (grant != 8'd0);

    assign in_ready = load ? grant : 8'd0;

    wire [7:0] candidates = in_valid & ~grant;
    wire [7:0] after_last = candidates & ~((8'd2 << granted_chip) - 8'd1);
    wire [7:0] pool       = (after_last != 8'd0) ? after_last : candidates;
    wire       found      = pool != 8'd0;
    reg  [2:0] pick;
    integer    bit_index;

    always @(*) begin
        pick = 3'd0;
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
            if (pool[bit_index])
                pick = bit_index[2:0];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            grant        <= 8'd0;
            granted_chip <= 3'd7;
        end else if (grant == 8'd0 || transfer) begin
            grant <= found ? (8'd1 << pick) : 8'd0;
            if (found)
                granted_chip <= pick;
        end
    end

    // -----------------------------------------------------------------------
    // Data select
    // -----------------------------------------------------------------------
    reg [`CLU_W-1:0] selected;
    integer          chip;

    always @(*) begin
        selected = {`CLU_W{1'b0}};
        for (chip = 0; chip < 8; chip = chip + 1)
            selected = selected | (in_data[chip*`CLU_W +: `CLU_W] & {`CLU_W{grant[chip]}});
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_chip  <= 3'd0;
        end else if (load) begin
            out_valid <= transfer;
            if (transfer)
                out_chip <= granted_chip;
        end
    end

    always @(posedge clk) begin
        if (transfer)
            out_data <= selected;
    end

endmodule
