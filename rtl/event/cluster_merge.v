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
    // being taken.
    reg  [7:0] grant;
    reg  [7:0] above;
    reg  [2:0] granted_chip;
    wire       load     = !rst && (!out_valid || out_ready);
    wire       transfer = load && next_valid;
    wire       advance  = !next_valid || transfer;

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
            next_valid   <= 1'b0;
            above        <= 8'd0;
            granted_chip <= 3'd0;
        end else if (advance) begin
            grant      <= first_one;
            next_valid <= pool != 8'd0;
            if (pool != 8'd0) begin
                above        <= upper;
                granted_chip <= {|first_one[7:4], first_one[7] | first_one[6] | first_one[3] | first_one[2],
                                 first_one[7] | first_one[5] | first_one[3] | first_one[1]};
            end
        end
    end

    wire       next_valid_next = advance ? pool != 8'd0 : next_valid;
    wire [3:0] pair_next       = {first_one[7] | first_one[6], first_one[5] | first_one[4],
                                  first_one[3] | first_one[2], first_one[1] | first_one[0]};
    wire       odd_next        = first_one[7] | first_one[5] | first_one[3] | first_one[1];

    // -----------------------------------------------------------------------
    // Data select
    // -----------------------------------------------------------------------
    // The chain bits are cut into slices of SLICE_W bits. Each slice keeps
    // its own copy of the grant and of next_valid, and forms its own load
    // enable, so no grant bit or enable spans the whole word. The keep
    // attributes stop yosys from merging the copies, which have equal
    // inputs. Most bits pass the four-LUT select chain, with the grant as a
    // one-hot chip pair and the odd bit of the chip number. The first
    // arrival also feeds the window compares in the same cycle, so it takes
    // the shallower AND-OR of the one-hot grant itself.
    localparam SLICE_W = 42;
    localparam SLICES  = (`CLU_W - 36 + SLICE_W - 1) / SLICE_W;

    function [`CLU_W-1:0] first_field;
        input unused;
        begin
            first_field             = {`CLU_W{unused}};
            first_field[`CLU_FIRST] = ~first_field[`CLU_FIRST];
        end
    endfunction

    localparam [`CLU_W-1:0] SHALLOW = first_field(1'b0);

    // Slice of a chain bit, counted over the chain bits below it
    function integer chain_slice;
        input integer position;
        integer       below;
        integer       ordinal;
        begin
            ordinal = 0;
            for (below = 0; below < position; below = below + 1)
                if (!SHALLOW[below])
                    ordinal = ordinal + 1;
            chain_slice = ordinal / SLICE_W;
        end
    endfunction

    wire [`CLU_W-1:0]   selected;
    wire [SLICES-1:0]   slice_load;
    wire [4*SLICES-1:0] slice_pair;
    wire [SLICES-1:0]   slice_odd;
    wire                taken = !out_valid || out_ready;

    genvar slice;
    generate
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : control
            reg [3:0] pair;
            reg       odd;
            reg       next_copy;

            (* keep *)
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    pair      <= 4'd0;
                    odd       <= 1'b0;
                    next_copy <= 1'b0;
                end else begin
                    next_copy <= next_valid_next;
                    if (advance) begin
                        pair <= pair_next;
                        odd  <= odd_next;
                    end
                end
            end

            assign slice_load[slice]        = next_copy && taken;
            assign slice_pair[4*slice +: 4] = pair;
            assign slice_odd[slice]         = odd;
        end
    endgenerate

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

                always @(posedge clk) begin
                    if (transfer)
                        out_data[position] <= selected[position];
                end
            end else begin : chain
                localparam integer SLICE = chain_slice(position);

                event_select u_select (
                    .data   (column),
                    .pair   (slice_pair[4*SLICE +: 4]),
                    .odd    (slice_odd[SLICE]),
                    .picked (selected[position])
                );

                always @(posedge clk) begin
                    if (slice_load[SLICE])
                        out_data[position] <= selected[position];
                end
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

    assign next_first = selected[`CLU_FIRST];

endmodule
