// ===========================================================================
// link_pairs.v
// A chip's two pairs from DDR bits to hits
// ===========================================================================

`include "mfx_defs.vh"
`include "link/link_defs.vh"

module link_pairs (
    // clk_link side
    input  wire                clk_link,
    input  wire                rst_link,
    input  wire                align_tick,
    input  wire [3:0]          rx_bits,
    output wire [1:0]          relock_request,
    output wire [1:0]          locked,
    output wire [1:0]          link_loss,
    output wire [1:0]          link_relock,
    output wire [1:0]          link_code_error,
    output wire [1:0]          link_frame_error,

    // Shared eye sweep
    output wire [1:0]          sweep_need,
    output wire [1:0]          sweep_burst,
    input  wire [1:0]          sweep_hunt,
    input  wire [1:0]          sweep_halt,
    input  wire [1:0]          sweep_done,
    input  wire [1:0]          sweep_found,
    output wire [1:0]          step_char,
    output wire [1:0]          step_bad,
    output wire [1:0]          step_seeded,

    // clk_proc side
    input  wire                clk_proc,
    input  wire                rst_proc,
    input  wire [31:0]         now_tick,
    input  wire                now_valid,
    output wire [1:0]          hit_valid,
    input  wire [1:0]          hit_ready,
    output wire [2*`HIT_W-1:0] hit_data,
    output wire [1:0]          code_error,
    output wire [1:0]          frame_error,
    output wire [1:0]          crc_error,
    output wire [1:0]          loss,
    output wire [1:0]          relock,
    output wire [1:0]          hit,
    output wire [1:0]          word_dropped,
    output wire [1:0]          overflow,
    output wire [1:0]          loss_open,
    output wire [1:0]          loss_close,
    output wire [1:0]          relock_done,
    output wire [15:0]         chip_dropped
);

    // ---------------------------------------------------------------------
    // Decode table, one port per pair
    // ---------------------------------------------------------------------
    wire [1:0]  decode_load;
    wire [19:0] decode_code;
    wire [1:0]  decode_rd;
    wire [15:0] decoded_data;
    wire [1:0]  decoded_k;
    wire [1:0]  decoded_error;
    wire [1:0]  decoded_rd;

    decode_8b10b u_decode (
        .clk      (clk_link),
        .load_a   (decode_load[0]),
        .code_a   (decode_code[9:0]),
        .rd_a     (decode_rd[0]),
        .data_a   (decoded_data[7:0]),
        .k_a      (decoded_k[0]),
        .error_a  (decoded_error[0]),
        .rd_out_a (decoded_rd[0]),
        .load_b   (decode_load[1]),
        .code_b   (decode_code[19:10]),
        .rd_b     (decode_rd[1]),
        .data_b   (decoded_data[15:8]),
        .k_b      (decoded_k[1]),
        .error_b  (decoded_error[1]),
        .rd_out_b (decoded_rd[1])
    );

    // ---------------------------------------------------------------------
    // Sweep controls, registered where they arrive from the other chips
    // ---------------------------------------------------------------------
    reg [1:0] hunt;
    reg [1:0] halt;
    reg [1:0] done;
    reg [1:0] found;

    always @(posedge clk_link or posedge rst_link) begin
        if (rst_link) begin
            hunt  <= 2'b00;
            halt  <= 2'b00;
            done  <= 2'b00;
            found <= 2'b00;
        end else begin
            hunt  <= sweep_hunt;
            halt  <= sweep_halt;
            done  <= sweep_done;
            found <= sweep_found;
        end
    end

    // ---------------------------------------------------------------------
    // Pair receivers and crossings
    // ---------------------------------------------------------------------
    // A pair's next word waits in its FIFO for at most one word of the other
    // pair, eight characters, which the 16 entries hold with room for the
    // pointer synchronizers.
    wire [1:0]           char_write;
    wire [2*`CHAR_W-1:0] char_write_data;
    wire [1:0]           char_read;
    wire [1:0]           char_empty;
    wire [2*`CHAR_W-1:0] char_read_data;
    wire [1:0]           loss_owed;
    wire [1:0]           loss_owed_proc;

    genvar pair;
    generate
        for (pair = 0; pair < 2; pair = pair + 1) begin : g_pair
            pair_rx u_rx (
                .clk            (clk_link),
                .rst            (rst_link),
                .rx_bits        (rx_bits[2*pair +: 2]),
                .align_tick     (align_tick),
                .decode_load    (decode_load[pair]),
                .decode_code    (decode_code[10*pair +: 10]),
                .decode_rd      (decode_rd[pair]),
                .decoded_data   (decoded_data[8*pair +: 8]),
                .decoded_k      (decoded_k[pair]),
                .decoded_error  (decoded_error[pair]),
                .decoded_rd     (decoded_rd[pair]),
                .sweep_need     (sweep_need[pair]),
                .sweep_burst    (sweep_burst[pair]),
                .sweep_hunt     (hunt[pair]),
                .sweep_halt     (halt[pair]),
                .sweep_done     (done[pair]),
                .sweep_found    (found[pair]),
                .step_char      (step_char[pair]),
                .step_bad       (step_bad[pair]),
                .step_seeded    (step_seeded[pair]),
                .relock_request (relock_request[pair]),
                .char_write     (char_write[pair]),
                .char_data      (char_write_data[`CHAR_W*pair +: `CHAR_W]),
                .locked         (locked[pair]),
                .loss_owed      (loss_owed[pair]),
                .loss           (link_loss[pair]),
                .relock         (link_relock[pair]),
                .code_error     (link_code_error[pair]),
                .frame_error    (link_frame_error[pair])
            );

            mfx_async_fifo #(
                .WIDTH      (`CHAR_W),
                .DEPTH_LOG2 (4)
            ) u_crossing (
                .wr_clk   (clk_link),
                .wr_rst   (rst_link),
                .wr_en    (char_write[pair]),
                .wr_data  (char_write_data[`CHAR_W*pair +: `CHAR_W]),
                // verilator lint_off PINCONNECTEMPTY
                .wr_full  (),
                .wr_level (),
                // verilator lint_on PINCONNECTEMPTY
                .rd_clk   (clk_proc),
                .rd_rst   (rst_proc),
                .rd_en    (char_read[pair]),
                .rd_data  (char_read_data[`CHAR_W*pair +: `CHAR_W]),
                .rd_empty (char_empty[pair])
            );

            mfx_sync u_owed (.clk(clk_proc), .rst(rst_proc), .d(loss_owed[pair]), .q(loss_owed_proc[pair]));
        end
    endgenerate

    // ---------------------------------------------------------------------
    // Hit decoder shared by the pairs
    // ---------------------------------------------------------------------
    wire [`HIT_W-1:0] shared_hit;

    hit_decode u_hits (
        .clk          (clk_proc),
        .rst          (rst_proc),
        .char_data    (char_read_data),
        .char_empty   (char_empty),
        .char_read    (char_read),
        .now_tick     (now_tick),
        .now_valid    (now_valid),
        .loss_owed    (loss_owed_proc),
        .hit_valid    (hit_valid),
        .hit_ready    (hit_ready),
        .hit_data     (shared_hit),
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

    assign hit_data = {shared_hit, shared_hit};

endmodule
