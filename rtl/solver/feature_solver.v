// ===========================================================================
// feature_solver.v
// Cluster features and record, one job per 24 cycles
// ===========================================================================

`include "mfx_defs.vh"

module feature_solver #(
    parameter FOLLOW = 0
) (
    input  wire               clk,
    input  wire               rst,

    // solver jobs
    input  wire               job_valid,
    output wire               job_ready,
    input  wire [`JOB_W-1:0]  job_data,

    // cluster records
    output reg                record_valid,
    input  wire               record_ready,
    output reg  [`REC_W-1:0]  record_data
);

    // A job passes four stages of one frame each: division, moments, square
    // root and angle, axes. Every stage moves on at the same frame end, so
    // records keep the input order. A job is taken only at a frame end, and
    // a frame end waits while the record register is still full.
    //
    // A frame lasts 24 cycles, and a solver holding no job starts one as
    // soon as a job is offered. With FOLLOW set, a frame end that finds no
    // job waits up to six cycles for one. The queue that feeds two solvers
    // in turn offers the next job two cycles after a take, so two solvers
    // whose frame ends coincide would take one job a frame between them.
    // The wait moves the follower's frame ends behind the other's, from any
    // starting phase and after any output stall.
    //
    // Widths follow from the cluster geometry. The pixels of a cluster span
    // at most 255 columns and rows from the first, energies are never
    // negative and S0 holds the whole energy, so |cx|, |cy| < 2^24,
    // 0 <= qxx, qyy, |qxy| < 2^32, and a variance or covariance is at most
    // 127.5^2 pixels^2, which puts vxx, vyy and |vxy| below 2^30 with the
    // floors included. Every later width follows from these. A zero S0 comes
    // only with zero sums, so it is divided as one and every feature comes
    // out zero.

    // -----------------------------------------------------------------------
    // Frame
    // -----------------------------------------------------------------------
    localparam LAST_BEAT = 5'd23;
    localparam LAST_WAIT = 5'd29;

    reg  [4:0] beat;
    reg        a_valid, b_valid, c_valid, d_valid;

    // The frame end is registered, from the beat before it and from the
    // record register's next state, and kept in one copy per group of
    // stage registers, so no enable net reaches every stage. The keep
    // attribute stops yosys from merging the copies, which have equal
    // inputs. Copy 0 paces the frame and answers the job port.
    localparam FRAME_COPIES = 15;

    wire [FRAME_COPIES-1:0] frame_copy;

    wire frame_end       = frame_copy[0];
    wire frame_a         = frame_copy[1];
    wire frame_centre    = frame_copy[2];
    wire frame_xx        = frame_copy[3];
    wire frame_yy        = frame_copy[4];
    wire frame_xy        = frame_copy[5];
    wire frame_quotients = frame_copy[6];
    wire frame_b         = frame_copy[7];
    wire frame_root      = frame_copy[8];
    wire frame_angle     = frame_copy[9];
    wire frame_c         = frame_copy[10];
    wire frame_d         = frame_copy[11];
    wire frame_lambda    = frame_copy[12];
    wire frame_record    = frame_copy[13];
    wire frame_word      = frame_copy[14];

    wire record_held = record_valid && !record_ready;
    wire holding     = a_valid || b_valid || c_valid || d_valid;
    wire finished    = !holding || beat >= LAST_BEAT - 5'd1;
    wire waited      = holding && beat >= (FOLLOW ? LAST_WAIT : LAST_BEAT) - 5'd1;
    wire frame_next  = !frame_end && ((job_valid && finished) || waited) && !(d_valid && record_held);

    genvar copy;
    generate
        for (copy = 0; copy < FRAME_COPIES; copy = copy + 1) begin : frame
            reg end_copy;

            (* keep *)
            always @(posedge clk or posedge rst) begin
                if (rst)
                    end_copy <= 1'b0;
                else
                    end_copy <= frame_next;
            end

            assign frame_copy[copy] = end_copy;
        end
    endgenerate

    assign job_ready = frame_end;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            beat    <= 5'd0;
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            d_valid <= 1'b0;
        end else begin
            if (frame_end)
                beat <= 5'd0;
            else if (beat != 5'd31)
                beat <= beat + 5'd1;

            if (frame_end) begin
                a_valid <= job_valid;
                b_valid <= a_valid;
                c_valid <= b_valid;
                d_valid <= c_valid;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Stage A, division by S0
    // -----------------------------------------------------------------------
    wire [`CLU_W-1:0] clu = job_data[`JOB_CLU];
    wire [30:0]       s0  = clu[`CLU_S0];

    // energy, u18.6 keV, limited
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] energy_full = {1'b0, s0} + 32'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        energy_sat  = energy_full[31:26] != 6'd0;
    wire [23:0] energy      = energy_sat ? 24'hFFFFFF : energy_full[25:2];

    reg [2:0]  a_chip;
    reg [10:0] a_event;
    reg [7:0]  a_flags;
    reg [10:0] a_count;
    reg [7:0]  a_col0, a_row0;
    reg [35:0] a_first;
    reg [23:0] a_energy;

    always @(posedge clk) begin
        if (frame_a) begin
            a_chip   <= job_data[`JOB_CHIP];
            a_event  <= job_data[`JOB_EVENT];
            a_flags  <= clu[`CLU_FLAGS] | {1'b0, energy_sat, 6'd0};
            a_count  <= clu[`CLU_COUNT];
            a_col0   <= clu[`CLU_COL0];
            a_row0   <= clu[`CLU_ROW0];
            a_first  <= clu[`CLU_FIRST];
            a_energy <= energy;
        end
    end

    // One divider takes Sx in beats 0 to 11 and Sy in beats 12 to 23. The
    // last step of each is not stored in it but taken from its next value,
    // cx in beat 11, when Sy is loaded, and cy at the frame end.
    reg  [39:0] a_sy;
    reg  [24:0] a_cx;
    wire [24:0] q_centre_next;
    wire [32:0] q_xy;
    wire        centre_load = frame_centre || beat == 5'd11;
    wire        centre_step = beat < 5'd11 || (beat >= 5'd12 && beat < 5'd23);

    always @(posedge clk) begin
        if (frame_centre)
            a_sy <= clu[`CLU_SY];
        if (beat == 5'd11)
            a_cx <= q_centre_next;
    end

    // Each divider keeps its own copy of the divisor and of its triple,
    // loaded with the job, because one register feeding all the trial
    // subtractors set the critical path. A zero S0 is divided as one, whose
    // triple is 3 while 3 x S0 is zero.
    wire        s0_zero = s0 == 31'd0;
    wire [30:0] divisor = {s0[30:1], s0[0] || s0_zero};
    wire [32:0] triple  = ({2'b00, s0} + {1'b0, s0, 1'b0}) | {31'd0, s0_zero, s0_zero};

    // Quotients of Sxx and Syy are never negative.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] q_xx, q_yy;
    wire [24:0] q_centre_now;
    wire [32:0] q_xx_next, q_yy_next, q_xy_next;
    /* verilator lint_on UNUSEDSIGNAL */

    solver_divider #(.N_W(40), .Q_W(24)) u_div_c (.clk(clk), .load(frame_centre), .divisor(divisor),
        .triple(triple), .start(centre_load), .step(centre_step),
        .dividend(frame_centre ? clu[`CLU_SX] : a_sy),
        .quotient(q_centre_now), .quotient_next(q_centre_next));
    solver_divider #(.N_W(48), .Q_W(32)) u_div_xx (.clk(clk), .load(frame_xx), .divisor(divisor),
        .triple(triple), .start(frame_xx), .step(beat < 5'd16),
        .dividend(clu[`CLU_SXX]), .quotient(q_xx), .quotient_next(q_xx_next));
    solver_divider #(.N_W(48), .Q_W(32)) u_div_yy (.clk(clk), .load(frame_yy), .divisor(divisor),
        .triple(triple), .start(frame_yy), .step(beat < 5'd16),
        .dividend(clu[`CLU_SYY]), .quotient(q_yy), .quotient_next(q_yy_next));
    solver_divider #(.N_W(48), .Q_W(32)) u_div_xy (.clk(clk), .load(frame_xy), .divisor(divisor),
        .triple(triple), .start(frame_xy), .step(beat < 5'd16),
        .dividend(clu[`CLU_SXY]), .quotient(q_xy), .quotient_next(q_xy_next));

    // -----------------------------------------------------------------------
    // Stage B, moments
    // -----------------------------------------------------------------------
    reg signed [24:0] cx, cy;
    reg        [31:0] qxx, qyy;
    reg signed [32:0] qxy;
    reg [2:0]  b_chip;
    reg [10:0] b_event;
    reg [7:0]  b_flags;
    reg [10:0] b_count;
    reg [7:0]  b_col0, b_row0;
    reg [35:0] b_first;
    reg [23:0] b_energy;

    always @(posedge clk) begin
        if (frame_quotients) begin
            cx       <= a_cx;
            cy       <= q_centre_next;
            qxx      <= q_xx[31:0];
            qyy      <= q_yy[31:0];
            qxy      <= q_xy;
        end
    end

    always @(posedge clk) begin
        if (frame_b) begin
            b_chip   <= a_chip;
            b_event  <= a_event;
            b_flags  <= a_flags;
            b_count  <= a_count;
            b_col0   <= a_col0;
            b_row0   <= a_row0;
            b_first  <= a_first;
            b_energy <= a_energy;
        end
    end

    // centroid, u8.8 pixels, modulo 2^16
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] x_round  = {b_col0, 16'h8080} + cx[23:0];
    wire [23:0] y_round  = {b_row0, 16'h8080} + cy[23:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] x_centre = x_round[23:8];
    wire [15:0] y_centre = y_round[23:8];

    // Products go through one multiplier, three cycles deep: cx^2 at beat 0,
    // cy^2 at 1, cx cy at 2, X^2 at 13 and vxy^2 at 14. The radicand is
    // written only from beat 16, because the root of the job ahead reads it
    // until beat 14.
    reg  signed [31:0] mul_a;
    wire signed [31:0] mul_b = beat == 5'd2 ? {{7{cy[24]}}, cy} : mul_a;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [63:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    reg         [29:0] vxx, vyy;
    reg  signed [30:0] vxy;
    reg  signed [30:0] big_x;
    reg         [29:0] half;
    reg         [63:0] radicand;

    always @(*) begin
        case (beat)
            5'd0, 5'd2: mul_a = {{7{cx[24]}}, cx};
            5'd1:       mul_a = {{7{cy[24]}}, cy};
            5'd13:      mul_a = {big_x[30], big_x};
            default:    mul_a = {vxy[30], vxy};
        endcase
    end

    solver_multiplier u_mul (.clk(clk), .a(mul_a), .b(mul_b), .product(product));

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [32:0] xx_diff  = {1'b0, qxx} - {1'b0, product[47:16]};
    wire signed [32:0] yy_diff  = {1'b0, qyy} - {1'b0, product[47:16]};
    wire signed [32:0] xy_diff  = qxy - product[48:16];
    wire        [30:0] moment   = {1'b0, vxx} + {1'b0, vyy};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        case (beat)
            5'd3:  vxx <= xx_diff[32] ? 30'd0 : xx_diff[29:0];
            5'd4:  vyy <= yy_diff[32] ? 30'd0 : yy_diff[29:0];
            5'd5:  begin
                       vxy    <= xy_diff[30:0];
                       big_x  <= {1'b0, vxx} - {1'b0, vyy};
                       half   <= moment[30:1];
                   end
            5'd16: radicand <= {2'b00, product[63:2]};
            5'd17: radicand <= radicand + product;
            default: ;
        endcase
    end

    // -----------------------------------------------------------------------
    // Stage C, root of the discriminant and angle
    // -----------------------------------------------------------------------
    reg [2:0]  c_chip;
    reg [10:0] c_event;
    reg [7:0]  c_flags;
    reg [10:0] c_count;
    reg [35:0] c_first;
    reg [23:0] c_energy;
    reg [15:0] c_x, c_y;
    reg [29:0] c_half;

    wire [31:0] root_rr;
    wire [9:0]  angle;

    solver_isqrt #(.ROOT_W(32), .INDEX_W(4)) u_root (.clk(clk), .start(frame_root), .step(beat < 5'd16),
        .radicand(radicand), .root(root_rr));
    solver_cordic u_cordic (.clk(clk), .start(frame_angle), .x_in(big_x), .y_in({vxy, 1'b0}),
        .angle(angle));

    always @(posedge clk) begin
        if (frame_c) begin
            c_chip   <= b_chip;
            c_event  <= b_event;
            c_flags  <= b_flags;
            c_count  <= b_count;
            c_first  <= b_first;
            c_energy <= b_energy;
            c_x      <= x_centre;
            c_y      <= y_centre;
            c_half   <= half;
        end
    end

    // -----------------------------------------------------------------------
    // Stage D, axis lengths and record
    // -----------------------------------------------------------------------
    reg [2:0]  d_chip;
    reg [10:0] d_event;
    reg [7:0]  d_flags;
    reg [10:0] d_count;
    reg [35:0] d_first;
    reg [23:0] d_energy;
    reg [15:0] d_x, d_y;
    reg [31:0] d_lambda_1, d_lambda_2;
    reg [9:0]  d_angle;
    reg [11:0] d_major;

    // The eigenvalues are formed at the frame end from the finished root.
    // Both stay below 2^31.2, so the axis roots are below 2^15.6 and the
    // limit of 4095 on root / 16 is never reached.
    wire [31:0] lambda_1 = {2'b00, c_half} + root_rr;
    wire [32:0] lambda_d = {3'b000, c_half} - {1'b0, root_rr};
    wire [31:0] lambda_2 = lambda_d[32] ? 32'd0 : lambda_d[31:0];

    // One root unit takes l1 from beat 0 and l2 from beat 9.
    wire        second   = beat >= 5'd9;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] axis_root;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [11:0] axis     = axis_root[15:4];

    solver_isqrt #(.ROOT_W(16), .INDEX_W(3)) u_axis (.clk(clk), .start(beat == 5'd0 || beat == 5'd9),
        .step(beat < 5'd18), .radicand(second ? d_lambda_2 : d_lambda_1),
        .root(axis_root));

    always @(posedge clk) begin
        if (frame_d) begin
            d_chip   <= c_chip;
            d_event  <= c_event;
            d_flags  <= c_flags;
            d_count  <= c_count;
            d_first  <= c_first;
            d_energy <= c_energy;
            d_x      <= c_x;
            d_y      <= c_y;
            d_angle  <= angle;
        end
        if (frame_lambda) begin
            d_lambda_1 <= lambda_1;
            d_lambda_2 <= lambda_2;
        end
        if (beat == 5'd9)
            d_major <= axis;
    end

    // -----------------------------------------------------------------------
    // Record
    // -----------------------------------------------------------------------
    wire [`REC_W-1:0] record_word = {1'b0, d_chip, d_flags, d_count, d_x, d_y, d_energy, d_first,
                                     d_major, axis, d_angle, d_event};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            record_valid           <= 1'b0;
            record_data[159:80]    <= 80'd0;
        end else begin
            if (frame_record && d_valid) begin
                record_valid        <= 1'b1;
                record_data[159:80] <= record_word[159:80];
            end else if (record_ready) begin
                record_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            record_data[79:0] <= 80'd0;
        else if (frame_word && d_valid)
            record_data[79:0] <= record_word[79:0];
    end

endmodule
