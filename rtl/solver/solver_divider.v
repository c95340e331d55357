// ===========================================================================
// solver_divider.v
// Floor quotient of 65536 x N by S0
// ===========================================================================

module solver_divider #(
    parameter N_W = 48,
    parameter Q_W = 32
) (
    input  wire           clk,
    input  wire           load,
    input  wire [30:0]    divisor,
    input  wire [32:0]    triple,
    input  wire           start,
    input  wire           step,
    input  wire [N_W-1:0] dividend,
    output wire [Q_W:0]   quotient,
    output wire [Q_W:0]   quotient_next
);

    // A negative N is divided in ones' complement, since
    // fl(a / d) = ~fl(~a / d) and ~(65536 x N) is ~N followed by 16 ones.
    // The scaled dividend's bits above the lowest Q_W form the first partial
    // remainder, which is below the divisor for every sum a cluster can
    // produce. The low bits are brought down two a step while the quotient
    // bits fill the same register from the bottom.
    // The top bit of the scaled dividend is always zero, and a remainder is
    // below the divisor, so its bit 31 is zero too.
    /* verilator lint_off UNUSEDSIGNAL */
    wire                 negative = dividend[N_W-1];
    wire [N_W+15:0]      scaled   = {dividend ^ {N_W{negative}}, {16{negative}}};
    /* verilator lint_on UNUSEDSIGNAL */

    // Divisor and its triple, held for the whole division
    reg  [30:0]          divisor_held;
    reg  [32:0]          triple_held;

    always @(posedge clk) begin
        if (load) begin
            divisor_held <= divisor;
            triple_held  <= triple;
        end
    end

    reg                  sign;
    reg  [30:0]          remainder;
    reg  [Q_W-1:0]       work;

    // Radix 4: the two bits brought down give a value below 4 d, and its
    // three trial differences against d, 2 d and 3 d are formed side by
    // side, so a step holds one carry chain instead of two in series. The
    // digit and remainder equal those of two restoring steps.
    wire [32:0] shifted    = {remainder, work[Q_W-1:Q_W-2]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [33:0] less_one   = {1'b0, shifted} - {3'b000, divisor_held};
    wire [33:0] less_two   = {1'b0, shifted} - {2'b00, divisor_held, 1'b0};
    wire [33:0] less_three = {1'b0, shifted} - {1'b0, triple_held};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        take_one   = !less_one[33];
    wire        take_two   = !less_two[33];
    wire        take_three = !less_three[33];

    wire [30:0] low_keep  = take_one   ? less_one[30:0]   : shifted[30:0];
    wire [30:0] high_keep = take_three ? less_three[30:0] : less_two[30:0];
    wire [30:0] keep      = take_two   ? high_keep        : low_keep;

    wire [Q_W-1:0] work_next = {work[Q_W-3:0], take_two, take_three || (take_one && !take_two)};

    always @(posedge clk) begin
        if (start) begin
            sign      <= negative;
            remainder <= scaled[Q_W+30:Q_W];
            work      <= scaled[Q_W-1:0];
        end else if (step) begin
            remainder <= keep;
            work      <= work_next;
        end
    end

    assign quotient      = {sign, work ^ {Q_W{sign}}};
    assign quotient_next = {sign, work_next ^ {Q_W{sign}}};

endmodule
