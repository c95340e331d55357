// ===========================================================================
// solver_divider.v
// Floor quotient of 65536 x N by S0
// ===========================================================================

module solver_divider #(
    parameter N_W = 48,
    parameter Q_W = 32
) (
    input  wire           clk,
    input  wire           start,
    input  wire           step,
    input  wire [N_W-1:0] dividend,
    input  wire [30:0]    divisor,
    output wire [Q_W:0]   quotient,
    output wire [Q_W:0]   quotient_next
);

    // A negative N is divided in ones' complement, since
    // fl(a / d) = ~fl(~a / d) and ~(65536 x N) is ~N followed by 16 ones.
    // The scaled dividend's bits above the lowest Q_W form the first partial
    // remainder, which is below the divisor for every sum a cluster can
    // produce. The low bits are brought down two a step while the quotient
    // bits fill the same register from the bottom.
    // The top bit of the scaled dividend is always zero, and a difference
    // that is kept is below the divisor, so its bit 31 is zero too.
    /* verilator lint_off UNUSEDSIGNAL */
    wire                 negative = dividend[N_W-1];
    wire [N_W+15:0]      scaled   = {dividend ^ {N_W{negative}}, {16{negative}}};

    reg                  sign;
    reg  [30:0]          remainder;
    reg  [Q_W-1:0]       work;

    wire [31:0] shift_one = {remainder, work[Q_W-1]};
    wire [32:0] trial_one = {1'b0, shift_one} - {2'b00, divisor};
    wire        take_one  = !trial_one[32];
    wire [30:0] keep_one  = take_one ? trial_one[30:0] : shift_one[30:0];

    wire [31:0] shift_two = {keep_one, work[Q_W-2]};
    wire [32:0] trial_two = {1'b0, shift_two} - {2'b00, divisor};
    wire        take_two  = !trial_two[32];
    wire [30:0] keep_two  = take_two ? trial_two[30:0] : shift_two[30:0];
    /* verilator lint_on UNUSEDSIGNAL */

    wire [Q_W-1:0] work_next = {work[Q_W-3:0], take_one, take_two};

    always @(posedge clk) begin
        if (start) begin
            sign      <= negative;
            remainder <= scaled[Q_W+30:Q_W];
            work      <= scaled[Q_W-1:0];
        end else if (step) begin
            remainder <= keep_two;
            work      <= work_next;
        end
    end

    assign quotient      = {sign, work ^ {Q_W{sign}}};
    assign quotient_next = {sign, work_next ^ {Q_W{sign}}};

endmodule
