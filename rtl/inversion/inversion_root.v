// ===========================================================================
// inversion_root.v
// Pipelined integer square root by digit recurrence
// ===========================================================================

module inversion_root #(
    parameter STEPS_PER_STAGE = 2,
    parameter PAYLOAD_W       = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 in_valid,
    input  wire [39:0]          in_square,
    input  wire [PAYLOAD_W-1:0] in_payload,
    output wire                 out_valid,
    output wire [19:0]          out_root,
    output wire [PAYLOAD_W-1:0] out_payload
);

    localparam STAGES = 20 / STEPS_PER_STAGE;

    // -----------------------------------------------------------------------
    // One restoring step
    // -----------------------------------------------------------------------
    // The remainder never exceeds twice the partial root, so 21 bits hold it
    // and the top bits of a non-negative difference are always zero.
    /* verilator lint_off UNUSEDSIGNAL */
    function [40:0] root_step;
        input [20:0] remainder;
        input [19:0] root;
        input [1:0]  pair;
        reg   [22:0] widened;
        reg   [23:0] difference;
        begin
            widened    = {remainder, pair};
            difference = {1'b0, widened} - {2'b00, root, 2'b01};
            if (difference[23])
                root_step = {widened[20:0], root[18:0], 1'b0};
            else
                root_step = {difference[20:0], root[18:0], 1'b1};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // -----------------------------------------------------------------------
    // Stages
    // -----------------------------------------------------------------------
    wire [STAGES:0]           stage_valid;
    wire [40*(STAGES+1)-1:0]  stage_square;
    // The last remainder is not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [21*(STAGES+1)-1:0]  stage_remainder;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [20*(STAGES+1)-1:0]  stage_root;
    wire [PAYLOAD_W*(STAGES+1)-1:0] stage_payload;

    assign stage_valid[0]               = in_valid;
    assign stage_square[39:0]           = in_square;
    assign stage_remainder[20:0]        = 21'd0;
    assign stage_root[19:0]             = 20'd0;
    assign stage_payload[PAYLOAD_W-1:0] = in_payload;

    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
            reg [20:0] next_remainder;
            reg [19:0] next_root;
            reg [40:0] stepped;
            integer    step;

            always @(*) begin
                next_remainder = stage_remainder[21*stage +: 21];
                next_root      = stage_root[20*stage +: 20];
                for (step = 0; step < STEPS_PER_STAGE; step = step + 1) begin
                    stepped = root_step(next_remainder, next_root,
                                        stage_square[40*stage + 38 - 2*(stage*STEPS_PER_STAGE + step) +: 2]);
                    next_remainder = stepped[40:20];
                    next_root      = stepped[19:0];
                end
            end

            reg                 valid_q;
            reg [39:0]          square_q;
            reg [20:0]          remainder_q;
            reg [19:0]          root_q;
            reg [PAYLOAD_W-1:0] payload_q;

            always @(posedge clk or posedge rst) begin
                if (rst)
                    valid_q <= 1'b0;
                else
                    valid_q <= stage_valid[stage];
            end

            always @(posedge clk) begin
                square_q    <= stage_square[40*stage +: 40];
                remainder_q <= next_remainder;
                root_q      <= next_root;
                payload_q   <= stage_payload[PAYLOAD_W*stage +: PAYLOAD_W];
            end

            assign stage_valid[stage+1]                            = valid_q;
            assign stage_square[40*(stage+1) +: 40]                = square_q;
            assign stage_remainder[21*(stage+1) +: 21]             = remainder_q;
            assign stage_root[20*(stage+1) +: 20]                  = root_q;
            assign stage_payload[PAYLOAD_W*(stage+1) +: PAYLOAD_W] = payload_q;
        end
    endgenerate

    assign out_valid   = stage_valid[STAGES];
    assign out_root    = stage_root[20*STAGES +: 20];
    assign out_payload = stage_payload[PAYLOAD_W*STAGES +: PAYLOAD_W];

endmodule
