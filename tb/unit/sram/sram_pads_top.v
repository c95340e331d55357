// ===========================================================================
// sram_pads_top.v
// SRAM controller on real pads for the IOLOGIC check
// ===========================================================================

module sram_pads_top (
    input  wire        local_osc_in,
    input  wire        test_reset,
    output wire        sram_clk,
    output wire [18:0] sram_addr,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_adv_n,
    output wire        sram_oe_n,
    inout  wire [71:0] sram_dq,
    output reg         test_status
);

    wire rst;

    mfx_reset_sync u_reset (.clk(local_osc_in), .rst_in(test_reset), .rst_out(rst));

    // -----------------------------------------------------------------------
    // Command source
    // -----------------------------------------------------------------------
    // A free-running LFSR stands in for the arbiter, so that every command
    // and data bit is live without using pins.
    reg [31:0] lfsr;

    always @(posedge local_osc_in or posedge rst) begin
        if (rst)
            lfsr <= 32'h1;
        else
            lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    end

    wire        cmd_ready;
    wire        ret_valid;
    wire [71:0] ret_data;
    wire [14:0] ret_tag;
    wire        train_done;
    wire        train_fail;
    wire [6:0]  train_tap;
    wire [71:0] dq_out;
    wire [71:0] dq_t;
    wire [71:0] dq_in;

    sram_ctrl u_ctrl (
        .clk         (local_osc_in),
        .rst         (rst),
        .cmd_valid   (1'b1),
        .cmd_ready   (cmd_ready),
        .cmd_write   (&lfsr[3:0]),
        .cmd_addr    (lfsr[18:0]),
        .cmd_wdata   ({lfsr, lfsr, lfsr[7:0]}),
        .cmd_tag     (lfsr[30:16]),
        .ret_room    (1'b1),
        .ret_valid   (ret_valid),
        .ret_data    (ret_data),
        .ret_tag     (ret_tag),
        .train_done  (train_done),
        .train_fail  (train_fail),
        .train_tap   (train_tap),
        .sram_clk    (sram_clk),
        .sram_addr   (sram_addr),
        .sram_ce_n   (sram_ce_n),
        .sram_we_n   (sram_we_n),
        .sram_adv_n  (sram_adv_n),
        .sram_oe_n   (sram_oe_n),
        .sram_dq_out (dq_out),
        .sram_dq_t   (dq_t),
        .sram_dq_in  (dq_in)
    );

    // -----------------------------------------------------------------------
    // DQ pads
    // -----------------------------------------------------------------------
    genvar line;
    generate
        for (line = 0; line < 72; line = line + 1) begin : g_pad
            BB u_pad (
                .I (dq_out[line]),
                .T (dq_t[line]),
                .O (dq_in[line]),
                .B (sram_dq[line])
            );
        end
    endgenerate

    always @(posedge local_osc_in)
        test_status <= ^{ret_valid, ret_data, ret_tag, train_done, train_fail, train_tap, cmd_ready};

endmodule
