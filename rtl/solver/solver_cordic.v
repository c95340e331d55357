// ===========================================================================
// solver_cordic.v
// Vectoring CORDIC for the major axis angle
// ===========================================================================

module solver_cordic (
    input  wire        clk,
    input  wire        start,
    input  wire [39:0] x_in,
    input  wire [39:0] y_in,
    output wire [9:0]  angle
);

    // Sixteen iterations follow start, one a cycle.
    reg signed [39:0] x;
    reg signed [39:0] y;
    reg signed [17:0] z;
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

    wire signed [39:0] x_in_s  = x_in;
    wire signed [39:0] y_in_s  = y_in;
    wire signed [39:0] x_shift = x >>> step[3:0];
    wire signed [39:0] y_shift = y >>> step[3:0];
    wire signed [17:0] arc_s   = {4'd0, arc};

    always @(posedge clk) begin
        if (start) begin
            zero <= x_in == 40'd0 && y_in == 40'd0;
            step <= 5'd0;
            if (x_in_s < 0 && y_in_s >= 0) begin
                x <= y_in_s;
                y <= -x_in_s;
                z <= 18'sd16384;
            end else if (x_in_s < 0) begin
                x <= -y_in_s;
                y <= x_in_s;
                z <= -18'sd16384;
            end else begin
                x <= x_in_s;
                y <= y_in_s;
                z <= 18'sd0;
            end
        end else if (!step[4]) begin
            step <= step + 5'd1;
            if (y >= 0) begin
                x <= x + y_shift;
                y <= y - x_shift;
                z <= z + arc_s;
            end else begin
                x <= x - y_shift;
                y <= y + x_shift;
                z <= z - arc_s;
            end
        end
    end

    assign angle = zero ? 10'd0 : z[15:6];

endmodule
