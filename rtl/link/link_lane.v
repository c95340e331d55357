// ===========================================================================
// link_lane.v
// One pair from DDR bits to decoded hits
// ===========================================================================

`include "mfx_defs.vh"
`include "link/link_defs.vh"

module link_lane (
    // clk_link side
    input  wire              clk_link,
    input  wire              rst_link,
    input  wire [1:0]        rx_bits,
    output wire              delay_loadn,
    output wire              delay_move,
    output wire              delay_direction,
    output wire              relock_request,
    output wire              sweep_request,
    output wire              locked,
    output wire              link_loss,
    output wire              link_relock,
    output wire              link_code_error,
    output wire              link_frame_error,

    // clk_proc side
    input  wire              clk_proc,
    input  wire              rst_proc,
    input  wire [31:0]       now_tick,
    input  wire              now_valid,
    output wire              hit_valid,
    input  wire              hit_ready,
    output wire [`HIT_W-1:0] hit_data,
    output wire              code_error,
    output wire              frame_error,
    output wire              crc_error,
    output wire              loss,
    output wire              relock,
    output wire              hit,
    output wire              word_dropped,
    output wire              overflow,
    output wire              loss_open,
    output wire              loss_close,
    output wire              relock_done,
    output wire [15:0]       chip_dropped
);

    // ---------------------------------------------------------------------
    // Receiver
    // ---------------------------------------------------------------------
    wire               char_write;
    wire [`CHAR_W-1:0] char_write_data;

    pair_rx u_rx (
        .clk             (clk_link),
        .rst             (rst_link),
        .rx_bits         (rx_bits),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction),
        .relock_request  (relock_request),
        .sweep_request   (sweep_request),
        .char_write      (char_write),
        .char_data       (char_write_data),
        .locked          (locked),
        .loss            (link_loss),
        .relock          (link_relock),
        .code_error      (link_code_error),
        .frame_error     (link_frame_error)
    );

    // ---------------------------------------------------------------------
    // Character crossing
    // ---------------------------------------------------------------------
    // The reader takes one entry per clk_proc cycle against one every five
    // clk_link cycles at most, so the FIFO never fills while both run.
    wire               char_read;
    wire               char_empty;
    wire [`CHAR_W-1:0] char_read_data;

    mfx_async_fifo #(
        .WIDTH      (`CHAR_W),
        .DEPTH_LOG2 (4)
    ) u_crossing (
        .wr_clk   (clk_link),
        .wr_rst   (rst_link),
        .wr_en    (char_write),
        .wr_data  (char_write_data),
        // verilator lint_off PINCONNECTEMPTY
        .wr_full  (),
        .wr_level (),
        // verilator lint_on PINCONNECTEMPTY
        .rd_clk   (clk_proc),
        .rd_rst   (rst_proc),
        .rd_en    (char_read),
        .rd_data  (char_read_data),
        .rd_empty (char_empty)
    );

    // ---------------------------------------------------------------------
    // Decoder
    // ---------------------------------------------------------------------
    hit_decode u_decode (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .char_data    (char_read_data),
        .char_empty   (char_empty),
        .char_read    (char_read),
        .now_tick     (now_tick),
        .now_valid    (now_valid),
        .hit_valid    (hit_valid),
        .hit_ready    (hit_ready),
        .hit_data     (hit_data),
        .code_error   (code_error),
        .frame_error  (frame_error),
        .crc_error    (crc_error),
        .loss         (loss),
        .relock       (relock),
        .hit          (hit),
        .word_dropped (word_dropped),
        .overflow     (overflow),
        .loss_open    (loss_open),
        .loss_close   (loss_close),
        .relock_done  (relock_done),
        .chip_dropped (chip_dropped)
    );

endmodule
