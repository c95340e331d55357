// ===========================================================================
// cluster_product.v
// Moment products for hits and origin shifts
// ===========================================================================

module cluster_product (
    input  wire               clk,
    input  wire               rst,

    // Hit job: E c, E r, E c^2, E r^2, E c r
    input  wire               hit_start,
    input  wire signed [9:0]  hit_x,
    input  wire signed [9:0]  hit_y,
    input  wire [19:0]        hit_energy,
    output reg  [47:0]        hit_ex,
    output reg  [47:0]        hit_ey,
    output reg  [47:0]        hit_exx,
    output reg  [47:0]        hit_eyy,
    output reg  [47:0]        hit_exy,

    // Shift job: terms that move sums by (dx, dy)
    input  wire               shift_start,
    input  wire signed [9:0]  shift_dx,
    input  wire signed [9:0]  shift_dy,
    input  wire [47:0]        shift_s0,
    input  wire [47:0]        shift_sx,
    input  wire [47:0]        shift_sy,
    output reg  [47:0]        shift_px,
    output reg  [47:0]        shift_py,
    output reg  [47:0]        shift_xx,
    output reg  [47:0]        shift_yy,
    output reg  [47:0]        shift_xy,
    output reg                shift_done,

    output wire               busy
);

    // -----------------------------------------------------------------------
    // Job sequencing
    // -----------------------------------------------------------------------
    // Operands are registered at the start and step 0 follows, so the results
    // are complete seven cycles after the start.
    reg        job_shift;
    reg [2:0]  step;
    reg        active;

    reg signed [9:0] x_q;
    reg signed [9:0] y_q;
    reg [47:0]       wide_q;
    reg [47:0]       sx_q;
    reg [47:0]       sy_q;
    reg [47:0]       sx2_q;
    reg [47:0]       sy2_q;
    reg [47:0]       shift_u;
    reg [47:0]       dsy;

    wire start = hit_start || shift_start;

    assign busy = active;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active     <= 1'b0;
            step       <= 3'd0;
            job_shift  <= 1'b0;
            shift_done <= 1'b0;
        end else if (start) begin
            active     <= 1'b1;
            step       <= 3'd0;
            job_shift  <= shift_start;
            shift_done <= 1'b0;
        end else begin
            shift_done <= active && job_shift && step == 3'd5;
            if (active) begin
                step <= step + 3'd1;
                if (step == 3'd5)
                    active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (hit_start) begin
            x_q    <= hit_x;
            y_q    <= hit_y;
            wide_q <= {28'd0, hit_energy};
        end else if (shift_start) begin
            x_q    <= shift_dx;
            y_q    <= shift_dy;
            wide_q <= shift_s0;
            sx_q   <= shift_sx;
            sy_q   <= shift_sy;
            sx2_q  <= {shift_sx[46:0], 1'b0};
            sy2_q  <= {shift_sy[46:0], 1'b0};
        end
    end

    // -----------------------------------------------------------------------
    // Unit operands by step
    // -----------------------------------------------------------------------
    // Shift job: u = Sx + dx S0, Sxx term dx (2 Sx + dx S0), Sxy term dx Sy + dy u
    wire [47:0] result_1;
    wire [47:0] result_2;

    wire [47:0] sum_u = sx_q + result_1;

    reg signed [9:0] a_1;
    reg signed [9:0] a_2;
    reg [47:0]       b_1;
    reg [47:0]       b_2;

    always @(*) begin
        a_1 = x_q;
        a_2 = y_q;
        b_1 = wide_q;
        b_2 = wide_q;
        if (!job_shift) begin
            case (step)
                3'd2: begin b_1 = result_1;  b_2 = result_2; end
                3'd3: begin a_1 = y_q;       b_1 = hit_ex;   end
                default: ;
            endcase
        end else begin
            case (step)
                3'd1: b_1 = sy_q;
                3'd2: begin b_1 = sx2_q + result_1;  b_2 = sy2_q + result_2; end
                3'd3: begin a_1 = y_q;           b_1 = shift_u;      end
                default: ;
            endcase
        end
    end

    cluster_multiply unit_1 (.clk(clk), .a(a_1), .b(b_1), .p(result_1));
    cluster_multiply unit_2 (.clk(clk), .a(a_2), .b(b_2), .p(result_2));

    // -----------------------------------------------------------------------
    // Results
    // -----------------------------------------------------------------------
    always @(posedge clk) begin
        if (active && !job_shift) begin
            case (step)
                3'd2: begin hit_ex  <= result_1; hit_ey  <= result_2; end
                3'd4: begin hit_exx <= result_1; hit_eyy <= result_2; end
                3'd5: hit_exy <= result_1;
                default: ;
            endcase
        end
        if (active && job_shift) begin
            case (step)
                3'd2: begin
                    shift_u  <= sum_u;
                    shift_px <= result_1;
                    shift_py <= result_2;
                end
                3'd3: dsy <= result_1;
                3'd4: begin shift_xx <= result_1; shift_yy <= result_2; end
                3'd5: shift_xy <= dsy + result_1;
                default: ;
            endcase
        end
    end

endmodule
