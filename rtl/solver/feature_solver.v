// ===========================================================================
// feature_solver.v
// Cluster features and record, one job per 24 cycles
// ===========================================================================

`include "mfx_defs.vh"

module feature_solver (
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

    // A job passes four stages of one 24-cycle frame each: division,
    // moments, square root and angle, axes. Every stage moves on at the same
    // frame end, so the latency is fixed and records keep the input order.
    // A job is taken only at a frame end, and a frame end waits while the
    // record register is still full.

    // -----------------------------------------------------------------------
    // Frame
    // -----------------------------------------------------------------------
    localparam LAST_BEAT = 5'd23;

    reg  [4:0] beat;
    reg        a_valid, b_valid, c_valid, d_valid;

    wire frame_end = beat == LAST_BEAT && !(d_valid && record_valid);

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
            else if (beat != LAST_BEAT)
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

    wire [30:0] s0  = clu[`CLU_S0];
    wire [39:0] sx  = clu[`CLU_SX];
    wire [39:0] sy  = clu[`CLU_SY];
    wire [47:0] sxx = clu[`CLU_SXX];
    wire [47:0] syy = clu[`CLU_SYY];
    wire [47:0] sxy = clu[`CLU_SXY];

    wire [39:0] sx_mag  = sx[39]  ? -sx  : sx;
    wire [39:0] sy_mag  = sy[39]  ? -sy  : sy;
    wire [47:0] sxy_mag = sxy[47] ? -sxy : sxy;

    // energy, u18.6 keV, limited
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] energy_full = {1'b0, s0} + 32'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        energy_sat  = energy_full[31:26] != 6'd0;
    wire [23:0] energy      = energy_sat ? 24'hFFFFFF : energy_full[25:2];

    reg        a_zero, a_neg_x, a_neg_y, a_neg_xy;
    reg [2:0]  a_chip;
    reg [10:0] a_event;
    reg [7:0]  a_flags;
    reg [10:0] a_count;
    reg [7:0]  a_col0, a_row0;
    reg [35:0] a_first;
    reg [23:0] a_energy;

    always @(posedge clk) begin
        if (frame_end) begin
            a_zero   <= s0 == 31'd0;
            a_neg_x  <= sx[39];
            a_neg_y  <= sy[39];
            a_neg_xy <= sxy[47];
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

    // The quotients of Sxx and Syy are never negative and need no floor
    // correction. Quotients wider than their formats are cut, which only a
    // sum no cluster can produce would need.
    wire [33:0] q_x, q_y, q_xx, q_yy, q_xy;
    wire        exact_x, exact_y, exact_xy;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        exact_xx, exact_yy;

    solver_divider u_div_x  (.clk(clk), .start(frame_end), .dividend({8'd0, sx_mag}),  .divisor(s0), .quotient(q_x),  .exact(exact_x));
    solver_divider u_div_y  (.clk(clk), .start(frame_end), .dividend({8'd0, sy_mag}),  .divisor(s0), .quotient(q_y),  .exact(exact_y));
    solver_divider u_div_xx (.clk(clk), .start(frame_end), .dividend(sxx),             .divisor(s0), .quotient(q_xx), .exact(exact_xx));
    solver_divider u_div_yy (.clk(clk), .start(frame_end), .dividend(syy),             .divisor(s0), .quotient(q_yy), .exact(exact_yy));
    solver_divider u_div_xy (.clk(clk), .start(frame_end), .dividend(sxy_mag),         .divisor(s0), .quotient(q_xy), .exact(exact_xy));

    // Floor of a negative quotient: -q when exact, else -q - 1, which is ~q
    wire [34:0] floor_x  = a_zero ? 35'd0 : !a_neg_x  ? {1'b0, q_x}  : exact_x  ? -{1'b0, q_x}  : ~{1'b0, q_x};
    wire [34:0] floor_y  = a_zero ? 35'd0 : !a_neg_y  ? {1'b0, q_y}  : exact_y  ? -{1'b0, q_y}  : ~{1'b0, q_y};
    wire [34:0] floor_xy = a_zero ? 35'd0 : !a_neg_xy ? {1'b0, q_xy} : exact_xy ? -{1'b0, q_xy} : ~{1'b0, q_xy};
    wire [34:0] floor_xx = a_zero ? 35'd0 : {1'b0, q_xx};
    wire [34:0] floor_yy = a_zero ? 35'd0 : {1'b0, q_yy};
    /* verilator lint_on UNUSEDSIGNAL */

    // -----------------------------------------------------------------------
    // Stage B, moments
    // -----------------------------------------------------------------------
    reg signed [25:0] cx, cy;
    reg signed [34:0] qxx, qyy, qxy;
    reg [2:0]  b_chip;
    reg [10:0] b_event;
    reg [7:0]  b_flags;
    reg [10:0] b_count;
    reg [35:0] b_first;
    reg [23:0] b_energy;

    reg [7:0] b_col0, b_row0;

    always @(posedge clk) begin
        if (frame_end) begin
            b_col0   <= a_col0;
            b_row0   <= a_row0;
            cx       <= floor_x[25:0];
            cy       <= floor_y[25:0];
            qxx      <= floor_xx;
            qyy      <= floor_yy;
            qxy      <= floor_xy;
            b_chip   <= a_chip;
            b_event  <= a_event;
            b_flags  <= a_flags;
            b_count  <= a_count;
            b_first  <= a_first;
            b_energy <= a_energy;
        end
    end

    // centroid, u8.8 pixels, modulo 2^16
    /* verilator lint_off UNUSEDSIGNAL */
    wire [26:0] cx_round = {cx[25], cx} + 27'd128;
    wire [26:0] cy_round = {cy[25], cy} + 27'd128;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] x_centre = {b_col0, 8'd128} + cx_round[23:8];
    wire [15:0] y_centre = {b_row0, 8'd128} + cy_round[23:8];

    // Products go through one pipelined multiplier, six cycles deep:
    // cx^2 at beat 0, cy^2 at 1, cx cy at 2, X^2 at 10, vxy^2 at 11.
    // Magnitudes above 36 bits and the product's sign bit are not used by
    // any sum a cluster can produce.
    /* verilator lint_off UNUSEDSIGNAL */
    reg         [35:0] mul_a;
    reg                mul_negate;
    wire        [72:0] product;

    reg         [35:0] sq_x, sq_y;
    reg  signed [36:0] p_xy;
    reg         [35:0] vxx, vyy;
    reg  signed [37:0] vxy;
    reg  signed [36:0] big_x;
    reg         [36:0] moment;
    reg         [69:0] x_square;
    reg         [71:0] radicand;

    wire        [25:0] cx_mag    = cx[25] ? -cx : cx;
    wire        [25:0] cy_mag    = cy[25] ? -cy : cy;
    wire        [36:0] x_mag     = big_x[36] ? -big_x : big_x;
    wire        [37:0] vxy_mag   = vxy[37] ? -vxy : vxy;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [36:0] xx_diff   = {{2{qxx[34]}}, qxx} - {1'b0, sq_x};
    wire signed [36:0] yy_diff   = {{2{qyy[34]}}, qyy} - {1'b0, sq_y};
    reg         [35:0] mul_b;

    always @(*) begin
        mul_a      = 36'd0;
        mul_b      = 36'd0;
        mul_negate = 1'b0;
        case (beat)
            5'd0:  begin mul_a = {10'd0, cx_mag}; mul_b = {10'd0, cx_mag}; end
            5'd1:  begin mul_a = {10'd0, cy_mag}; mul_b = {10'd0, cy_mag}; end
            5'd2:  begin mul_a = {10'd0, cx_mag}; mul_b = {10'd0, cy_mag}; mul_negate = cx[25] ^ cy[25]; end
            5'd10: begin mul_a = x_mag[35:0];     mul_b = x_mag[35:0]; end
            5'd11: begin mul_a = vxy_mag[35:0];   mul_b = vxy_mag[35:0]; end
            default: ;
        endcase
    end

    solver_multiplier u_mul (.clk(clk), .a(mul_a), .b(mul_b), .negate(mul_negate), .product(product));

    always @(posedge clk) begin
        case (beat)
            5'd6:  sq_x <= product[51:16];
            5'd7:  begin
                       sq_y <= product[51:16];
                       vxx  <= xx_diff[36] ? 36'd0 : xx_diff[35:0];
                   end
            5'd8:  begin
                       p_xy <= product[52:16];
                       vyy  <= yy_diff[36] ? 36'd0 : yy_diff[35:0];
                   end
            5'd9:  begin
                       vxy    <= {qxy[34], qxy[34], qxy[34], qxy} - {p_xy[36], p_xy};
                       big_x  <= {1'b0, vxx} - {1'b0, vyy};
                       moment <= {1'b0, vxx} + {1'b0, vyy};
                   end
            5'd16: x_square <= product[71:2];
            5'd17: radicand <= {2'b00, x_square} + product[71:0];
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
    reg [36:0] c_moment;

    wire [35:0] root_rr;
    wire [9:0]  angle;
    wire [39:0] cordic_x = {{3{big_x[36]}}, big_x};
    wire [39:0] cordic_y = {vxy[37], vxy, 1'b0};

    solver_isqrt #(.ROOT_W(36)) u_root (.clk(clk), .start(frame_end), .radicand(radicand), .root(root_rr));
    solver_cordic u_cordic (.clk(clk), .start(frame_end), .x_in(cordic_x), .y_in(cordic_y), .angle(angle));

    always @(posedge clk) begin
        if (frame_end) begin
            c_chip   <= b_chip;
            c_event  <= b_event;
            c_flags  <= b_flags;
            c_count  <= b_count;
            c_first  <= b_first;
            c_energy <= b_energy;
            c_x      <= x_centre;
            c_y      <= y_centre;
            c_moment <= moment;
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
    /* verilator lint_off UNUSEDSIGNAL */
    reg [36:0] d_moment;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [35:0] d_rr;
    reg [9:0]  d_angle;

    wire [36:0] half     = {1'b0, d_moment[36:1]};
    wire [37:0] lambda_1 = {1'b0, half} + {2'b00, d_rr};
    wire [37:0] lambda_d = {1'b0, half} - {2'b00, d_rr};
    wire [37:0] lambda_2 = lambda_d[37] ? 38'd0 : lambda_d;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] root_1, root_2;
    /* verilator lint_on UNUSEDSIGNAL */

    solver_isqrt #(.ROOT_W(20)) u_major (.clk(clk), .start(beat == 5'd0), .radicand({2'b00, lambda_1}), .root(root_1));
    solver_isqrt #(.ROOT_W(20)) u_minor (.clk(clk), .start(beat == 5'd0), .radicand({2'b00, lambda_2}), .root(root_2));

    wire [11:0] major = root_1[19:16] != 4'd0 ? 12'hFFF : root_1[15:4];
    wire [11:0] minor = root_2[19:16] != 4'd0 ? 12'hFFF : root_2[15:4];

    always @(posedge clk) begin
        if (frame_end) begin
            d_chip   <= c_chip;
            d_event  <= c_event;
            d_flags  <= c_flags;
            d_count  <= c_count;
            d_first  <= c_first;
            d_energy <= c_energy;
            d_x      <= c_x;
            d_y      <= c_y;
            d_moment <= c_moment;
            d_rr     <= root_rr;
            d_angle  <= angle;
        end
    end

    // -----------------------------------------------------------------------
    // Record
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            record_valid <= 1'b0;
            record_data  <= {`REC_W{1'b0}};
        end else begin
            if (frame_end && d_valid) begin
                record_valid <= 1'b1;
                record_data  <= {1'b0, d_chip, d_flags, d_count, d_x, d_y, d_energy, d_first,
                                 major, minor, d_angle, d_event};
            end else if (record_ready) begin
                record_valid <= 1'b0;
            end
        end
    end

endmodule
