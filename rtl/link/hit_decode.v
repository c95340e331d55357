// ===========================================================================
// hit_decode.v
// Hit assembly, CRC and time extension for two pairs
// ===========================================================================

`include "mfx_defs.vh"
`include "link/link_defs.vh"

module hit_decode (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [2*`CHAR_W-1:0]  char_data,
    input  wire [1:0]            char_empty,
    output wire [1:0]            char_read,

    input  wire [31:0]           now_tick,
    input  wire                  now_valid,
    input  wire [1:0]            loss_owed,

    output wire [1:0]            hit_valid,
    input  wire [1:0]            hit_ready,
    output wire [`HIT_W-1:0]     hit_data,

    output reg  [1:0]            code_error,
    output reg  [1:0]            frame_error,
    output reg  [1:0]            crc_error,
    output reg  [1:0]            loss,
    output reg  [1:0]            relock,
    output reg  [1:0]            hit,
    output reg  [1:0]            word_dropped,
    output reg  [1:0]            overflow,
    output reg  [1:0]            loss_open,
    output reg  [1:0]            loss_close,
    output reg  [1:0]            relock_done,
    output reg  [15:0]           chip_dropped
);

    localparam [2:0] IDLE_LIMIT = 3'd7;

    `include "link/crc8.vh"

    // ---------------------------------------------------------------------
    // Character selection
    // ---------------------------------------------------------------------
    // A word is taken whole from one pair: from its marked first character
    // the other pair's next word waits in its crossing FIFO, which holds
    // more than a word's time of characters. Commas, events and stray
    // characters of the other pair are taken in the cycles the word's pair
    // has nothing waiting, and between words the pairs take turns. Word
    // progress is followed here from the mark and K bits alone, and the
    // entry goes on to a register with its place in the word. A word whose
    // pair goes quiet for eight cycles is given up, since a locked pair
    // delivers a character every three cycles.
    reg       active;
    reg       owner;
    reg       turn;
    reg [2:0] count;
    reg [2:0] idle;

    wire [1:0] ready  = ~char_empty;
    wire [1:0] marked = {char_data[`CHAR_W + `CHAR_MARK], char_data[`CHAR_MARK]};
    wire       other  = !owner;
    wire       aside  = ready[other] && !marked[other];

    wire pick      = active ? (ready[owner] ? owner : other) : (ready[turn] ? turn : !turn);
    wire take      = active ? (ready[owner] || aside) : |ready;
    wire word_take = take && (!active || pick == owner);

    assign char_read = take ? (pick ? 2'b10 : 2'b01) : 2'b00;

    wire [`CHAR_W-1:0] head = pick ? char_data[`CHAR_W +: `CHAR_W] : char_data[0 +: `CHAR_W];

    wire head_mark = head[`CHAR_MARK];
    wire head_k    = head[`CHAR_K];

    reg               entry_valid;
    reg               entry_pair;
    reg               entry_start;
    reg               entry_next;
    reg [2:0]         entry_place;
    reg [`CHAR_K:0]   entry;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active      <= 1'b0;
            owner       <= 1'b0;
            turn        <= 1'b0;
            count       <= 3'd0;
            idle        <= 3'd0;
            entry_valid <= 1'b0;
            entry_pair  <= 1'b0;
            entry_start <= 1'b0;
            entry_next  <= 1'b0;
            entry_place <= 3'd0;
            entry       <= {(`CHAR_K+1){1'b0}};
        end else begin
            entry_valid <= take;
            entry_pair  <= pick;
            entry_start <= word_take && !head_k && head_mark;
            entry_next  <= word_take && !head_k && !head_mark && active;
            entry_place <= count;
            entry       <= head[`CHAR_K:0];

            if (take && !active)
                turn <= !pick;

            if (!active || (take && pick == owner))
                idle <= 3'd0;
            else
                idle <= idle + 3'd1;

            if (active && idle == IDLE_LIMIT && !(take && pick == owner))
                active <= 1'b0;

            if (word_take) begin
                if (head_k) begin
                    active <= 1'b0;
                end else if (head_mark) begin
                    active <= now_valid;
                    owner  <= pick;
                    count  <= 3'd1;
                end else if (active) begin
                    count <= count + 3'd1;
                    if (count == 3'd7)
                        active <= 1'b0;
                end
            end
        end
    end

    wire       entry_k     = entry[`CHAR_K];
    wire       entry_error = entry[`CHAR_ERROR];
    wire [7:0] entry_byte  = entry[`CHAR_DATA];
    wire       entry_event = entry_valid && entry_k && entry_error;

    wire event_loss   = entry_event && entry_byte != `EVENT_RELOCK;
    wire event_relock = entry_event && entry_byte == `EVENT_RELOCK;

    // ---------------------------------------------------------------------
    // Word assembly, byte 7 first, each byte into its own place
    // ---------------------------------------------------------------------
    // A word starts only on a marked character, so after a reset of this
    // domain alone assembly resumes at the next hit boundary. The spare
    // bits are covered by the CRC but not kept.
    reg [63:14] word;
    reg [7:0]   crc;
    reg         tainted;

    wire complete = entry_next && entry_place == 3'd7;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word    <= 50'd0;
            crc     <= 8'd0;
            tainted <= 1'b0;
        end else begin
            if (entry_start) begin
                word[63:56] <= entry_byte;
                crc         <= crc8_byte(8'd0, entry_byte);
                tainted     <= entry_error;
            end else if (entry_next) begin
                crc     <= crc8_byte(crc, entry_byte);
                tainted <= tainted | entry_error;
                case (entry_place)
                    3'd1:    word[55:48] <= entry_byte;
                    3'd2:    word[47:40] <= entry_byte;
                    3'd3:    word[39:32] <= entry_byte;
                    3'd4:    word[31:24] <= entry_byte;
                    3'd5:    word[23:16] <= entry_byte;
                    3'd6:    word[15:14] <= entry_byte[7:6];
                    default: ;
                endcase
            end
        end
    end

    // ---------------------------------------------------------------------
    // Word checks, on the CRC character
    // ---------------------------------------------------------------------
    wire [1:0] kind        = word[`WORD_KIND];
    wire       word_clean  = complete && !tainted && !entry_error;
    wire       word_good   = word_clean && crc == entry_byte;
    wire       word_hit    = word_good && kind == `KIND_HIT;
    wire       word_status = word_good && kind == `KIND_STATUS;
    wire       word_bad    = complete && !word_hit && !word_status;

    // ---------------------------------------------------------------------
    // Hit register, with the time extended on the way in
    // ---------------------------------------------------------------------
    // tick = now - ((now - toa) mod 65536) keeps the low half of the tick
    // from toa and takes the high half from now, one less if toa lies
    // ahead of the low half of now. Every finished word is loaded while
    // the register is free, and only a good hit marks it valid.
    reg               hold_valid;
    reg               hold_pair;
    reg [`HIT_W-1:0]  hold;

    wire [15:0] toa       = word[`WORD_TOA];
    wire        toa_ahead = toa > now_tick[15:0];
    wire [15:0] tick_high = now_tick[31:16] - {15'd0, toa_ahead};
    wire        hold_free = !hold_valid || hit_ready[hold_pair];
    wire        accepted  = word_hit && hold_free;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_valid <= 1'b0;
            hold_pair  <= 1'b0;
            hold       <= {`HIT_W{1'b0}};
        end else if (hold_free) begin
            hold_valid <= word_hit;
            if (complete) begin
                hold_pair <= entry_pair;
                hold      <= {word[`WORD_COL], word[`WORD_ROW], tick_high, toa, word[`WORD_FINE], word[`WORD_TOT]};
            end
        end
    end

    assign hit_valid = {hold_valid && hold_pair, hold_valid && !hold_pair};
    assign hit_data  = hold;

    // ---------------------------------------------------------------------
    // Link-loss interval and event pulses
    // ---------------------------------------------------------------------
    // The ordering buffers leave reset three cycles after now_valid rises
    // and take an interval edge with its right bounds from their second
    // cycle. A link-loss interval opened before that is sent five cycles
    // after now_valid rises. No status word can close it earlier, because a
    // word starts only while now_valid is high and takes eight characters.
    //
    // A reset of this domain loses the loss event of a pair that is still
    // lost, so in that same cycle the pair's owed level opens the interval
    // again. The status word that ends such a loss may have been dropped
    // here because its mark came before now_valid. Its pair then drops the
    // level, which falls here at most 18 cycles after the interval opens
    // again, so an interval opened by the level alone also closes when the
    // level falls in the 31 cycles that follow. Later only its status word
    // closes it, so that a reset of clk_link, which drops the level too,
    // leaves it open as it leaves any other interval.
    localparam [4:0] OWED_CYCLES = 5'd31;

    reg [1:0] interval_open;
    reg [1:0] interval_owed;
    reg [4:0] owed_window;
    reg [5:0] valid_line;

    wire       edges_taken = valid_line[4];
    wire       edges_first = valid_line[4] && !valid_line[5];
    wire [1:0] pair_bit    = entry_pair ? 2'b10 : 2'b01;
    wire [1:0] owed_open   = edges_first ? ~interval_open & loss_owed : 2'b00;
    wire [1:0] close_now   = interval_open & ((word_status ? pair_bit : 2'b00) | (interval_owed & ~loss_owed));
    wire [1:0] open_now    = (~interval_open & (event_loss ? pair_bit : 2'b00)) | owed_open;
    wire [1:0] open_sent   = edges_first ? interval_open | open_now :
                             edges_taken ? open_now : 2'b00;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            interval_open <= 2'b00;
            interval_owed <= 2'b00;
            owed_window   <= 5'd0;
            valid_line    <= 6'd0;
            code_error    <= 2'b00;
            frame_error   <= 2'b00;
            crc_error     <= 2'b00;
            loss          <= 2'b00;
            relock        <= 2'b00;
            hit           <= 2'b00;
            word_dropped  <= 2'b00;
            overflow      <= 2'b00;
            loss_open     <= 2'b00;
            loss_close    <= 2'b00;
            relock_done   <= 2'b00;
            chip_dropped  <= 16'd0;
        end else begin
            code_error   <= entry_valid && entry_error && !entry_k ? pair_bit : 2'b00;
            frame_error  <= event_loss && entry_byte == `EVENT_LOSS_FRAME ? pair_bit : 2'b00;
            loss         <= event_loss ? pair_bit : 2'b00;
            relock       <= event_relock ? pair_bit : 2'b00;
            crc_error    <= word_clean && !word_hit && !word_status ? pair_bit : 2'b00;
            hit          <= accepted ? pair_bit : 2'b00;
            overflow     <= word_hit && !hold_free ? pair_bit : 2'b00;
            word_dropped <= word_bad || (word_hit && !hold_free) ? pair_bit : 2'b00;
            loss_open    <= open_sent;
            loss_close   <= close_now;
            relock_done  <= word_status ? pair_bit : 2'b00;

            if (word_status)
                chip_dropped <= word[`WORD_DROPPED];

            interval_open <= (interval_open | open_now) & ~close_now;
            interval_owed <= owed_window == 5'd1 ? 2'b00 : (interval_owed | owed_open) & ~close_now;
            valid_line    <= {valid_line[4:0], now_valid};

            if (edges_first)
                owed_window <= OWED_CYCLES;
            else if (owed_window != 5'd0)
                owed_window <= owed_window - 5'd1;
        end
    end

endmodule
