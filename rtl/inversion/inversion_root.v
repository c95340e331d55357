// ===========================================================================
// inversion_root.v
// Pipelined integer square root by digit recurrence
// ===========================================================================

module inversion_root #(
    parameter STEPS_PER_STAGE = 2
) (
    input  wire        clk,
    input  wire [39:0] in_square,
    output wire [19:0] out_root
);

    localparam STEPS = 20;

    // -----------------------------------------------------------------------
    // Buses between steps
    // -----------------------------------------------------------------------
    // Before step j the signed remainder has j + 2 bits and the partial root
    // j bits, held in the low end of their slots, so every addition is only
    // as wide as its step needs. Consumed square bits, upper slot bits and
    // the last remainder have no loads.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22*(STEPS+1)-1:0] remainder_bus;
    wire [20*(STEPS+1)-1:0] root_bus;
    wire [40*(STEPS+1)-1:0] square_bus;
    /* verilator lint_on UNUSEDSIGNAL */

    assign remainder_bus[21:0] = 22'd0;
    assign root_bus[19:0]      = 20'd0;
    assign square_bus[39:0]    = in_square;

    // -----------------------------------------------------------------------
    // Non-restoring steps
    // -----------------------------------------------------------------------
    // A remainder at or above zero takes 4Q + 1 away, a negative one adds
    // 4Q + 3: both add 4Q + 3 with Q and the sign extension inverted when
    // the remainder is not negative. Either sum fits j + 3 bits, so its top
    // bit is the next root bit.
    //
    // Each step is a chain of CCU2C cells placed by hand, with the sign on
    // input C of every inverted bit. The cells' own tables then do the
    // inversion, which an inferred adder leaves to a separate LUT per bit.
    localparam [15:0] ADD_XOR = 16'h96AA;

    genvar step;
    genvar slice;
    generate
        for (step = 0; step < STEPS; step = step + 1) begin : g_step
            localparam SUM_W  = step + 3;
            localparam SLICES = (SUM_W + 1) / 2;
            localparam LAST   = step == STEPS - 1;
            localparam STAGE  = (step + 1) % STEPS_PER_STAGE == 0;

            // Each step reads only the live low bits of its slots, and the
            // cells of an odd width leave their top half unused.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [21:0]      remainder = remainder_bus[22*step +: 22];
            wire [19:0]      root      = root_bus[20*step +: 20];
            wire [39:0]      square    = square_bus[40*step +: 40];
            wire             subtract  = ~remainder[step+1];
            wire [23:0]      operand   = {2'b00, root, 2'b11};
            wire [SUM_W:0]   add_a     = {1'b0, remainder[step:0], square[39-2*step -: 2]};
            wire [SUM_W:0]   add_b     = operand[SUM_W:0];
            wire [SUM_W:0]   add_c     = {1'b0, {(SUM_W-2){subtract}}, 2'b00};
            wire [SLICES:0]  carry;
            wire [SUM_W:0]   total;
            /* verilator lint_on UNUSEDSIGNAL */

            assign carry[0] = 1'b0;

            for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
                CCU2C #(
                    .INIT0     (ADD_XOR),
                    .INIT1     (ADD_XOR),
                    .INJECT1_0 ("NO"),
                    .INJECT1_1 ("NO")
                ) u_add (
                    .CIN  (carry[slice]),
                    .A0   (add_a[2*slice]),
                    .B0   (add_b[2*slice]),
                    .C0   (add_c[2*slice]),
                    .D0   (1'b1),
                    .A1   (add_a[2*slice+1]),
                    .B1   (add_b[2*slice+1]),
                    .C1   (add_c[2*slice+1]),
                    .D1   (1'b1),
                    .S0   (total[2*slice]),
                    .S1   (total[2*slice+1]),
                    .COUT (carry[slice+1])
                );
            end

            wire [SUM_W-1:0] sum       = total[SUM_W-1:0];
            /* verilator lint_off UNUSEDSIGNAL */
            wire [19:0]      root_next = {root[18:0], ~sum[SUM_W-1]};
            /* verilator lint_on UNUSEDSIGNAL */

            if (LAST) begin : g_last
                reg [19:0] root_q;

                always @(posedge clk)
                    root_q <= root_next;

                assign remainder_bus[22*(step+1) +: 22] = 22'd0;
                assign root_bus[20*(step+1) +: 20]      = root_q;
                assign square_bus[40*(step+1) +: 40]    = 40'd0;
            end else if (STAGE) begin : g_register
                reg [SUM_W-1:0]   remainder_q;
                reg [step:0]      root_q;
                reg [37-2*step:0] square_q;

                always @(posedge clk) begin
                    remainder_q <= sum;
                    root_q      <= root_next[step:0];
                    square_q    <= square[37-2*step:0];
                end

                assign remainder_bus[22*(step+1) +: 22] = {{(19-step){1'b0}}, remainder_q};
                assign root_bus[20*(step+1) +: 20]      = {{(19-step){1'b0}}, root_q};
                assign square_bus[40*(step+1) +: 40]    = {{(2*step+2){1'b0}}, square_q};
            end else begin : g_through
                assign remainder_bus[22*(step+1) +: 22] = {{(19-step){1'b0}}, sum};
                assign root_bus[20*(step+1) +: 20]      = root_next;
                assign square_bus[40*(step+1) +: 40]    = square;
            end
        end
    endgenerate

    assign out_root = root_bus[20*STEPS +: 20];

endmodule
