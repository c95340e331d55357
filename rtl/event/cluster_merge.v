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
    input  wire                 out_ready,

    output reg                  next_valid,
    output wire [35:0]          next_first
);

    // -----------------------------------------------------------------------
    // Grant
    // -----------------------------------------------------------------------
    // The grant is registered one cycle ahead of the transfer, so the wide
    // select works from registers alone. The chip granted now is left out of
    // the next grant, because its valid still shows the cluster that is
    // being taken. The grant is also kept as a one-hot chip pair and the
    // odd bit of the chip number for the select chain below.
    reg  [7:0] grant;
    reg  [3:0] pair;
    reg        odd;
    reg  [7:0] above;
    reg  [2:0] granted_chip;
    wire       load     = !rst && (!out_valid || out_ready);
    wire       transfer = load && next_valid;

    assign in_ready = load ? grant : 8'd0;

    // Round robin: the first requesting chip after the last one granted,
    // else the first requesting chip.
    wire [7:0] candidates = in_valid & ~grant;
    wire [7:0] after_last = candidates & above;
    wire [7:0] pool       = (after_last != 8'd0) ? after_last : candidates;
    reg  [7:0] lower;
    reg  [7:0] upper;
    integer    chip_index;

    always @(*) begin
        lower[0] = 1'b0;
        for (chip_index = 1; chip_index < 8; chip_index = chip_index + 1)
            lower[chip_index] = lower[chip_index-1] || pool[chip_index-1];
    end

    wire [7:0] first_one = pool & ~lower;

    always @(*) begin
        upper[0] = 1'b0;
        for (chip_index = 1; chip_index < 8; chip_index = chip_index + 1)
            upper[chip_index] = upper[chip_index-1] || first_one[chip_index-1];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            grant        <= 8'd0;
            pair         <= 4'd0;
            odd          <= 1'b0;
            next_valid   <= 1'b0;
            above        <= 8'd0;
            granted_chip <= 3'd0;
        end else if (!next_valid || transfer) begin
            grant      <= first_one;
            pair       <= {first_one[7] | first_one[6], first_one[5] | first_one[4],
                           first_one[3] | first_one[2], first_one[1] | first_one[0]};
            odd        <= first_one[7] | first_one[5] | first_one[3] | first_one[1];
            next_valid <= pool != 8'd0;
            if (pool != 8'd0) begin
                above        <= upper;
                granted_chip <= {|first_one[7:4], first_one[7] | first_one[6] | first_one[3] | first_one[2],
                                 first_one[7] | first_one[5] | first_one[3] | first_one[1]};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Data select
    // -----------------------------------------------------------------------
    // Most bits pass the four-LUT select chain. The first arrival also feeds
    // the window compares in the same cycle, so it keeps the shallower
    // AND-OR of the one-hot grant.
    function [`CLU_W-1:0] first_field;
        input unused;
        begin
            first_field             = {`CLU_W{unused}};
            first_field[`CLU_FIRST] = ~first_field[`CLU_FIRST];
        end
    endfunction

    localparam [`CLU_W-1:0] SHALLOW = first_field(1'b0);

    wire [`CLU_W-1:0] selected;

    genvar position;
    generate
        for (position = 0; position < `CLU_W; position = position + 1) begin : select
            wire [7:0] column;
            genvar     chip;

            for (chip = 0; chip < 8; chip = chip + 1) begin : gather
                assign column[chip] = in_data[chip*`CLU_W + position];
            end

            if (SHALLOW[position]) begin : shallow
                assign selected[position] = |(column & grant);
            end else begin : chain
                event_select u_select (
                    .data   (column),
                    .pair   (pair),
                    .odd    (odd),
                    .picked (selected[position])
                );
            end
        end
    endgenerate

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

    assign next_first = selected[`CLU_FIRST];

endmodule
