// ===========================================================================
// hit_decode.v
// Hit word assembly, CRC check and time extension
// ===========================================================================

`include "mfx_defs.vh"
`include "link/link_defs.vh"

module hit_decode (
    input  wire                clk,
    input  wire                rst,

    input  wire [`CHAR_W-1:0]  char_data,
    input  wire                char_empty,
    output wire                char_read,

    input  wire [31:0]         now_tick,
    input  wire                now_valid,

    output wire                hit_valid,
    input  wire                hit_ready,
    output wire [`HIT_W-1:0]   hit_data,

    output reg                 code_error,
    output reg                 frame_error,
    output reg                 crc_error,
    output reg                 loss,
    output reg                 relock,
    output reg                 hit,
    output reg                 word_dropped,
    output reg                 overflow,
    output reg                 loss_open,
    output reg                 loss_close,
    output reg                 relock_done,
    output reg  [15:0]         chip_dropped
);

    // ---------------------------------------------------------------------
    // CRC-8, polynomial 0x07, one byte most significant bit first
    // ---------------------------------------------------------------------
    function [7:0] crc8_byte;
        input [7:0] crc;
        input [7:0] data;
        integer i;
        reg [7:0] value;
        begin
            value = crc ^ data;
            for (i = 0; i < 8; i = i + 1)
                value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
            crc8_byte = value;
        end
    endfunction

    // ---------------------------------------------------------------------
    // Character input
    // ---------------------------------------------------------------------
    reg               entry_valid;
    reg [`CHAR_W-1:0] entry;

    assign char_read = !char_empty;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            entry_valid <= 1'b0;
            entry       <= {`CHAR_W{1'b0}};
        end else begin
            entry_valid <= char_read;
            entry       <= char_data;
        end
    end

    wire       entry_mark  = entry[`CHAR_MARK];
    wire       entry_k     = entry[`CHAR_K];
    wire       entry_error = entry[`CHAR_ERROR];
    wire [7:0] entry_byte  = entry[`CHAR_DATA];
    wire       entry_event = entry_k && entry_error;

    wire event_loss   = entry_valid && entry_event && entry_byte != `EVENT_RELOCK;
    wire event_relock = entry_valid && entry_event && entry_byte == `EVENT_RELOCK;

    // ---------------------------------------------------------------------
    // Word assembly, byte 7 first
    // ---------------------------------------------------------------------
    // A word starts only on a marked character, so after a reset of this
    // domain alone assembly resumes at the next hit boundary.
    reg        active;
    reg [2:0]  count;
    reg [55:0] payload;
    reg [7:0]  crc;
    reg        tainted;

    reg        word_done;
    reg [63:14] word;
    reg        word_tainted;
    reg        word_crc_ok;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active       <= 1'b0;
            count        <= 3'd0;
            payload      <= 56'd0;
            crc          <= 8'd0;
            tainted      <= 1'b0;
            word_done    <= 1'b0;
            word         <= 50'd0;
            word_tainted <= 1'b0;
            word_crc_ok  <= 1'b0;
        end else begin
            word_done <= 1'b0;

            if (entry_valid) begin
                if (entry_event || (entry_k && !entry_error)) begin
                    active <= 1'b0;
                end else if (entry_mark) begin
                    active  <= now_valid;
                    count   <= 3'd1;
                    payload <= {48'd0, entry_byte};
                    crc     <= crc8_byte(8'd0, entry_byte);
                    tainted <= entry_error;
                end else if (active) begin
                    count   <= count + 3'd1;
                    tainted <= tainted | entry_error;
                    if (count == 3'd7) begin
                        active       <= 1'b0;
                        word_done    <= 1'b1;
                        word         <= payload[55:6];
                        word_tainted <= tainted | entry_error;
                        word_crc_ok  <= crc == entry_byte;
                    end else begin
                        payload <= {payload[47:0], entry_byte};
                        crc     <= crc8_byte(crc, entry_byte);
                    end
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Word checks
    // ---------------------------------------------------------------------
    wire [1:0] kind        = word[`WORD_KIND];
    wire       word_good   = word_done && !word_tainted && word_crc_ok;
    wire       word_hit    = word_good && kind == `KIND_HIT;
    wire       word_status = word_good && kind == `KIND_STATUS;
    wire       word_kind_bad = word_good && kind != `KIND_HIT && kind != `KIND_STATUS;

    // ---------------------------------------------------------------------
    // Time extension: tick = now - ((now - toa) mod 65536)
    // ---------------------------------------------------------------------
    reg        extend_valid;
    reg [15:0] extend_age;
    reg [31:0] extend_now;
    reg [7:0]  extend_col;
    reg [7:0]  extend_row;
    reg [3:0]  extend_fine;
    reg [11:0] extend_tot;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            extend_valid <= 1'b0;
            extend_age   <= 16'd0;
            extend_now   <= 32'd0;
            extend_col   <= 8'd0;
            extend_row   <= 8'd0;
            extend_fine  <= 4'd0;
            extend_tot   <= 12'd0;
        end else begin
            extend_valid <= word_hit;
            if (word_hit) begin
                extend_age  <= now_tick[15:0] - word[`WORD_TOA];
                extend_now  <= now_tick;
                extend_col  <= word[`WORD_COL];
                extend_row  <= word[`WORD_ROW];
                extend_fine <= word[`WORD_FINE];
                extend_tot  <= word[`WORD_TOT];
            end
        end
    end

    wire [31:0] extend_tick = extend_now - {16'd0, extend_age};

    // ---------------------------------------------------------------------
    // Hit queue, dropping when full since the link cannot wait
    // ---------------------------------------------------------------------
    wire queue_full;
    wire queue_empty;

    mfx_fifo #(
        .WIDTH      (`HIT_W),
        .DEPTH_LOG2 (4)
    ) u_queue (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (extend_valid),
        .wr_data ({extend_col, extend_row, extend_tick, extend_fine, extend_tot}),
        .full    (queue_full),
        .rd_en   (hit_ready),
        .rd_data (hit_data),
        .empty   (queue_empty),
        // verilator lint_off PINCONNECTEMPTY
        .level   ()
        // verilator lint_on PINCONNECTEMPTY
    );

    assign hit_valid = !queue_empty;

    // ---------------------------------------------------------------------
    // Link-loss interval and event pulses
    // ---------------------------------------------------------------------
    reg interval_open;

    wire close_now = interval_open && word_status;
    wire open_now  = event_loss && (!interval_open || close_now);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            interval_open   <= 1'b0;
            code_error      <= 1'b0;
            frame_error     <= 1'b0;
            crc_error       <= 1'b0;
            loss            <= 1'b0;
            relock          <= 1'b0;
            hit             <= 1'b0;
            word_dropped    <= 1'b0;
            overflow        <= 1'b0;
            loss_open       <= 1'b0;
            loss_close      <= 1'b0;
            relock_done     <= 1'b0;
            chip_dropped    <= 16'd0;
        end else begin
            code_error   <= entry_valid && entry_error && !entry_k;
            frame_error  <= event_loss && entry_byte == `EVENT_LOSS_FRAME;
            crc_error    <= word_done && !word_tainted && (!word_crc_ok || word_kind_bad);
            loss         <= event_loss;
            relock       <= event_relock;
            hit          <= extend_valid && !queue_full;
            overflow     <= extend_valid && queue_full;
            word_dropped <= (word_done && !word_hit && !word_status) || (extend_valid && queue_full);
            loss_open    <= open_now;
            loss_close   <= close_now;
            relock_done  <= word_status;

            if (word_status)
                chip_dropped <= word[`WORD_DROPPED];

            if (open_now)
                interval_open <= 1'b1;
            else if (close_now)
                interval_open <= 1'b0;
        end
    end

endmodule
