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
    // 4Q + 3. Either sum fits j + 3 bits, so its top bit is the next root
    // bit, and the only logic beside the carry chain is the inversion of Q.
    genvar step;
    generate
        for (step = 0; step < STEPS; step = step + 1) begin : g_step
            localparam SUM_W = step + 3;
            localparam LAST  = step == STEPS - 1;
            localparam STAGE = (step + 1) % STEPS_PER_STAGE == 0;

            // Each step reads only the live low bits of its slots.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [21:0]      remainder = remainder_bus[22*step +: 22];
            wire [19:0]      root      = root_bus[20*step +: 20];
            wire [39:0]      square    = square_bus[40*step +: 40];
            wire             subtract  = ~remainder[step+1];
            wire [21:0]      operand   = {root ^ {20{subtract}}, 2'b11};
            wire [SUM_W-1:0] sum       = {remainder[step:0], square[39-2*step -: 2]} +
                                         {subtract, operand[SUM_W-2:0]};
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
