// ===========================================================================
// solver_cordic.v
// Vectoring CORDIC for the major axis angle
// ===========================================================================

module solver_cordic (
    input  wire        clk,
    input  wire        start,
    input  wire [30:0] x_in,
    input  wire [31:0] y_in,
    output wire [9:0]  angle
);

    // Sixteen iterations follow start, one a cycle. With |X| < 2^30 and
    // |Y| < 2^31 the vector stays below 2^31.9 through the gain of 1.65, so
    // x (never negative after the first quarter turn) takes 32 bits and y
    // 33 bits, and the 40-bit wrap of the rule is never reached.
    reg        [31:0] x;
    reg signed [32:0] y;
    reg        [16:0] z;
    reg        [4:0]  step;
    reg               zero;

    // Arctangent table, round(32768 x atan(2^-i) / pi)
    reg [13:0] arc;
    always @(*) begin
        case (step[3:0])
            4'd0:  arc = 14'd8192;
            4'd1:  arc = 14'd4836;
            4'd2:  arc = 14'd2555;
            4'd3:  arc = 14'd1297;
            4'd4:  arc = 14'd651;
            4'd5:  arc = 14'd326;
            4'd6:  arc = 14'd163;
            4'd7:  arc = 14'd81;
            4'd8:  arc = 14'd41;
            4'd9:  arc = 14'd20;
            4'd10: arc = 14'd10;
            4'd11: arc = 14'd5;
            4'd12: arc = 14'd3;
            4'd13: arc = 14'd1;
            4'd14: arc = 14'd1;
            default: arc = 14'd0;
        endcase
    end

    // first quarter turn
    wire        x_negative = x_in[30];
    wire        y_negative = y_in[31];
    wire [30:0] x_turned   = -x_in;
    wire [31:0] y_turned   = -y_in;

    // Each update is one adder, the subtrahend taken in ones' complement with
    // a carry in.
    wire        down    = y[32];
    wire [32:0] x_shift = {1'b0, x >> step[3:0]};
    wire [32:0] y_shift = y >>> step[3:0];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] x_next  = {1'b0, x} + (y_shift ^ {33{down}}) + {32'd0, down};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [32:0] y_next  = y + (x_shift ^ {33{!down}}) + {32'd0, !down};
    wire [16:0] z_next  = z + ({3'd0, arc} ^ {17{down}}) + {16'd0, down};

    always @(posedge clk) begin
        if (start) begin
            zero <= x_in == 31'd0 && y_in == 32'd0;
            step <= 5'd0;
            if (x_negative && !y_negative) begin
                x <= y_in;
                y <= {{2{x_turned[30]}}, x_turned};
                z <= 17'd16384;
            end else if (x_negative) begin
                x <= y_turned;
                y <= {{2{x_in[30]}}, x_in};
                z <= 17'h1C000;
            end else begin
                x <= {1'b0, x_in};
                y <= {y_in[31], y_in};
                z <= 17'd0;
            end
        end else if (!step[4]) begin
            step <= step + 5'd1;
            x    <= x_next[31:0];
            y    <= y_next;
            z    <= z_next;
        end
    end

    assign angle = zero ? 10'd0 : z[15:6];

endmodule
