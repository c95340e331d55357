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
    localparam IN_W        = `ITEM_W + 72;
    localparam QUEUE_LOG2  = 4;
    localparam QUEUE_DEPTH = 1 << QUEUE_LOG2;

    // Item fields that ride along: side, marker, flags, col, row, time
    localparam CARRY_W     = 62;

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

    function [3:0] square_of_two_bits;
        input [1:0] value;
        begin
            case (value)
                2'd0:    square_of_two_bits = 4'd0;
                2'd1:    square_of_two_bits = 4'd1;
                2'd2:    square_of_two_bits = 4'd4;
                default: square_of_two_bits = 4'd9;
            endcase
        end
    endfunction

    // -----------------------------------------------------------------------
    // Credit per side
    // -----------------------------------------------------------------------
    // A side is taken only while its output queue can hold every item in
    // flight, so the pipeline never stalls and one side's back-pressure never
    // holds up the other.
    wire [1:0] room;
    wire [1:0] offer = in_valid & room & {2{~rst}};
    reg        favour;

    wire take1 = offer[1] & (~offer[0] | favour);
    wire take0 = offer[0] & ~take1;
    assign in_ready = {take1, take0};

    // -----------------------------------------------------------------------
    // Stage 0, merge
    // -----------------------------------------------------------------------
    reg                s0_valid;
    reg                s0_side;
    reg [`ITEM_W-1:0]  s0_item;
    reg [71:0]         s0_word;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s0_valid <= 1'b0;
            favour   <= 1'b0;
        end else begin
            s0_valid <= take0 | take1;
            if (take0)
                favour <= 1'b1;
            else if (take1)
                favour <= 1'b0;
        end
    end

    always @(posedge clk) begin
        s0_side <= take1;
        {s0_item, s0_word} <= take1 ? in_data[IN_W +: IN_W] : in_data[0 +: IN_W];
    end

    // -----------------------------------------------------------------------
    // Stage 1, U and the address check
    // -----------------------------------------------------------------------
    wire [11:0] s0_tot   = s0_item[`ITEM_TOT];
    wire [15:0] s0_b     = s0_word[62:47];
    wire [2:0]  s0_chip  = CHIP_A + {2'b00, s0_side};

    reg                s1_valid;
    reg [CARRY_W-1:0]  s1_carry;
    reg                s1_mask;
    reg                s1_mismatch;
    reg signed [21:0]  s1_u;
    reg [13:0]         s1_at4;
    reg [16:0]         s1_k;
    reg [17:0]         s1_r;

    always @(posedge clk) begin
        s1_carry    <= {s0_side, s0_item[`ITEM_MARKER], s0_item[`ITEM_FLAGS], s0_item[`ITEM_COL],
                        s0_item[`ITEM_ROW], s0_item[`ITEM_TIME]};
        s1_mask     <= s0_word[63];
        s1_mismatch <= s0_word[71:64] != address_crc({s0_chip, s0_item[`ITEM_ROW], s0_item[`ITEM_COL]});
        s1_u        <= $signed({2'b00, s0_tot, 8'h00}) - $signed({4'h0, s0_b, 2'b00});
        s1_at4      <= {s0_word[46:35], 2'b00};
        s1_k        <= s0_word[34:18];
        s1_r        <= s0_word[17:0];
    end

    // -----------------------------------------------------------------------
    // Stage 2, D and the sum U + 4at
    // -----------------------------------------------------------------------
    // The ranges of tot, b and at keep D within -278,520 and 1,048,320, so
    // 21 bits hold D, |D| fits 20 bits and S = D*D + 1024k stays below 2^40.
    reg                s2_valid;
    reg [CARRY_W-1:0]  s2_carry;
    reg                s2_mask;
    reg                s2_mismatch;
    reg signed [20:0]  s2_d;
    reg signed [21:0]  s2_p;
    reg [16:0]         s2_k;
    reg [17:0]         s2_r;

    always @(posedge clk) begin
        s2_carry    <= s1_carry;
        s2_mask     <= s1_mask;
        s2_mismatch <= s1_mismatch;
        s2_d        <= s1_u[20:0] - $signed({7'h00, s1_at4});
        s2_p        <= s1_u + $signed({8'h00, s1_at4});
        s2_k        <= s1_k;
        s2_r        <= s1_r;
    end

    // -----------------------------------------------------------------------
    // Stage 3, magnitude of D
    // -----------------------------------------------------------------------
    reg                s3_valid;
    reg [CARRY_W-1:0]  s3_carry;
    reg                s3_mask;
    reg                s3_mismatch;
    reg [19:0]         s3_magnitude;
    reg signed [21:0]  s3_p;
    reg [16:0]         s3_k;
    reg [17:0]         s3_r;

    wire [19:0] s2_negated = -s2_d[19:0];

    always @(posedge clk) begin
        s3_carry     <= s2_carry;
        s3_mask      <= s2_mask;
        s3_mismatch  <= s2_mismatch;
        s3_magnitude <= s2_d[20] ? s2_negated : s2_d[19:0];
        s3_p         <= s2_p;
        s3_k         <= s2_k;
        s3_r         <= s2_r;
    end

    // -----------------------------------------------------------------------
    // Stage 4, partial products of D x D
    // -----------------------------------------------------------------------
    reg                s4_valid;
    reg [CARRY_W-1:0]  s4_carry;
    reg                s4_mask;
    reg                s4_mismatch;
    reg [35:0]         s4_low;
    reg [19:0]         s4_cross;
    reg [3:0]          s4_high;
    reg signed [21:0]  s4_p;
    reg [16:0]         s4_k;
    reg [17:0]         s4_r;

    wire [17:0] s3_low_part  = s3_magnitude[17:0];
    wire [1:0]  s3_high_part = s3_magnitude[19:18];

    always @(posedge clk) begin
        s4_carry    <= s3_carry;
        s4_mask     <= s3_mask;
        s4_mismatch <= s3_mismatch;
        s4_low      <= s3_low_part * s3_low_part;
        s4_cross    <= s3_low_part * s3_high_part;
        s4_high     <= square_of_two_bits(s3_high_part);
        s4_p        <= s3_p;
        s4_k        <= s3_k;
        s4_r        <= s3_r;
    end

    // -----------------------------------------------------------------------
    // Stages 5 and 6, S = D x D + 1024k
    // -----------------------------------------------------------------------
    reg                s5_valid;
    reg [CARRY_W-1:0]  s5_carry;
    reg                s5_mask;
    reg                s5_mismatch;
    reg [39:0]         s5_sum;
    reg [39:0]         s5_fixed;
    reg signed [21:0]  s5_p;
    reg [17:0]         s5_r;

    always @(posedge clk) begin
        s5_carry    <= s4_carry;
        s5_mask     <= s4_mask;
        s5_mismatch <= s4_mismatch;
        s5_sum      <= {4'h0, s4_low} + {1'b0, s4_cross, 19'd0};
        s5_fixed    <= {s4_high, 9'd0, s4_k, 10'd0};
        s5_p        <= s4_p;
        s5_r        <= s4_r;
    end

    reg                s6_valid;
    reg [CARRY_W-1:0]  s6_carry;
    reg                s6_mask;
    reg                s6_mismatch;
    reg [39:0]         s6_square;
    reg signed [21:0]  s6_p;
    reg [17:0]         s6_r;

    always @(posedge clk) begin
        s6_carry    <= s5_carry;
        s6_mask     <= s5_mask;
        s6_mismatch <= s5_mismatch;
        s6_square   <= s5_sum + s5_fixed;
        s6_p        <= s5_p;
        s6_r        <= s5_r;
    end

    // -----------------------------------------------------------------------
    // Square root
    // -----------------------------------------------------------------------
    localparam ROOT_PAYLOAD_W = CARRY_W + 2 + 22 + 18;

    wire                      root_valid;
    wire [19:0]               root_value;
    wire [ROOT_PAYLOAD_W-1:0] root_payload;

    inversion_root #(
        .STEPS_PER_STAGE (STEPS_PER_STAGE),
        .PAYLOAD_W       (ROOT_PAYLOAD_W)
    ) u_root (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (s6_valid),
        .in_square   (s6_square),
        .in_payload  ({s6_carry, s6_mask, s6_mismatch, s6_p, s6_r}),
        .out_valid   (root_valid),
        .out_root    (root_value),
        .out_payload (root_payload)
    );

    wire [CARRY_W-1:0] root_carry    = root_payload[ROOT_PAYLOAD_W-1 -: CARRY_W];
    wire               root_mask     = root_payload[41];
    wire               root_mismatch = root_payload[40];
    wire signed [21:0] root_p        = root_payload[39:18];
    wire [17:0]        root_r        = root_payload[17:0];

    // -----------------------------------------------------------------------
    // Stage 7, N = U + 4at + R
    // -----------------------------------------------------------------------
    reg                s7_valid;
    reg [CARRY_W-1:0]  s7_carry;
    reg                s7_mask;
    reg                s7_mismatch;
    reg [21:0]         s7_n;
    reg [17:0]         s7_r;

    wire signed [21:0] root_n = root_p + $signed({2'b00, root_value});

    always @(posedge clk) begin
        s7_carry    <= root_carry;
        s7_mask     <= root_mask;
        s7_mismatch <= root_mismatch;
        s7_n        <= root_n[21] ? 22'd0 : root_n;
        s7_r        <= root_r;
    end

    // -----------------------------------------------------------------------
    // Stage 8, partial products of N x r
    // -----------------------------------------------------------------------
    reg                s8_valid;
    reg [CARRY_W-1:0]  s8_carry;
    reg                s8_mask;
    reg                s8_mismatch;
    reg [35:0]         s8_low;
    reg [21:0]         s8_high;

    always @(posedge clk) begin
        s8_carry    <= s7_carry;
        s8_mask     <= s7_mask;
        s8_mismatch <= s7_mismatch;
        s8_low      <= s7_n[17:0] * s7_r;
        s8_high     <= s7_n[21:18] * s7_r;
    end

    // -----------------------------------------------------------------------
    // Stage 9, rounded product
    // -----------------------------------------------------------------------
    reg                s9_valid;
    reg [CARRY_W-1:0]  s9_carry;
    reg                s9_mask;
    reg                s9_mismatch;
    reg [22:0]         s9_full;

    // Rounding drops the low 18 bits of the product.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [40:0] s8_product = {5'd0, s8_low} + {1'b0, s8_high, 18'd0} + 41'h0_0002_0000;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        s9_carry    <= s8_carry;
        s9_mask     <= s8_mask;
        s9_mismatch <= s8_mismatch;
        s9_full     <= s8_product[40:18];
    end

    // -----------------------------------------------------------------------
    // Stage 10, limit, mask and threshold
    // -----------------------------------------------------------------------
    wire        s9_side    = s9_carry[61];
    wire        s9_marker  = s9_carry[60];
    wire [7:0]  s9_flags   = s9_carry[59:52];
    wire [19:0] s9_energy  = (|s9_full[22:20]) ? 20'hFFFFF : s9_full[19:0];
    wire [19:0] s9_limit   = s9_side ? threshold[39:20] : threshold[19:0];

    wire s9_is_hit   = s9_valid & ~s9_marker;
    wire s9_flagged  = s9_is_hit & s9_mismatch;
    wire s9_masked   = s9_is_hit & ~s9_mismatch & s9_mask;
    wire s9_below    = s9_is_hit & ~s9_mismatch & ~s9_mask & (s9_energy < s9_limit);

    reg                s10_write;
    reg                s10_drop;
    reg                s10_side;
    reg [`CAL_W-1:0]   s10_cal;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s10_write       <= 1'b0;
            s10_drop        <= 1'b0;
            masked          <= 2'b00;
            below_threshold <= 2'b00;
            coef_mismatch   <= 2'b00;
        end else begin
            s10_write       <= s9_valid & ~s9_masked & ~s9_below;
            s10_drop        <= s9_masked | s9_below;
            masked          <= {s9_masked & s9_side, s9_masked & ~s9_side};
            below_threshold <= {s9_below & s9_side, s9_below & ~s9_side};
            coef_mismatch   <= {s9_flagged & s9_side, s9_flagged & ~s9_side};
        end
    end

    always @(posedge clk) begin
        s10_side <= s9_side;
        s10_cal  <= {s9_marker,
                     s9_flags | ({7'd0, s9_flagged} << `FLAG_M),
                     s9_carry[51:44],
                     s9_carry[43:36],
                     s9_carry[35:0],
                     (s9_marker | s9_mismatch) ? 20'd0 : s9_energy};
    end

    // -----------------------------------------------------------------------
    // Valid chain
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            s8_valid <= 1'b0;
            s9_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            s7_valid <= root_valid;
            s8_valid <= s7_valid;
            s9_valid <= s8_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Output queues and credit count
    // -----------------------------------------------------------------------
    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            reg  [QUEUE_LOG2:0] reserved;
            wire                queue_empty;
            // Credit keeps the queue from filling, so its flags go unread.
            /* verilator lint_off UNUSEDSIGNAL */
            wire                queue_full;
            wire [QUEUE_LOG2:0] queue_level;
            /* verilator lint_on UNUSEDSIGNAL */
            wire take_side = (side == 0) ? take0 : take1;
            wire exit_drop = s10_drop & (s10_side == side);
            wire pop       = out_valid[side] & out_ready[side];

            mfx_fifo #(
                .WIDTH      (`CAL_W),
                .DEPTH_LOG2 (QUEUE_LOG2)
            ) u_queue (
                .clk     (clk),
                .rst     (rst),
                .wr_en   (s10_write & (s10_side == side)),
                .wr_data (s10_cal),
                .full    (queue_full),
                .rd_en   (pop),
                .rd_data (out_data[`CAL_W*side +: `CAL_W]),
                .empty   (queue_empty),
                .level   (queue_level)
            );

            assign out_valid[side] = ~queue_empty;
            assign room[side]      = reserved < QUEUE_DEPTH;

            always @(posedge clk or posedge rst) begin
                if (rst)
                    reserved <= 0;
                else
                    reserved <= reserved + {{QUEUE_LOG2{1'b0}}, take_side}
                                                     - {{QUEUE_LOG2{1'b0}}, exit_drop}
                                                     - {{QUEUE_LOG2{1'b0}}, pop};
            end
        end
    endgenerate

endmodule
