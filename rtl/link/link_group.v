// ===========================================================================
// link_group.v
// Link pairs of neighbouring chips with one eye sweep
// ===========================================================================

`include "mfx_defs.vh"

module link_group #(
    parameter CHIPS = 2
) (
    // clk_link side
    input  wire                      clk_link,
    input  wire                      rst_link_in,
    input  wire [2*CHIPS-1:0]        link_in,
    output wire [2*CHIPS-1:0]        relock_request,
    output wire [2*CHIPS-1:0]        sweep_request,
    output wire [2*CHIPS-1:0]        locked,
    output wire [2*CHIPS-1:0]        link_loss,
    output wire [2*CHIPS-1:0]        link_relock,
    output wire [2*CHIPS-1:0]        link_code_error,
    output wire [2*CHIPS-1:0]        link_frame_error,

    // clk_proc side
    input  wire                      clk_proc,
    input  wire                      rst_proc,
    input  wire [31:0]               now_tick,
    input  wire                      now_valid,
    output wire [2*CHIPS-1:0]        hit_valid,
    input  wire [2*CHIPS-1:0]        hit_ready,
    output wire [2*CHIPS*`HIT_W-1:0] hit_data,
    output wire [2*CHIPS-1:0]        code_error,
    output wire [2*CHIPS-1:0]        frame_error,
    output wire [2*CHIPS-1:0]        crc_error,
    output wire [2*CHIPS-1:0]        loss,
    output wire [2*CHIPS-1:0]        relock,
    output wire [2*CHIPS-1:0]        hit,
    output wire [2*CHIPS-1:0]        word_dropped,
    output wire [2*CHIPS-1:0]        overflow,
    output wire [2*CHIPS-1:0]        loss_open,
    output wire [2*CHIPS-1:0]        loss_close,
    output wire [2*CHIPS-1:0]        relock_done,
    output wire [16*CHIPS-1:0]       chip_dropped
);

    localparam PAIRS = 2 * CHIPS;

    // ---------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------
    // The shared logic and each chip's pairs release from synchronizers of
    // their own, in the same cycle, so that no reset net spans the pins of
    // both chips.
    wire             rst_link;
    wire [CHIPS-1:0] chip_rst_link;

    mfx_reset_sync u_rst_link (.clk(clk_link), .rst_in(rst_link_in), .rst_out(rst_link));

    // ---------------------------------------------------------------------
    // Character time base
    // ---------------------------------------------------------------------
    // A character is five clk_link cycles. The align tick comes every 64
    // character times.
    reg [2:0] char_phase;
    reg [5:0] char_count;
    reg       char_tick;
    reg       align_tick;

    always @(posedge clk_link or posedge rst_link) begin
        if (rst_link) begin
            char_phase <= 3'd0;
            char_count <= 6'd0;
            char_tick  <= 1'b0;
            align_tick <= 1'b0;
        end else begin
            char_phase <= char_phase == 3'd4 ? 3'd0 : char_phase + 3'd1;
            char_tick  <= char_phase == 3'd4;
            if (char_tick)
                char_count <= char_count + 6'd1;
            align_tick <= char_tick && char_count == 6'd63;
        end
    end

    // ---------------------------------------------------------------------
    // Eye sweep shared by every pair of the group
    // ---------------------------------------------------------------------
    wire [PAIRS-1:0] sweep_need;
    wire [PAIRS-1:0] sweep_burst;
    wire [PAIRS-1:0] sweep_hunt;
    wire [PAIRS-1:0] sweep_halt;
    wire [PAIRS-1:0] sweep_done;
    wire [PAIRS-1:0] sweep_found;
    wire [PAIRS-1:0] step_char;
    wire [PAIRS-1:0] step_bad;
    wire [PAIRS-1:0] step_seeded;
    wire [PAIRS-1:0] delay_loadn;
    wire [PAIRS-1:0] delay_move;

    eye_sweep #(
        .PAIRS (PAIRS)
    ) u_sweep (
        .clk           (clk_link),
        .rst           (rst_link),
        .char_tick     (char_tick),
        .need          (sweep_need),
        .burst         (sweep_burst),
        .step_char     (step_char),
        .step_bad      (step_bad),
        .step_seeded   (step_seeded),
        .hunt          (sweep_hunt),
        .halt          (sweep_halt),
        .done          (sweep_done),
        .found         (sweep_found),
        .delay_loadn   (delay_loadn),
        .delay_move    (delay_move),
        .sweep_request (sweep_request)
    );

    // ---------------------------------------------------------------------
    // Pin delay and DDR capture
    // ---------------------------------------------------------------------
    // The delay controls are registered again near the pins, and the delays
    // only ever step up, so DIRECTION stays low.
    wire [2*PAIRS-1:0] rx_bits;
    reg  [PAIRS-1:0]   pin_loadn;
    reg  [PAIRS-1:0]   pin_move;

    always @(posedge clk_link or posedge rst_link) begin
        if (rst_link) begin
            pin_loadn <= {PAIRS{1'b1}};
            pin_move  <= {PAIRS{1'b0}};
        end else begin
            pin_loadn <= delay_loadn;
            pin_move  <= delay_move;
        end
    end

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            wire delayed;

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) u_delay (
                .A         (link_in[pair]),
                .LOADN     (pin_loadn[pair]),
                .MOVE      (pin_move[pair]),
                .DIRECTION (1'b0),
                .Z         (delayed),
                // verilator lint_off PINCONNECTEMPTY
                .CFLAG     ()
                // verilator lint_on PINCONNECTEMPTY
            );

            IDDRX1F u_capture (
                .D    (delayed),
                .SCLK (clk_link),
                .RST  (rst_link),
                .Q0   (rx_bits[2*pair]),
                .Q1   (rx_bits[2*pair+1])
            );
        end
    endgenerate

    // ---------------------------------------------------------------------
    // Chips
    // ---------------------------------------------------------------------
    genvar chip;
    generate
        for (chip = 0; chip < CHIPS; chip = chip + 1) begin : g_chip
            mfx_reset_sync u_rst_pairs (.clk(clk_link), .rst_in(rst_link_in), .rst_out(chip_rst_link[chip]));

            link_pairs u_pairs (
                .clk_link         (clk_link),
                .rst_link         (chip_rst_link[chip]),
                .align_tick       (align_tick),
                .rx_bits          (rx_bits[4*chip +: 4]),
                .relock_request   (relock_request[2*chip +: 2]),
                .locked           (locked[2*chip +: 2]),
                .link_loss        (link_loss[2*chip +: 2]),
                .link_relock      (link_relock[2*chip +: 2]),
                .link_code_error  (link_code_error[2*chip +: 2]),
                .link_frame_error (link_frame_error[2*chip +: 2]),
                .sweep_need       (sweep_need[2*chip +: 2]),
                .sweep_burst      (sweep_burst[2*chip +: 2]),
                .sweep_hunt       (sweep_hunt[2*chip +: 2]),
                .sweep_halt       (sweep_halt[2*chip +: 2]),
                .sweep_done       (sweep_done[2*chip +: 2]),
                .sweep_found      (sweep_found[2*chip +: 2]),
                .step_char        (step_char[2*chip +: 2]),
                .step_bad         (step_bad[2*chip +: 2]),
                .step_seeded      (step_seeded[2*chip +: 2]),
                .clk_proc         (clk_proc),
                .rst_proc         (rst_proc),
                .now_tick         (now_tick),
                .now_valid        (now_valid),
                .hit_valid        (hit_valid[2*chip +: 2]),
                .hit_ready        (hit_ready[2*chip +: 2]),
                .hit_data         (hit_data[2*chip*`HIT_W +: 2*`HIT_W]),
                .code_error       (code_error[2*chip +: 2]),
                .frame_error      (frame_error[2*chip +: 2]),
                .crc_error        (crc_error[2*chip +: 2]),
                .loss             (loss[2*chip +: 2]),
                .relock           (relock[2*chip +: 2]),
                .hit              (hit[2*chip +: 2]),
                .word_dropped     (word_dropped[2*chip +: 2]),
                .overflow         (overflow[2*chip +: 2]),
                .loss_open        (loss_open[2*chip +: 2]),
                .loss_close       (loss_close[2*chip +: 2]),
                .relock_done      (relock_done[2*chip +: 2]),
                .chip_dropped     (chip_dropped[16*chip +: 16])
            );
        end
    endgenerate

endmodule
