// ===========================================================================
// solver_divider.v
// Floor division by S0, two quotient bits a cycle
// ===========================================================================

module solver_divider (
    input  wire        clk,
    input  wire        start,
    input  wire [47:0] dividend,
    input  wire [30:0] divisor,
    output reg  [33:0] quotient,
    output wire        exact
);

    // The quotient is final 17 cycles after start. The dividend is scaled by
    // 65536. The upper 30 bits of the scaled value
    // are taken as the first partial remainder, which is smaller than the
    // divisor for every sum a cluster can produce, and the lower 34 bits are
    // brought down one at a time.
    reg [31:0] remainder;
    reg [33:0] low_bits;
    reg [30:0] divisor_r;
    reg [4:0]  steps_left;

    wire [31:0] shift_one = {remainder[30:0], low_bits[33]};
    wire [32:0] trial_one = {1'b0, shift_one} - {2'b00, divisor_r};
    wire        take_one  = !trial_one[32];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] keep_one  = take_one ? trial_one[31:0] : shift_one;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [31:0] shift_two = {keep_one[30:0], low_bits[32]};
    wire [32:0] trial_two = {1'b0, shift_two} - {2'b00, divisor_r};
    wire        take_two  = !trial_two[32];
    wire [31:0] keep_two  = take_two ? trial_two[31:0] : shift_two;

    always @(posedge clk) begin
        if (start) begin
            remainder <= {2'b00, dividend[47:18]};
            low_bits  <= {dividend[17:0], 16'd0};
            divisor_r <= divisor;
            quotient  <= 34'd0;
            steps_left <= 5'd17;
        end else if (steps_left != 5'd0) begin
            steps_left <= steps_left - 5'd1;
            remainder <= keep_two;
            low_bits  <= {low_bits[31:0], 2'b00};
            quotient  <= {quotient[31:0], take_one, take_two};
        end
    end

    assign exact = remainder == 32'd0;

endmodule
