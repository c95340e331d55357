// ===========================================================================
// pair_rx.v
// Pair comma alignment, framing and loss detection
// ===========================================================================

`include "link/link_defs.vh"

module pair_rx (
    input  wire               clk,
    input  wire               rst,
    input  wire [1:0]         rx_bits,
    input  wire               align_tick,

    // Decode table port
    output wire               decode_load,
    output wire [9:0]         decode_code,
    output wire               decode_rd,
    input  wire [7:0]         decoded_data,
    input  wire               decoded_k,
    input  wire               decoded_error,
    input  wire               decoded_rd,

    // Shared eye sweep
    output wire               sweep_need,
    output reg                sweep_burst,
    input  wire               sweep_hunt,
    input  wire               sweep_halt,
    input  wire               sweep_done,
    input  wire               sweep_found,
    output reg                step_char,
    output wire               step_bad,
    output wire               step_seeded,

    output reg                relock_request,
    output reg                char_write,
    output reg  [`CHAR_W-1:0] char_data,

    output wire               locked,
    output reg                loss_owed,
    output reg                loss,
    output reg                relock,
    output reg                code_error,
    output reg                frame_error
);

    localparam [9:0] K28_5_NEG = 10'b0011111010;
    localparam [9:0] K28_5_POS = 10'b1100000101;

    localparam [4:0] ALIGN_COMMAS  = 5'd16;
    localparam [5:0] ALIGN_TICKS   = 6'd33;

    localparam [1:0] S_SWEEP  = 2'd0;
    localparam [1:0] S_ALIGN  = 2'd1;
    localparam [1:0] S_LOCKED = 2'd2;

    localparam [1:0] E_RELOCK  = 2'd0;
    localparam [1:0] E_FRAME   = 2'd1;
    localparam [1:0] E_ERRORS  = 2'd2;
    localparam [1:0] E_ACQUIRE = 2'd3;

    // ---------------------------------------------------------------------
    // Bit history, newest bit in bit 0
    // ---------------------------------------------------------------------
    reg [12:0] history;

    always @(posedge clk or posedge rst) begin
        if (rst)
            history <= 13'd0;
        else
            history <= {history[10:0], rx_bits[0], rx_bits[1]};
    end

    // ---------------------------------------------------------------------
    // Comma search and character strobe
    // ---------------------------------------------------------------------
    // Commas are flagged one cycle ahead. By then the flagged bits have
    // moved two places up the history, where the strobe takes them.
    reg       hunting;
    reg       offset;
    reg [2:0] slot;
    reg       comma_even;
    reg       comma_odd;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            comma_even <= 1'b0;
            comma_odd  <= 1'b0;
        end else begin
            comma_even <= history[9:0] == K28_5_NEG || history[9:0] == K28_5_POS;
            comma_odd  <= history[10:1] == K28_5_NEG || history[10:1] == K28_5_POS;
        end
    end

    wire       search_hit = hunting && (comma_even || comma_odd);
    wire       strobe     = search_hit || (!hunting && slot == 3'd4);
    wire       use_odd    = search_hit ? !comma_even : offset;
    wire [9:0] word       = use_odd ? history[12:3] : history[11:2];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            offset <= 1'b0;
            slot   <= 3'd0;
        end else begin
            if (search_hit)
                offset <= !comma_even;
            if (strobe)
                slot <= 3'd0;
            else
                slot <= slot + 3'd1;
        end
    end

    // ---------------------------------------------------------------------
    // Decode with running disparity
    // ---------------------------------------------------------------------
    // The table port registers the code on the strobe and answers two
    // cycles later, for the disparity given then. A comma found by the
    // search seeds the disparity, since the disparity carried from a
    // misaligned stream is meaningless.
    reg       seeded;
    reg       seed_rd;
    reg       disparity;
    reg       decode_wait;
    reg       decode_done;

    reg       decode_valid;
    reg [7:0] decode_byte;
    reg       decode_k;
    reg       decode_bad;
    reg       decode_seeded;

    assign decode_load = strobe;
    assign decode_code = word;
    assign decode_rd   = seeded ? seed_rd : disparity;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            decode_wait    <= 1'b0;
            decode_done    <= 1'b0;
            seeded         <= 1'b0;
            seed_rd        <= 1'b0;
            disparity      <= 1'b0;
            decode_valid   <= 1'b0;
            decode_byte    <= 8'd0;
            decode_k       <= 1'b0;
            decode_bad     <= 1'b0;
            decode_seeded  <= 1'b0;
        end else begin
            decode_wait <= strobe;
            decode_done <= decode_wait;
            if (strobe) begin
                seeded  <= search_hit;
                seed_rd <= word[9];
            end

            decode_valid <= decode_done;
            if (decode_done) begin
                disparity     <= decoded_rd;
                decode_byte   <= decoded_data;
                decode_k      <= decoded_k;
                decode_bad    <= decoded_error;
                decode_seeded <= seeded;
            end
        end
    end

    `include "link/crc8.vh"

    // ---------------------------------------------------------------------
    // Character checks, one stage after decoding
    // ---------------------------------------------------------------------
    // The decoded character stays in its registers for five cycles, so only
    // the checks get a stage of their own, and the receiver state they read
    // does not change before the character is taken. A K right after a bad
    // character that would have started a hit is no framing error, since
    // the bad character was most likely a damaged comma. While aligning,
    // the first character after a search must be the comma it found.
    reg [1:0] state;
    reg [2:0] position;
    reg       start_bad;
    reg [7:0] count;
    reg [5:0] align_count;
    reg [7:0] error_stamp0;
    reg [7:0] error_stamp1;
    reg [7:0] error_stamp2;
    reg [2:0] error_live;

    reg [4:0] comma_count;
    reg       align_lock;
    reg       align_more;
    reg       align_miss;
    reg       hit_start;
    reg       frame_fault;
    reg       fault;
    reg [2:0] stamp_due;

    reg [7:0] crc;
    reg       word_clean;
    reg       word_status;
    reg [7:0] crc_next;
    reg       crc_match;
    reg       status_last;

    wire decode_is_k  = decode_k && !decode_bad;
    wire decode_comma = decode_is_k && decode_byte == 8'hBC;
    wire align_taken  = !hunting && (decode_seeded || comma_count != 5'd0);
    wire framing_bad  = decode_is_k && position != 3'd0 && !(position == 3'd1 && start_bad);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            step_char   <= 1'b0;
            align_lock  <= 1'b0;
            align_more  <= 1'b0;
            align_miss  <= 1'b0;
            hit_start   <= 1'b0;
            frame_fault <= 1'b0;
            fault       <= 1'b0;
            stamp_due   <= 3'b000;
            crc_next    <= 8'd0;
            crc_match   <= 1'b0;
            status_last <= 1'b0;
        end else begin
            step_char   <= decode_valid;
            align_lock  <= align_taken && decode_comma && comma_count == ALIGN_COMMAS - 5'd1;
            align_more  <= align_taken && decode_comma;
            align_miss  <= align_taken && !decode_comma;
            hit_start   <= !decode_is_k && position == 3'd0;
            frame_fault <= framing_bad;
            fault       <= framing_bad || (decode_bad && error_live[2] && error_stamp2 != count);
            stamp_due   <= {error_stamp2 == count, error_stamp1 == count, error_stamp0 == count};
            crc_next    <= crc8_byte(crc, decode_byte);
            crc_match   <= crc == decode_byte;
            status_last <= !decode_is_k && !decode_bad && position == 3'd7 && word_clean && word_status;
        end
    end

    assign step_bad    = decode_bad;
    assign step_seeded = decode_seeded;

    // ---------------------------------------------------------------------
    // Receiver decisions
    // ---------------------------------------------------------------------
    // Each character, time-out or sweep result is turned into one action,
    // registered, and carried out in the next cycle. A character follows
    // five cycles after the last, so nothing it reads has changed by then.
    // An action that leaves the alignment state holds back the others for
    // the cycle it is pending.
    reg       align_retry;
    reg       loss_pending;
    reg       expired;
    reg       event_pending;
    reg [1:0] event_code;

    reg       act_take;
    reg       act_loss;
    reg       act_lock;
    reg       act_more;
    reg       act_miss;
    reg       act_expire;
    reg       act_swept;
    reg       act_failed;

    assign locked     = state == S_LOCKED;
    assign sweep_need = state == S_SWEEP;

    wire char_valid = step_char;
    wire aligning   = state == S_ALIGN && !act_lock && !act_expire;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            act_take   <= 1'b0;
            act_loss   <= 1'b0;
            act_lock   <= 1'b0;
            act_more   <= 1'b0;
            act_miss   <= 1'b0;
            act_expire <= 1'b0;
            act_swept  <= 1'b0;
            act_failed <= 1'b0;
        end else begin
            act_take   <= locked && char_valid;
            act_loss   <= locked && char_valid && fault;
            act_lock   <= aligning && char_valid && align_lock;
            act_expire <= aligning && expired && !(char_valid && align_lock);
            act_more   <= aligning && !expired && char_valid && align_more && !align_lock;
            act_miss   <= aligning && !expired && char_valid && align_miss;
            act_swept  <= sweep_need && sweep_done && sweep_found;
            act_failed <= sweep_need && sweep_done && !sweep_found;
        end
    end

    // ---------------------------------------------------------------------
    // Receiver state
    // ---------------------------------------------------------------------
    // count numbers the characters taken while locked, and a bad one is
    // stamped with it. A stamp expires when count comes round to it again,
    // so a live third stamp means four errors within 256 characters. The
    // alignment time-out counts the shared tick of 64 characters and comes
    // with the 33rd, between 2,048 and 2,112 characters on.
    wire [2:0] stamp_live = error_live & ~stamp_due;
    wire [7:0] event_byte = event_code == E_RELOCK ? `EVENT_RELOCK : {6'd0, event_code};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_SWEEP;
            hunting        <= 1'b0;
            position       <= 3'd0;
            start_bad      <= 1'b0;
            count          <= 8'd0;
            align_count    <= 6'd0;
            error_stamp0   <= 8'd0;
            error_stamp1   <= 8'd0;
            error_stamp2   <= 8'd0;
            error_live     <= 3'b000;
            align_retry    <= 1'b0;
            loss_pending   <= 1'b0;
            comma_count    <= 5'd0;
            expired        <= 1'b0;
            event_pending  <= 1'b0;
            event_code     <= E_RELOCK;
            sweep_burst    <= 1'b0;
            relock_request <= 1'b0;
            char_write     <= 1'b0;
            char_data      <= {`CHAR_W{1'b0}};
            loss           <= 1'b0;
            relock         <= 1'b0;
            code_error     <= 1'b0;
            frame_error    <= 1'b0;
        end else begin
            relock_request <= 1'b0;
            loss           <= 1'b0;
            relock         <= 1'b0;
            code_error     <= 1'b0;
            frame_error    <= 1'b0;

            expired <= state == S_ALIGN && align_tick && align_count == ALIGN_TICKS - 6'd1;

            if (state != S_ALIGN)
                align_count <= 6'd0;
            else if (align_tick)
                align_count <= align_count + 6'd1;

            // Search, set by the sweep or by the actions below
            if (search_hit)
                hunting <= 1'b0;
            if (sweep_need && sweep_hunt)
                hunting <= 1'b1;
            if (sweep_need && sweep_halt)
                hunting <= 1'b0;

            if (state != S_ALIGN)
                comma_count <= 5'd0;

            // Entry into the crossing, a character or a link event between
            // characters
            char_write <= act_take || event_pending;
            if (act_take) begin
                char_data <= {hit_start, decode_is_k, decode_bad, decode_byte};
            end else if (event_pending) begin
                char_data     <= {1'b0, 1'b1, 1'b1, event_byte};
                event_pending <= 1'b0;
            end

            // The sweep found an eye, or none
            if (act_swept) begin
                sweep_burst <= 1'b0;
                hunting     <= 1'b1;
                state       <= S_ALIGN;
            end

            if (act_failed) begin
                sweep_burst <= 1'b1;
                if (!loss_pending) begin
                    loss_pending  <= 1'b1;
                    event_pending <= 1'b1;
                    event_code    <= E_ACQUIRE;
                end
            end

            // Sixteen commas in a row at one alignment
            if (act_lock) begin
                state       <= S_LOCKED;
                position    <= 3'd0;
                error_live  <= 3'b000;
                align_retry <= 1'b0;
                if (loss_pending) begin
                    loss_pending  <= 1'b0;
                    relock        <= 1'b1;
                    event_pending <= 1'b1;
                    event_code    <= E_RELOCK;
                end
            end

            if (act_more)
                comma_count <= comma_count + 5'd1;

            if (act_miss) begin
                comma_count <= 5'd0;
                hunting     <= 1'b1;
            end

            // No lock within 2,048 characters: ask for a burst, and on the
            // second miss sweep during a long one
            if (act_expire) begin
                align_count <= 6'd0;
                comma_count <= 5'd0;
                hunting     <= 1'b1;
                if (!loss_pending) begin
                    loss_pending  <= 1'b1;
                    event_pending <= 1'b1;
                    event_code    <= E_ACQUIRE;
                end
                if (!align_retry) begin
                    relock_request <= 1'b1;
                    align_retry    <= 1'b1;
                end else begin
                    sweep_burst <= 1'b1;
                    align_retry <= 1'b0;
                    hunting     <= 1'b0;
                    state       <= S_SWEEP;
                end
            end

            // Decode, frame and watch for loss
            if (act_take) begin
                count     <= count + 8'd1;
                start_bad <= decode_bad && hit_start;

                if (decode_is_k)
                    position <= 3'd0;
                else
                    position <= position + 3'd1;

                if (decode_bad) begin
                    code_error   <= 1'b1;
                    error_stamp2 <= error_stamp1;
                    error_stamp1 <= error_stamp0;
                    error_stamp0 <= count;
                    error_live   <= {stamp_live[1:0], 1'b1};
                end else begin
                    error_live <= stamp_live;
                end

                if (frame_fault)
                    frame_error <= 1'b1;
            end

            if (act_loss) begin
                loss           <= 1'b1;
                loss_pending   <= 1'b1;
                event_pending  <= 1'b1;
                event_code     <= frame_fault ? E_FRAME : E_ERRORS;
                relock_request <= 1'b1;
                align_retry    <= 1'b1;
                hunting        <= 1'b1;
                state          <= S_ALIGN;
            end
        end
    end

    // ---------------------------------------------------------------------
    // Loss owed to the decoder
    // ---------------------------------------------------------------------
    // loss_owed is raised with every loss event that opens an interval and
    // dropped by the status word that the decoder takes to end it. The
    // decoder reads it after a reset of clk_proc, which loses the event,
    // so the status word is judged here by the decoder's own rule: eight
    // characters from a mark, none bad, kind 10 and a good CRC. The running
    // CRC is cleared at every word end and K, so a mark finds it at zero.
    wire loss_queued  = act_loss || ((act_failed || act_expire) && !loss_pending);
    wire status_taken = act_take && status_last && crc_match;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            crc         <= 8'd0;
            word_clean  <= 1'b0;
            word_status <= 1'b0;
            loss_owed   <= 1'b0;
        end else begin
            if (act_lock || (act_take && (decode_is_k || position == 3'd7)))
                crc <= 8'd0;
            else if (act_take)
                crc <= crc_next;

            if (act_take && hit_start) begin
                word_clean  <= !decode_bad;
                word_status <= decode_byte[7:6] == `KIND_STATUS;
            end else if (act_take) begin
                word_clean <= word_clean && !decode_bad;
            end

            if (loss_queued)
                loss_owed <= 1'b1;
            else if (status_taken)
                loss_owed <= 1'b0;
        end
    end

endmodule
