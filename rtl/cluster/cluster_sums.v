// ===========================================================================
// cluster_sums.v
// Moment sums of the slots and closed records
// ===========================================================================

`include "mfx_defs.vh"

module cluster_sums (
    input  wire                 clk,
    input  wire                 rst,

    // Operations from the slot control
    input  wire                 op_push,
    input  wire [92:0]          op_data,
    output wire                 op_full,

    // Closed records
    output reg                  out_valid,
    input  wire                 out_ready,
    output reg  [`CLU_W-1:0]    out_data,

    output reg  [35:0]          marker_time
);

    // -----------------------------------------------------------------------
    // Operations
    // -----------------------------------------------------------------------
    // {type, t, e20, x, y, time, flags}: e20 holds the energy, or the merged
    // slot; x and y hold the hit offset, the origin shift, or col0 and row0.
    localparam [2:0] OP_INIT   = 3'd0,
                     OP_ADD    = 3'd1,
                     OP_MERGE  = 3'd2,
                     OP_CLOSE  = 3'd3,
                     OP_FLAG   = 3'd4,
                     OP_MARKER = 3'd5;

    wire [92:0] op;
    wire        op_empty;
    reg         op_pop;
    wire [4:0]  unused_op_level;

    mfx_fifo #(.WIDTH(93), .DEPTH_LOG2(4)) ops (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (op_push),
        .wr_data (op_data),
        .full    (op_full),
        .rd_en   (op_pop),
        .rd_data (op),
        .empty   (op_empty),
        .level   (unused_op_level)
    );

    wire [2:0]  op_type  = op[92:90];
    wire [7:0]  op_t     = op[89:82];
    wire [19:0] op_e20   = op[81:62];
    wire [8:0]  op_x     = op[61:53];
    wire [8:0]  op_y     = op[52:44];
    wire [35:0] op_time  = op[43:8];
    wire [7:0]  op_flags = op[7:0];

    // -----------------------------------------------------------------------
    // Micro-programs
    // -----------------------------------------------------------------------
    // Lane operations: the accumulator takes the word read (LD), the word
    // plus the product (LDP), the word plus itself (LDA), zero (Z) or the
    // product (ZP). RD only reads, for the record.
    localparam [2:0] L_NONE = 3'd0,
                     L_RD   = 3'd1,
                     L_LD   = 3'd2,
                     L_LDP  = 3'd3,
                     L_LDA  = 3'd4,
                     L_Z    = 3'd6,
                     L_ZP   = 3'd7;

    // Multiplier factor
    localparam [2:0] A_X   = 3'd0,
                     A_Y   = 3'd1,
                     A_2X  = 3'd2,
                     A_2Y  = 3'd3,
                     A_ONE = 3'd4,
                     A_SQ  = 3'd5;

    // Last step of each operation, the others taking four
    function [3:0] last_step;
        input [2:0] kind;
        case (kind)
            OP_ADD:   last_step = 4'd5;
            OP_MERGE: last_step = 4'd13;
            OP_FLAG:  last_step = 4'd2;
            default:  last_step = 4'd3;
        endcase
    endfunction

    // Third lane, first time and the count word
    localparam [2:0] M_NONE  = 3'd0,
                     M_INIT0 = 3'd1,
                     M_INIT1 = 3'd2,
                     M_HIT0  = 3'd3,
                     M_HIT1  = 3'd4,
                     M_CAP0  = 3'd5,
                     M_CAP1  = 3'd6,
                     M_FLAG  = 3'd7;

    reg [2:0]  u_a;
    reg        u_e;
    reg [2:0]  a_op;
    reg        a_m;
    reg [1:0]  a_word;
    reg        a_wr;
    reg        a_cap;
    reg        a_out;
    reg [2:0]  b_op;
    reg        b_m;
    reg        b_word;
    reg        b_wr;
    reg        b_out;
    reg [2:0]  m_op;
    reg        m_m;
    reg        m_merge;
    reg        m_close;
    reg        close_end;
    reg        marker_set;

    reg [3:0]  step;

    always @(*) begin
        u_a = A_X;  u_e = 1'b1;
        a_op = L_NONE;  a_m = 1'b0;  a_word = 2'd0;  a_wr = 1'b0;
        a_cap = 1'b0;  a_out = 1'b0;
        b_op = L_NONE;  b_m = 1'b0;  b_word = 1'b0;  b_wr = 1'b0;  b_out = 1'b0;
        m_op = M_NONE;  m_m = 1'b0;  m_merge = 1'b0;  m_close = 1'b0;
        close_end = 1'b0;  marker_set = 1'b0;

        case (op_type)
            // S0 = E and the other five sums zero, one word of each lane a step
            OP_INIT: begin
                a_op = L_Z;  a_word = step[1:0];  a_wr = 1'b1;
                if (step[3:1] == 3'd0) begin
                    b_op = L_Z;  b_word = step[0];  b_wr = 1'b1;
                end
                case (step)
                    4'd0: begin
                        u_a = A_ONE;  a_op = L_ZP;
                        m_op = M_INIT0;
                    end
                    4'd1: m_op = M_INIT1;
                    default: ;
                endcase
            end

            // E x, E y, E, E x x, E x y, E y y
            OP_ADD: begin
                case (step)
                    4'd0: begin
                        u_a = A_X;
                        a_op = L_LDP;  a_word = 2'd1;  a_wr = 1'b1;
                        m_op = M_HIT0;
                    end
                    4'd1: begin
                        u_a = A_Y;
                        a_op = L_LDP;  a_word = 2'd2;  a_wr = 1'b1;
                        m_op = M_HIT1;
                    end
                    4'd2: begin
                        u_a = A_ONE;
                        a_op = L_LDP;  a_word = 2'd0;  a_wr = 1'b1;
                    end
                    4'd3: begin
                        u_a = A_SQ;
                        b_op = L_LDP;  b_word = 1'b0;  b_wr = 1'b1;
                    end
                    4'd4: begin
                        u_a = A_SQ;
                        a_op = L_LDP;  a_word = 2'd3;  a_wr = 1'b1;
                    end
                    default: begin
                        u_a = A_SQ;
                        b_op = L_LDP;  b_word = 1'b1;  b_wr = 1'b1;
                    end
                endcase
            end

            // Merged sums moved by (d, e) = (x, y) and added. The factor
            // takes d d, d e and e e in steps 3 to 5, and the operand holds
            // S0, Sx and then Sy of the merged slot from steps 3, 9 and 11.
            // Sxx and Syy are written twice and Sxy three times, each later
            // write adding a product of Sx or Sy to the word read back.
            OP_MERGE: begin
                u_e = 1'b0;
                case (step)
                    4'd0: begin
                        a_op = L_LD;  a_m = 1'b1;  a_word = 2'd0;  a_cap = 1'b1;
                        m_op = M_CAP0;  m_m = 1'b1;
                    end
                    4'd1: begin
                        a_op = L_LDA;  a_word = 2'd0;  a_wr = 1'b1;
                        m_op = M_HIT0;  m_merge = 1'b1;
                    end
                    4'd2: begin
                        m_op = M_CAP1;  m_m = 1'b1;
                    end
                    4'd3: begin
                        u_a = A_SQ;
                        b_op = L_LDP;  b_m = 1'b1;  b_word = 1'b0;
                        m_op = M_HIT1;  m_merge = 1'b1;
                    end
                    4'd4: begin
                        u_a = A_SQ;
                        a_op = L_LDP;  a_m = 1'b1;  a_word = 2'd3;
                        b_op = L_LDA;  b_word = 1'b0;  b_wr = 1'b1;
                    end
                    4'd5: begin
                        u_a = A_SQ;
                        a_op = L_LDA;  a_word = 2'd3;  a_wr = 1'b1;
                        b_op = L_LDP;  b_m = 1'b1;  b_word = 1'b1;
                    end
                    4'd6: begin
                        u_a = A_X;
                        a_op = L_LDP;  a_m = 1'b1;  a_word = 2'd1;  a_cap = 1'b1;
                        b_op = L_LDA;  b_word = 1'b1;  b_wr = 1'b1;
                    end
                    4'd7: begin
                        a_op = L_LDA;  a_word = 2'd1;  a_wr = 1'b1;
                    end
                    4'd8: begin
                        u_a = A_Y;
                        a_op = L_LDP;  a_m = 1'b1;  a_word = 2'd2;  a_cap = 1'b1;
                    end
                    4'd9: begin
                        u_a = A_2X;
                        a_op = L_LDA;  a_word = 2'd2;  a_wr = 1'b1;
                        b_op = L_LDP;  b_word = 1'b0;  b_wr = 1'b1;
                    end
                    4'd10: begin
                        u_a = A_Y;
                        a_op = L_LDP;  a_word = 2'd3;  a_wr = 1'b1;
                    end
                    4'd11: ;
                    4'd12: begin
                        u_a = A_2Y;
                        b_op = L_LDP;  b_word = 1'b1;  b_wr = 1'b1;
                    end
                    default: begin
                        u_a = A_X;
                        a_op = L_LDP;  a_word = 2'd3;  a_wr = 1'b1;
                    end
                endcase
            end

            // Record out
            OP_CLOSE: begin
                a_op = L_RD;  a_word = step[1:0];  a_out = 1'b1;
                case (step)
                    4'd0: m_close = 1'b1;
                    4'd1: m_close = 1'b1;
                    4'd2: begin
                        b_op = L_RD;  b_word = 1'b0;  b_out = 1'b1;
                    end
                    default: begin
                        b_op = L_RD;  b_word = 1'b1;  b_out = 1'b1;
                        close_end = 1'b1;
                    end
                endcase
            end

            // The write of the third lane lands two cycles after its read
            OP_FLAG: begin
                if (step == 4'd0)
                    m_op = M_FLAG;
            end

            // Shown at stage 3, after the loads of the last record
            OP_MARKER: marker_set = step == 4'd0;

            default: ;
        endcase
    end

    // -----------------------------------------------------------------------
    // Issue
    // -----------------------------------------------------------------------
    // The whole pipeline holds while a record load is at stage 3 and the
    // record register is full. The hold is decided a cycle ahead, from
    // registers and the output's ready, so it also takes the cycle in which
    // the record leaves. Each group of stages has its own copy of it, which
    // keeps the enable nets short; every copy follows its own state, so
    // synthesis keeps them apart.
    reg  freeze;
    reg  freeze_mult;
    reg  freeze_lane;
    reg  freeze_third;
    reg  freeze_out;
    wire issue = !op_empty;
    wire go    = issue && !freeze;

    // The last step of the operation at the head, and steps 2 and 4 for the
    // square, are known a cycle ahead, so the pop, the step count and the
    // square's operands start from flip-flops. Every operation takes at
    // least three steps, so one taken at step 0 is never at its last.
    reg  final_step;
    reg  step_two;
    reg  step_four;

    always @(*) op_pop = go && final_step;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            step       <= 4'd0;
            final_step <= 1'b0;
            step_two   <= 1'b0;
            step_four  <= 1'b0;
        end else if (go) begin
            step       <= final_step ? 4'd0 : step + 4'd1;
            final_step <= !final_step && step == last_step(op_type) - 4'd1;
            step_two   <= !final_step && step == 4'd1;
            step_four  <= !final_step && step == 4'd3;
        end else if (!issue) begin
            final_step <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Pipeline control, stages 1 to 4
    // -----------------------------------------------------------------------
    reg [7:0]  s1_aslot, s2_aslot, s3_aslot, s4_aslot;
    reg [1:0]  s1_aword, s2_aword, s3_aword, s4_aword;
    reg [2:0]  s1_aop,   s2_aop,   s3_aop,   s4_aop;
    reg        s1_awr,   s2_awr,   s3_awr,   s4_awr;
    reg        s1_acap,  s2_acap,  s3_acap;
    reg        s1_aout,  s2_aout,  s3_aout;
    reg [7:0]  s1_bslot, s2_bslot, s3_bslot, s4_bslot;
    reg        s1_bword, s2_bword, s3_bword, s4_bword;
    reg [2:0]  s1_bop,   s2_bop,   s3_bop,   s4_bop;
    reg        s1_bwr,   s2_bwr,   s3_bwr,   s4_bwr;
    reg        s1_bout,  s2_bout,  s3_bout;
    reg [8:0]  s1_mslot, s2_mslot;
    reg [2:0]  s1_mop,   s2_mop;
    reg        s1_mmerge, s2_mmerge;
    reg        s1_close, s2_close;
    reg        s1_split, s2_split,  s3_split;
    reg        s1_end,   s2_end,    s3_end;
    reg        s1_mark,  s2_mark,   s3_mark;
    reg        s1_mclose;
    reg [35:0] s3_mtime;

    wire [7:0] slot_m = op_e20[7:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            {s1_aop, s2_aop, s3_aop, s4_aop} <= 12'd0;
            {s1_awr, s2_awr, s3_awr, s4_awr} <= 4'd0;
            {s1_acap, s2_acap, s3_acap} <= 3'd0;
            {s1_aout, s2_aout, s3_aout} <= 3'd0;
            {s1_bop, s2_bop, s3_bop, s4_bop} <= 12'd0;
            {s1_bwr, s2_bwr, s3_bwr, s4_bwr} <= 4'd0;
            {s1_bout, s2_bout, s3_bout} <= 3'd0;
            {s1_mop, s2_mop} <= 6'd0;
            {s1_close, s2_close} <= 2'd0;
            {s1_end, s2_end, s3_end} <= 3'd0;
            {s1_mark, s2_mark, s3_mark} <= 3'd0;
            s1_mclose <= 1'b0;
        end else if (!freeze) begin
            s1_aop    <= go ? a_op : L_NONE;
            s1_awr    <= go && a_wr;
            s1_acap   <= go && a_cap;
            s1_aout   <= go && a_out;
            s1_bop    <= go ? b_op : L_NONE;
            s1_bwr    <= go && b_wr;
            s1_bout   <= go && b_out;
            s1_mop    <= go ? m_op : M_NONE;
            s1_mclose <= go && m_close;
            s1_close  <= go && (a_out || b_out);
            s1_end    <= go && close_end;
            s1_mark   <= go && marker_set;

            {s2_aop, s3_aop, s4_aop} <= {s1_aop, s2_aop, s3_aop};
            {s2_awr, s3_awr, s4_awr}       <= {s1_awr, s2_awr, s3_awr};
            {s2_acap, s3_acap}   <= {s1_acap, s2_acap};
            {s2_aout, s3_aout}   <= {s1_aout, s2_aout};
            {s2_bop, s3_bop, s4_bop} <= {s1_bop, s2_bop, s3_bop};
            {s2_bwr, s3_bwr, s4_bwr}       <= {s1_bwr, s2_bwr, s3_bwr};
            {s2_bout, s3_bout}   <= {s1_bout, s2_bout};
            s2_mop               <= s1_mop;
            s2_close             <= s1_close;
            {s2_end, s3_end}     <= {s1_end, s2_end};
            {s2_mark, s3_mark}   <= {s1_mark, s2_mark};
        end
    end

    always @(posedge clk) begin
        if (!freeze) begin
            s1_aslot  <= a_m ? slot_m : op_t;
            s1_aword  <= a_word;
            s1_bslot  <= b_m ? slot_m : op_t;
            s1_bword  <= b_word;
            s1_mslot  <= {m_close ? step[0] : (m_op == M_CAP1 || m_op == M_HIT1 || m_op == M_INIT1
                                               || m_op == M_FLAG), m_m ? slot_m : op_t};
            s1_mmerge <= m_merge;
            s1_split  <= op_flags[`FLAG_S];

            {s2_aslot, s3_aslot, s4_aslot} <= {s1_aslot, s2_aslot, s3_aslot};
            {s2_aword, s3_aword, s4_aword} <= {s1_aword, s2_aword, s3_aword};
            {s2_bslot, s3_bslot, s4_bslot} <= {s1_bslot, s2_bslot, s3_bslot};
            {s2_bword, s3_bword, s4_bword} <= {s1_bword, s2_bword, s3_bword};
            s2_mslot  <= s1_mslot;
            s2_mmerge <= s1_mmerge;
            {s2_split, s3_split} <= {s1_split, s2_split};
            if (s2_mark)
                s3_mtime <= op_time;
        end
    end

    // -----------------------------------------------------------------------
    // Multiplier, factor times a 48-bit operand modulo 2^48
    // -----------------------------------------------------------------------
    // The square for step n is made in step n - 1 from the operation at the
    // head: x x, then x y, then y y.
    wire signed [8:0]  square_left  = step_four ? op_y : op_x;
    wire signed [8:0]  square_right = step_two ? op_x : op_y;
    reg  signed [17:0] square;
    wire [47:0]        a_rd;
    reg  signed [17:0] mul_a;
    reg  [47:0]        mul_b;
    wire [47:0]        product_next;
    reg  [47:0]        product;

    always @(posedge clk) begin
        if (!freeze_mult) begin
            square <= square_left * square_right;
            case (u_a)
                A_X:     mul_a <= {{9{op_x[8]}}, op_x};
                A_Y:     mul_a <= {{9{op_y[8]}}, op_y};
                A_2X:    mul_a <= {{8{op_x[8]}}, op_x, 1'b0};
                A_2Y:    mul_a <= {{8{op_y[8]}}, op_y, 1'b0};
                A_ONE:   mul_a <= 18'sd1;
                default: mul_a <= square;
            endcase
            if (s3_acap)
                mul_b <= a_rd;
            else if (go && u_e)
                mul_b <= {28'd0, op_e20};
        end
    end

    cluster_multiply multiply (
        .clk     (clk),
        .enable  (!freeze_mult),
        .a       (mul_a),
        .b       (mul_b),
        .p_next  (product_next)
    );

    always @(posedge clk) begin
        if (!freeze_mult)
            product <= product_next;
    end

    // -----------------------------------------------------------------------
    // Lanes: A holds S0, Sx, Sy, Sxy and B holds Sxx, Syy of each slot
    // -----------------------------------------------------------------------
    // A word read at stage 2 is registered at stage 3; the addition and the
    // write of its result are done in stage 4.
    wire [47:0] b_rd;
    reg  [47:0] a_held;
    reg  [47:0] b_held;
    reg  [47:0] a_acc;
    reg  [47:0] b_acc;
    reg  [47:0] product_4;

    wire a_read = s2_aop != L_NONE && s2_aop < L_Z;
    wire b_read = s2_bop != L_NONE && s2_bop < L_Z;

    // Word held, cleared for Z and ZP, plus product, accumulator or nothing
    function [47:0] lane_sum;
        input [2:0]  lop;
        input [47:0] word;
        input [47:0] acc;
        input [47:0] prod;
        lane_sum = word + ((lop == L_LDP || lop == L_ZP) ? prod : lop == L_LDA ? acc : 48'd0);
    endfunction

    wire [47:0] a_sum = lane_sum(s4_aop, a_held, a_acc, product_4);
    wire [47:0] b_sum = lane_sum(s4_bop, b_held, b_acc, product_4);

    cluster_ram #(.WIDTH(48), .DEPTH_LOG2(10)) lane_a (
        .clk     (clk),
        .wr_en   (!freeze_lane && s4_awr),
        .wr_byte (1'b1),
        .wr_addr ({s4_aslot, s4_aword}),
        .wr_data (a_sum),
        .rd_en   (!freeze_lane && a_read),
        .rd_addr ({s2_aslot, s2_aword}),
        .rd_data (a_rd)
    );

    cluster_ram #(.WIDTH(48), .DEPTH_LOG2(9)) lane_b (
        .clk     (clk),
        .wr_en   (!freeze_lane && s4_bwr),
        .wr_byte (1'b1),
        .wr_addr ({s4_bslot, s4_bword}),
        .wr_data (b_sum),
        .rd_en   (!freeze_lane && b_read),
        .rd_addr ({s2_bslot, s2_bword}),
        .rd_data (b_rd)
    );

    always @(posedge clk) begin
        if (!freeze_lane) begin
            a_held    <= s3_aop >= L_Z ? 48'd0 : a_rd;
            b_held    <= s3_bop >= L_Z ? 48'd0 : b_rd;
            product_4 <= product;
            if (s4_aop >= L_LD)
                a_acc <= a_sum;
            if (s4_bop >= L_LD)
                b_acc <= b_sum;
        end
    end

    // -----------------------------------------------------------------------
    // Third lane: first time, and {count, flags, col0, row0}
    // -----------------------------------------------------------------------
    // Reads at stage 0 (stage 1 for a record), data registered a cycle later,
    // writes at stage 2.
    wire [35:0] m_rd;
    reg  [35:0] m_data;
    reg         m_we;
    reg  [8:0]  m_wa;
    reg  [35:0] m_wd;

    wire        m_read = (go && m_op != M_NONE && m_op != M_INIT0 && m_op != M_INIT1) || s1_mclose;
    wire [8:0]  m_ra   = s1_mclose ? s1_mslot
                       : {(m_op == M_CAP1 || m_op == M_HIT1 || m_op == M_FLAG), m_m ? slot_m : op_t};

    cluster_ram #(.WIDTH(36), .DEPTH_LOG2(9)) lane_m (
        .clk     (clk),
        .wr_en   (m_we),
        .wr_byte (1'b1),
        .wr_addr (m_wa),
        .wr_data (m_wd),
        .rd_en   (!freeze_third && m_read),
        .rd_addr (m_ra),
        .rd_data (m_rd)
    );

    // The operation's time and flags are taken a stage early, so the third
    // lane works from registers. A new slot reads nothing: its words are
    // made as the update of an empty slot, the first time by taking the
    // hit's own in place of the minimum, and the count word from a cleared
    // word with the origin.
    //
    // The other operand is the hit's time, or for a merge the word of the
    // merged slot, which the capture one step before left in m_data.
    reg  [35:0] m_other;
    reg  [7:0]  m_hit_flags;
    reg         m_new;

    always @(posedge clk) begin
        if (!freeze_third) begin
            m_data[35:16] <= s1_mop == M_INIT1 ? 20'd0 : m_rd[35:16];
            m_data[15:0]  <= s1_mop == M_INIT1 ? {op_x[7:0], op_y[7:0]} : m_rd[15:0];
            m_other       <= s1_mmerge ? m_data : op_time;
            m_hit_flags   <= op_flags;
            m_new         <= s1_mop == M_INIT0;
        end
    end

    // A split flag is an update that adds no pixel and the S flag alone
    wire        m_mark   = s2_mop == M_FLAG;
    wire [10:0] m_count  = m_data[34:24];
    wire [10:0] m_add    = s2_mmerge ? m_other[34:24] : {10'd0, !m_mark};
    wire [11:0] m_total  = {1'b0, m_count} + {1'b0, m_add};
    wire        m_over   = m_total > 12'd2047;
    wire [7:0]  m_flags  = m_data[23:16] | (s2_mmerge ? m_other[23:16] : m_mark ? 8'd1 << `FLAG_S : m_hit_flags)
                         | (m_over ? (8'd1 << `FLAG_O) : 8'd0);

    // Word 0 is the first time and word 1 the count word, by address. The
    // time choice also passes the origin of the count word, which keeps the
    // word read. Everything but the sign of the time difference is settled
    // beside its carry chain, so the sign passes one select to the RAM.
    wire        m_earlier;
    wire [34:0] unused_m_low;
    wire [35:0] m_stay = s2_mslot[8] ? {1'b0, m_over ? 11'd2047 : m_total[10:0], m_flags, m_data[15:0]}
                       : m_new ? m_other : m_data;

    assign {m_earlier, unused_m_low} = m_data - m_other;

    always @(*) begin
        m_wa = s2_mslot;
        m_we = !freeze_third && (s2_mop == M_HIT0 || s2_mop == M_HIT1 || s2_mop == M_FLAG
                                 || s2_mop == M_INIT0 || s2_mop == M_INIT1);
        m_wd = !s2_mslot[8] && !m_earlier ? m_other : m_stay;
    end

    // -----------------------------------------------------------------------
    // Closed record, loaded at stage 3
    // -----------------------------------------------------------------------
    wire record_held = (out_valid && !out_ready) || s3_end;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            {freeze, freeze_mult, freeze_lane, freeze_third, freeze_out} <= 5'd0;
        end else begin
            freeze       <= freeze       ? !out_ready : s2_close && record_held;
            freeze_mult  <= freeze_mult  ? !out_ready : s2_close && record_held;
            freeze_lane  <= freeze_lane  ? !out_ready : s2_close && record_held;
            freeze_third <= freeze_third ? !out_ready : s2_close && record_held;
            freeze_out   <= freeze_out   ? !out_ready : s2_close && record_held;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid   <= 1'b0;
            marker_time <= 36'd0;
        end else begin
            if (out_valid && out_ready)
                out_valid <= 1'b0;
            if (!freeze_out && s3_end)
                out_valid <= 1'b1;
            if (!freeze_out && s3_mark)
                marker_time <= s3_mtime;
        end
    end

    always @(posedge clk) begin
        if (!freeze_out) begin
            if (s3_aout) begin
                case (s3_aword)
                    2'd0:    out_data[`CLU_S0]  <= a_rd[30:0];
                    2'd1:    out_data[`CLU_SX]  <= a_rd[39:0];
                    2'd2:    out_data[`CLU_SY]  <= a_rd[39:0];
                    default: out_data[`CLU_SXY] <= a_rd;
                endcase
                if (s3_aword == 2'd0)
                    out_data[`CLU_FIRST] <= m_data;
                if (s3_aword == 2'd1) begin
                    out_data[`CLU_COUNT] <= m_data[34:24];
                    out_data[`CLU_FLAGS] <= m_data[23:16] | (s3_split ? (8'd1 << `FLAG_S) : 8'd0);
                    out_data[`CLU_COL0]  <= m_data[15:8];
                    out_data[`CLU_ROW0]  <= m_data[7:0];
                end
            end
            if (s3_bout) begin
                if (s3_bword)
                    out_data[`CLU_SYY] <= b_rd;
                else
                    out_data[`CLU_SXX] <= b_rd;
            end
        end
    end

endmodule
