// ===========================================================================
// inversion.v
// ToT-to-energy inversion for a pair of chips
// ===========================================================================

`include "mfx_defs.vh"

module inversion #(
    parameter FIRST_CHIP      = 0,
    parameter STEPS_PER_STAGE = 2
) (
    input  wire                      clk,
    input  wire                      rst,

    input  wire [1:0]                in_valid,
    output wire [1:0]                in_ready,
    input  wire [2*(`ITEM_W+72)-1:0] in_data,

    output wire [1:0]                out_valid,
    input  wire [1:0]                out_ready,
    output wire [2*`CAL_W-1:0]       out_data,

    input  wire [39:0]               threshold,

    output reg  [1:0]                masked,
    output reg  [1:0]                below_threshold,
    output reg  [1:0]                coef_mismatch
);

    localparam [2:0] CHIP_A = FIRST_CHIP;
    localparam [2:0] CHIP_B = FIRST_CHIP + 1;
    localparam IN_W         = `ITEM_W + 72;

    // Item fields kept in the side's slot: flags, col, row, time
    localparam SLOT_W       = 60;

    // -----------------------------------------------------------------------
    // Schedule
    // -----------------------------------------------------------------------
    // An item is taken in cycle 0, and its root leaves in cycle ROOT_CYCLE.
    // Fields not used by the arithmetic wait in LUT RAM delay lines, which
    // hold at most 16 cycles, so STEPS_PER_STAGE is 2, 4, 5, 10 or 20.
    localparam ROOT_CYCLE   = 4 + 20 / STEPS_PER_STAGE;
    localparam SUM_DELAY    = ROOT_CYCLE - 1;
    localparam SCALE_DELAY  = ROOT_CYCLE;
    localparam FLAG_DELAY   = ROOT_CYCLE + 1;
    localparam FINISH_CYCLE = ROOT_CYCLE + 3;

    // -----------------------------------------------------------------------
    // Address check
    // -----------------------------------------------------------------------
    function [7:0] address_crc;
        input [18:0] address;
        integer      bit_index;
        reg          feedback;
        begin
            address_crc = 8'h00;
            for (bit_index = 18; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback    = address_crc[7] ^ address[bit_index];
                address_crc = {address_crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Inputs per side
    // -----------------------------------------------------------------------
    wire [`ITEM_W-1:0] item_a = in_data[72 +: `ITEM_W];
    wire [71:0]        word_a = in_data[0 +: 72];
    wire [`ITEM_W-1:0] item_b = in_data[IN_W + 72 +: `ITEM_W];
    wire [71:0]        word_b = in_data[IN_W +: 72];

    // A marker's word is not read, so a marker never carries a mismatch
    wire [1:0] mismatch;
    assign mismatch[0] = ~item_a[`ITEM_MARKER] &
                         (word_a[71:64] != address_crc({CHIP_A, item_a[`ITEM_ROW], item_a[`ITEM_COL]}));
    assign mismatch[1] = ~item_b[`ITEM_MARKER] &
                         (word_b[71:64] != address_crc({CHIP_B, item_b[`ITEM_ROW], item_b[`ITEM_COL]}));

    // -----------------------------------------------------------------------
    // Credit per side
    // -----------------------------------------------------------------------
    // A side is taken only while it has a free slot for the item, so the
    // pipeline never stalls and one side's back-pressure never holds up the
    // other.
    wire [1:0] room;
    wire [1:0] offer = in_valid & room & {2{~rst}};
    reg        favour;

    wire take1 = offer[1] & (~offer[0] | favour);
    wire take0 = offer[0] & ~take1;
    wire take  = take0 | take1;
    assign in_ready = {take1, take0};

    always @(posedge clk or posedge rst) begin
        if (rst)
            favour <= 1'b0;
        else if (take0)
            favour <= 1'b1;
        else if (take1)
            favour <= 1'b0;
    end

    // -----------------------------------------------------------------------
    // Valid chain
    // -----------------------------------------------------------------------
    reg [FINISH_CYCLE:1] valid;

    always @(posedge clk or posedge rst) begin
        if (rst)
            valid <= {FINISH_CYCLE{1'b0}};
        else
            valid <= {valid[FINISH_CYCLE-1:1], take};
    end

    // -----------------------------------------------------------------------
    // Delay lines
    // -----------------------------------------------------------------------
    // Each line is written every cycle at line_write and read DELAY cycles
    // later at line_write - DELAY, so one counter serves all three.
    reg [3:0] line_write;

    always @(posedge clk or posedge rst) begin
        if (rst)
            line_write <= 4'd0;
        else
            line_write <= line_write + 4'd1;
    end

    wire [3:0] sum_read   = line_write - SUM_DELAY[3:0];
    wire [3:0] scale_read = line_write - SCALE_DELAY[3:0];
    wire [3:0] flag_read  = line_write - FLAG_DELAY[3:0];

    // -----------------------------------------------------------------------
    // Cycle 0, merge and U' = 64 tot - b
    // -----------------------------------------------------------------------
    // Every step of the specification is a multiple of four before the root,
    // so the unit works on U' = U/4, D' = D/4 and P' = (U + 4at)/4. Then
    // S = 16 (D'^2 + 64k), and |D'| fits one 18-bit multiplier.
    wire [11:0] tot    = take1 ? item_b[`ITEM_TOT]    : item_a[`ITEM_TOT];
    wire        marker = take1 ? item_b[`ITEM_MARKER] : item_a[`ITEM_MARKER];
    wire [63:0] word   = take1 ? word_b[63:0]         : word_a[63:0];

    wire [15:0] b     = word[62:47];
    wire [11:0] at    = word[46:35];
    wire [16:0] k     = word[34:18];
    wire [17:0] scale = word[17:0];

    reg [18:0] s1_u;
    reg [11:0] s1_at;
    reg [16:0] s1_k;
    reg [3:0]  s1_flags;

    always @(posedge clk) begin
        s1_u     <= {1'b0, tot, 6'd0} - {3'd0, b};
        s1_at    <= at;
        s1_k     <= k;
        s1_flags <= {take1, marker, word[63], take1 ? mismatch[1] : mismatch[0]};
    end

    reg [17:0] scale_line [0:15];

    always @(posedge clk)
        scale_line[line_write] <= scale;

    // -----------------------------------------------------------------------
    // Cycle 1, |D'| and P'
    // -----------------------------------------------------------------------
    // |D'| is below 2^18, so the sign of the negated difference goes unread.
    wire [18:0] d_plus  = s1_u - {7'd0, s1_at};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] d_minus = {7'd0, s1_at} - s1_u;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [19:0] p       = {s1_u[18], s1_u} + {8'd0, s1_at};

    reg [17:0] s2_magnitude;
    reg [16:0] s2_k;

    always @(posedge clk) begin
        s2_magnitude <= d_plus[18] ? d_minus[17:0] : d_plus[17:0];
        s2_k         <= s1_k;
    end

    reg [19:0] sum_line  [0:15];
    reg [3:0]  flag_line [0:15];

    always @(posedge clk) begin
        sum_line[line_write]  <= p;
        flag_line[line_write] <= s1_flags;
    end

    // -----------------------------------------------------------------------
    // Cycles 2 and 3, S' = D'^2 + 64k
    // -----------------------------------------------------------------------
    reg [35:0] s3_square;
    reg [16:0] s3_k;
    reg [35:0] s4_square;

    always @(posedge clk) begin
        s3_square <= s2_magnitude * s2_magnitude;
        s3_k      <= s2_k;
        s4_square <= s3_square + {13'd0, s3_k, 6'd0};
    end

    // -----------------------------------------------------------------------
    // Square root of S = 16 S'
    // -----------------------------------------------------------------------
    wire [19:0] root;

    inversion_root #(
        .STEPS_PER_STAGE (STEPS_PER_STAGE)
    ) u_root (
        .clk       (clk),
        .in_square ({s4_square, 4'd0}),
        .out_root  (root)
    );

    // -----------------------------------------------------------------------
    // N = 4P' + R
    // -----------------------------------------------------------------------
    // R = isqrt(D^2 + 1024k) is at least |D|, so N = U + 4at + R is at least
    // 2 max(U, 4at) and never negative; the limit at zero has no work to do.
    reg [21:0] n;
    reg [17:0] n_scale;

    always @(posedge clk) begin
        n       <= {sum_line[sum_read], 2'b00} + {2'b00, root};
        n_scale <= scale_line[scale_read];
    end

    // -----------------------------------------------------------------------
    // E = (N x r + 2^17) >> 18
    // -----------------------------------------------------------------------
    // Only the product bits from 17 up matter to the rounding, so the low
    // partial product is kept from bit 17 and the half is added there, as
    // the free low bit of the doubled high product.
    reg [18:0] product_low;
    reg [21:0] product_high;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] low_full = n[17:0] * n_scale;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        product_low  <= low_full[35:17];
        product_high <= n[21:18] * n_scale;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] rounded = {5'd0, product_low} + {1'b0, product_high, 1'b1};
    /* verilator lint_on UNUSEDSIGNAL */

    reg [22:0] energy_full;
    reg [3:0]  finish_flags;
    reg [19:0] limit;

    wire [3:0] line_flags = flag_line[flag_read];

    always @(posedge clk) begin
        energy_full  <= rounded[23:1];
        finish_flags <= line_flags;
        limit        <= line_flags[3] ? threshold[39:20] : threshold[19:0];
    end

    // -----------------------------------------------------------------------
    // Limit, mask and threshold
    // -----------------------------------------------------------------------
    wire finish      = valid[FINISH_CYCLE];
    wire finish_side = finish_flags[3];
    wire hit         = finish & ~finish_flags[2];
    wire flagged     = hit & finish_flags[0];
    wire mask_drop   = hit & ~finish_flags[0] & finish_flags[1];
    wire saturated   = |energy_full[22:20];
    wire below_drop  = hit & ~finish_flags[0] & ~finish_flags[1] & ~saturated &
                       (energy_full[19:0] < limit);
    wire drop        = mask_drop | below_drop;

    wire [19:0] energy = (~hit | flagged) ? 20'd0 : saturated ? 20'hFFFFF : energy_full[19:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            masked          <= 2'b00;
            below_threshold <= 2'b00;
            coef_mismatch   <= 2'b00;
        end else begin
            masked          <= {mask_drop & finish_side, mask_drop & ~finish_side};
            below_threshold <= {below_drop & finish_side, below_drop & ~finish_side};
            coef_mismatch   <= {flagged & finish_side, flagged & ~finish_side};
        end
    end

    // -----------------------------------------------------------------------
    // Slots per side
    // -----------------------------------------------------------------------
    // An item's slot is claimed when it is taken, and its fields are written
    // there at once. Items of one side leave the pipeline in the order they
    // were taken, so the result and the marker bit go to the slot at done. A
    // dropped item leaves a marked slot, which the head passes over without
    // output.
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            reg [4:0] claim;
            reg [4:0] done;
            reg [4:0] head;

            reg [SLOT_W-1:0] fields  [0:15];
            reg [21:0]       results [0:15];

            wire [59:0] side_fields = (side == 0) ? item_a[71:12] : item_b[71:12];
            wire        side_take   = (side == 0) ? take0 : take1;
            wire        side_exit   = finish & (finish_side == side);
            wire [7:0]  side_flags  = side_fields[59:52] | ({7'd0, mismatch[side]} << `FLAG_M);

            always @(posedge clk) begin
                if (side_take)
                    fields[claim[3:0]] <= {side_flags, side_fields[51:0]};
                if (side_exit)
                    results[done[3:0]] <= {drop, finish_flags[2], energy};
            end

            wire [SLOT_W-1:0] head_fields = fields[head[3:0]];
            wire [21:0]       head_result = results[head[3:0]];
            wire              head_done   = head != done;
            wire              head_pass   = head_done & (head_result[21] | out_ready[side]);

            assign out_valid[side]                  = head_done & ~head_result[21];
            assign out_data[`CAL_W*side +: `CAL_W]  = {head_result[20], head_fields, head_result[19:0]};
            assign room[side]                       = ~((claim[4] != head[4]) & (claim[3:0] == head[3:0]));

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    claim <= 5'd0;
                    done  <= 5'd0;
                    head  <= 5'd0;
                end else begin
                    if (side_take)
                        claim <= claim + 5'd1;
                    if (side_exit)
                        done <= done + 5'd1;
                    if (head_pass)
                        head <= head + 5'd1;
                end
            end
        end
    endgenerate

endmodule
