// ===========================================================================
// pair_rx.v
// Pair eye sweep, comma alignment, decoding and framing
// ===========================================================================

`include "link/link_defs.vh"

module pair_rx (
    input  wire               clk,
    input  wire               rst,
    input  wire [1:0]         rx_bits,

    output reg                delay_loadn,
    output reg                delay_move,
    output reg                delay_direction,

    output reg                relock_request,
    output reg                sweep_request,

    output reg                char_write,
    output reg  [`CHAR_W-1:0] char_data,

    output wire               locked,
    output reg                loss,
    output reg                relock,
    output reg                code_error,
    output reg                frame_error
);

    localparam [9:0] K28_5_NEG = 10'b0011111010;
    localparam [9:0] K28_5_POS = 10'b1100000101;

    localparam STEP_CHARS     = 256;
    localparam ALIGN_COMMAS   = 16;
    localparam ALIGN_TIMEOUT  = 2048;
    localparam COMMA_TIMEOUT  = 64;
    localparam SWEEP_LEAD     = 128;
    localparam ERROR_WINDOW   = 256;
    localparam SETTLE_CYCLES  = 15;

    localparam [3:0] S_LOAD       = 4'd0;
    localparam [3:0] S_MOVE       = 4'd1;
    localparam [3:0] S_SETTLE     = 4'd2;
    localparam [3:0] S_STEP_COMMA = 4'd3;
    localparam [3:0] S_STEP_COUNT = 4'd4;
    localparam [3:0] S_STEP_DONE  = 4'd5;
    localparam [3:0] S_SWEEP_LEAD = 4'd6;
    localparam [3:0] S_ALIGN      = 4'd7;
    localparam [3:0] S_LOCKED     = 4'd8;
    localparam [3:0] S_SWEEP_END  = 4'd9;
    localparam [3:0] S_STEP_BEST  = 4'd10;

    // ---------------------------------------------------------------------
    // Bit history, newest bit in bit 0
    // ---------------------------------------------------------------------
    reg [1:0]  rx_q;
    reg [10:0] history;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_q    <= 2'b00;
            history <= 11'd0;
        end else begin
            rx_q    <= rx_bits;
            history <= {history[8:0], rx_q[0], rx_q[1]};
        end
    end

    // ---------------------------------------------------------------------
    // Comma search and character strobe
    // ---------------------------------------------------------------------
    // Commas are found one stage ahead, on the window the search then takes
    // its character from.
    reg        hunting;
    reg        offset;
    reg [2:0]  slot;
    reg [10:0] window;
    reg        comma_even;
    reg        comma_odd;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            window     <= 11'd0;
            comma_even <= 1'b0;
            comma_odd  <= 1'b0;
        end else begin
            window     <= history;
            comma_even <= history[9:0] == K28_5_NEG || history[9:0] == K28_5_POS;
            comma_odd  <= history[10:1] == K28_5_NEG || history[10:1] == K28_5_POS;
        end
    end

    wire search_hit = hunting && (comma_even || comma_odd);
    wire strobe     = search_hit || (!hunting && slot == 3'd4);
    wire use_odd    = search_hit ? !comma_even : offset;
    wire [9:0] word = use_odd ? window[10:1] : window[9:0];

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
    // A comma found by the search seeds the disparity, since the disparity
    // carried from a misaligned stream is meaningless.
    reg       code_valid;
    reg [9:0] code_q;
    reg       seed_valid;
    reg       seed_rd;
    reg       disparity;

    reg       decode_stage;
    reg       stage_seeded;
    reg       decode_valid;
    reg [7:0] decode_byte;
    reg       decode_k;
    reg       decode_bad;
    reg       decode_seeded;

    wire [7:0] decoded_data;
    wire       decoded_k;
    wire       decoded_error;
    wire       decoded_rd;

    decode_8b10b u_decode (
        .clk    (clk),
        .code   (code_q),
        .rd_in  (seed_valid ? seed_rd : disparity),
        .data   (decoded_data),
        .k      (decoded_k),
        .error  (decoded_error),
        .rd_out (decoded_rd)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            code_valid    <= 1'b0;
            code_q        <= 10'd0;
            decode_stage  <= 1'b0;
            stage_seeded  <= 1'b0;
            seed_valid    <= 1'b0;
            seed_rd       <= 1'b0;
            disparity     <= 1'b0;
            decode_valid  <= 1'b0;
            decode_byte   <= 8'd0;
            decode_k      <= 1'b0;
            decode_bad    <= 1'b0;
            decode_seeded <= 1'b0;
        end else begin
            code_valid   <= strobe;
            seed_valid   <= search_hit;
            seed_rd      <= word == K28_5_POS;
            if (strobe)
                code_q <= word;

            decode_stage <= code_valid;
            stage_seeded <= seed_valid;

            decode_valid <= decode_stage;
            if (decode_stage) begin
                disparity     <= decoded_rd;
                decode_byte   <= decoded_data;
                decode_k      <= decoded_k;
                decode_bad    <= decoded_error;
                decode_seeded <= stage_seeded;
            end
        end
    end

    // ---------------------------------------------------------------------
    // Character time base for time-outs
    // ---------------------------------------------------------------------
    reg [2:0] char_phase;
    wire      char_tick = char_phase == 3'd4;

    always @(posedge clk or posedge rst) begin
        if (rst)
            char_phase <= 3'd0;
        else if (char_tick)
            char_phase <= 3'd0;
        else
            char_phase <= char_phase + 3'd1;
    end

    // ---------------------------------------------------------------------
    // Receiver state
    // ---------------------------------------------------------------------
    reg [3:0]  state;
    reg [3:0]  wait_count;
    reg [12:0] countdown;
    wire       expired = countdown[12];
    reg        move_active;

    reg [6:0]  tap;
    reg [6:0]  tap_target;
    reg [4:0]  step;
    reg        step_clean;
    reg        sweeping;
    reg [4:0]  run_start;
    reg [5:0]  run_length;
    reg [4:0]  best_start;
    reg [5:0]  best_length;

    reg        align_retry;
    reg        loss_pending;
    reg [4:0]  comma_count;

    reg [2:0]  position;
    reg        start_bad;
    reg [8:0]  error_age0;
    reg [8:0]  error_age1;
    reg [8:0]  error_age2;

    reg        event_pending;
    reg [7:0]  event_code;

    assign locked = state == S_LOCKED;

    // Middle of the widest clean run, in taps
    wire [6:0] middle_tap = {best_start, 2'b00} + {best_length[4:0] - 5'd1, 1'b0};

    // Error ages one character on, saturating at the window
    wire [8:0] aged0 = error_age0[8] ? error_age0 : error_age0 + 9'd1;
    wire [8:0] aged1 = error_age1[8] ? error_age1 : error_age1 + 9'd1;
    wire [8:0] aged2 = error_age2[8] ? error_age2 : error_age2 + 9'd1;

    // ---------------------------------------------------------------------
    // Character checks, one stage after decoding
    // ---------------------------------------------------------------------
    // Characters are five cycles apart, so the checks are registered ahead
    // of the state machine; position and error ages have been updated for
    // the previous character by the time they are read here. A K right
    // after a bad character that would have started a hit is no framing
    // error, since the bad character was most likely a damaged comma.
    reg       char_valid;
    reg [7:0] char_byte;
    reg       char_is_k;
    reg       char_bad;
    reg       char_comma;
    reg       char_seeded;
    reg       hit_start;
    reg       frame_fault;
    reg       error_fault;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            char_valid  <= 1'b0;
            char_byte   <= 8'd0;
            char_is_k   <= 1'b0;
            char_bad    <= 1'b0;
            char_comma  <= 1'b0;
            char_seeded <= 1'b0;
            hit_start   <= 1'b0;
            frame_fault <= 1'b0;
            error_fault <= 1'b0;
        end else begin
            char_valid  <= decode_valid;
            char_byte   <= decode_byte;
            char_is_k   <= decode_k && !decode_bad;
            char_bad    <= decode_bad;
            char_comma  <= decode_k && !decode_bad && decode_byte == 8'hBC;
            char_seeded <= decode_seeded;
            hit_start   <= !(decode_k && !decode_bad) && position == 3'd0;
            frame_fault <= decode_k && !decode_bad && position != 3'd0 && !(position == 3'd1 && start_bad);
            error_fault <= decode_bad && aged2 < ERROR_WINDOW;
        end
    end

    // The first character after a search must be the comma it found
    wire align_char = char_valid && !hunting && (comma_count != 5'd0 || char_seeded);

    wire [7:0] loss_code = frame_fault ? `EVENT_LOSS_FRAME : `EVENT_LOSS_ERRORS;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= S_LOAD;
            wait_count      <= 4'd0;
            countdown       <= 13'd0;
            move_active     <= 1'b0;
            tap             <= 7'd0;
            tap_target      <= 7'd0;
            step            <= 5'd0;
            step_clean      <= 1'b0;
            sweeping        <= 1'b1;
            run_start       <= 5'd0;
            run_length      <= 6'd0;
            best_start      <= 5'd0;
            best_length     <= 6'd0;
            align_retry     <= 1'b0;
            loss_pending    <= 1'b0;
            comma_count     <= 5'd0;
            hunting         <= 1'b0;
            position        <= 3'd0;
            start_bad       <= 1'b0;
            error_age0      <= 9'd256;
            error_age1      <= 9'd256;
            error_age2      <= 9'd256;
            event_pending   <= 1'b0;
            event_code      <= 8'd0;
            delay_loadn     <= 1'b1;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            relock_request  <= 1'b0;
            sweep_request   <= 1'b0;
            char_write      <= 1'b0;
            char_data       <= {`CHAR_W{1'b0}};
            loss            <= 1'b0;
            relock          <= 1'b0;
            code_error      <= 1'b0;
            frame_error     <= 1'b0;
        end else begin
            delay_loadn    <= 1'b1;
            relock_request <= 1'b0;
            sweep_request  <= 1'b0;
            char_write     <= 1'b0;
            loss           <= 1'b0;
            relock         <= 1'b0;
            code_error     <= 1'b0;
            frame_error    <= 1'b0;

            if (search_hit)
                hunting <= 1'b0;

            // Pending link event, written between characters
            if (event_pending && !(state == S_LOCKED && char_valid)) begin
                char_write    <= 1'b1;
                char_data     <= {1'b0, 1'b1, 1'b1, event_code};
                event_pending <= 1'b0;
            end

            case (state)

                // Delay back to tap 0, sweep trackers cleared
                S_LOAD: begin
                    delay_loadn <= 1'b0;
                    tap         <= 7'd0;
                    tap_target  <= 7'd0;
                    step        <= 5'd0;
                    run_length  <= 6'd0;
                    best_length <= 6'd0;
                    sweeping    <= 1'b1;
                    wait_count  <= wait_count + 4'd1;
                    if (wait_count == 4'd3) begin
                        wait_count <= 4'd0;
                        state      <= S_SETTLE;
                    end
                end

                // One MOVE pulse per tap, DIRECTION held across it
                S_MOVE: begin
                    if (move_active) begin
                        delay_move  <= 1'b0;
                        move_active <= 1'b0;
                        tap         <= delay_direction ? tap - 7'd1 : tap + 7'd1;
                    end else if (tap != tap_target) begin
                        delay_direction <= tap_target < tap;
                        delay_move      <= 1'b1;
                        move_active     <= 1'b1;
                    end else begin
                        wait_count <= 4'd0;
                        state      <= S_SETTLE;
                    end
                end

                S_SETTLE: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == SETTLE_CYCLES) begin
                        wait_count  <= 4'd0;
                        countdown   <= sweeping ? COMMA_TIMEOUT - 1 : ALIGN_TIMEOUT - 1;
                        comma_count <= 5'd0;
                        hunting     <= 1'b1;
                        state       <= sweeping ? S_STEP_COMMA : S_ALIGN;
                    end
                end

                // Sweep step: one comma sets the alignment
                S_STEP_COMMA: begin
                    if (char_valid && char_seeded) begin
                        step_clean <= !char_bad;
                        countdown  <= STEP_CHARS - 2;
                        state      <= S_STEP_COUNT;
                    end else if (expired) begin
                        hunting    <= 1'b0;
                        step_clean <= 1'b0;
                        state      <= S_STEP_DONE;
                    end else if (char_tick) begin
                        countdown <= countdown - 13'd1;
                    end
                end

                // Sweep step: count characters that decode cleanly
                S_STEP_COUNT: begin
                    if (expired) begin
                        state <= S_STEP_DONE;
                    end else if (char_valid) begin
                        if (char_bad)
                            step_clean <= 1'b0;
                        countdown <= countdown - 13'd1;
                    end
                end

                S_STEP_DONE: begin
                    if (step_clean) begin
                        run_length <= run_length + 6'd1;
                        if (run_length == 6'd0)
                            run_start <= step;
                    end else begin
                        run_length <= 6'd0;
                    end
                    state <= S_STEP_BEST;
                end

                S_STEP_BEST: begin
                    if (run_length > best_length) begin
                        best_length <= run_length;
                        best_start  <= run_start;
                    end

                    if (step == 5'd31) begin
                        state <= S_SWEEP_END;
                    end else begin
                        step       <= step + 5'd1;
                        tap_target <= tap_target + 7'd4;
                        state      <= S_MOVE;
                    end
                end

                // Centre of the widest clean run, or a closed eye
                S_SWEEP_END: begin
                    if (best_length != 6'd0) begin
                        sweeping   <= 1'b0;
                        tap_target <= middle_tap;
                        state      <= S_MOVE;
                    end else begin
                        sweep_request <= 1'b1;
                        countdown     <= SWEEP_LEAD - 1;
                        state         <= S_SWEEP_LEAD;
                        if (!loss_pending) begin
                            loss_pending  <= 1'b1;
                            event_pending <= 1'b1;
                            event_code    <= `EVENT_LOSS_ACQUIRE;
                        end
                    end
                end

                // Wait for the requested burst to reach the pair
                S_SWEEP_LEAD: begin
                    if (expired) begin
                        wait_count <= 4'd0;
                        state      <= S_LOAD;
                    end else if (char_tick) begin
                        countdown <= countdown - 13'd1;
                    end
                end

                // Sixteen commas in a row at one alignment
                S_ALIGN: begin
                    if (align_char && char_comma && comma_count == ALIGN_COMMAS - 1) begin
                        state       <= S_LOCKED;
                        position    <= 3'd0;
                        error_age0  <= 9'd256;
                        error_age1  <= 9'd256;
                        error_age2  <= 9'd256;
                        align_retry <= 1'b0;
                        if (loss_pending) begin
                            loss_pending  <= 1'b0;
                            relock        <= 1'b1;
                            event_pending <= 1'b1;
                            event_code    <= `EVENT_RELOCK;
                        end
                    end else if (expired) begin
                        // No lock within 2,048 characters: ask for a burst,
                        // and on the second miss sweep during a long one
                        countdown   <= ALIGN_TIMEOUT - 1;
                        comma_count <= 5'd0;
                        hunting     <= 1'b1;
                        if (!loss_pending) begin
                            loss_pending  <= 1'b1;
                            event_pending <= 1'b1;
                            event_code    <= `EVENT_LOSS_ACQUIRE;
                        end
                        if (!align_retry) begin
                            relock_request <= 1'b1;
                            align_retry    <= 1'b1;
                        end else begin
                            sweep_request <= 1'b1;
                            align_retry   <= 1'b0;
                            hunting       <= 1'b0;
                            countdown     <= SWEEP_LEAD - 1;
                            state         <= S_SWEEP_LEAD;
                        end
                    end else begin
                        if (align_char) begin
                            if (char_comma) begin
                                comma_count <= comma_count + 5'd1;
                            end else begin
                                comma_count <= 5'd0;
                                hunting     <= 1'b1;
                            end
                        end
                        if (char_tick)
                            countdown <= countdown - 13'd1;
                    end
                end

                // Decode, frame and watch for loss
                S_LOCKED: begin
                    if (char_valid) begin
                        char_write <= 1'b1;
                        char_data  <= {hit_start, char_is_k, char_bad, char_byte};
                        start_bad  <= char_bad && hit_start;

                        if (char_is_k)
                            position <= 3'd0;
                        else
                            position <= position + 3'd1;

                        if (char_bad) begin
                            code_error <= 1'b1;
                            error_age2 <= aged1;
                            error_age1 <= aged0;
                            error_age0 <= 9'd0;
                        end else begin
                            error_age2 <= aged2;
                            error_age1 <= aged1;
                            error_age0 <= aged0;
                        end

                        if (frame_fault)
                            frame_error <= 1'b1;

                        if (frame_fault || error_fault) begin
                            loss           <= 1'b1;
                            loss_pending   <= 1'b1;
                            event_pending  <= 1'b1;
                            event_code     <= loss_code;
                            relock_request <= 1'b1;
                            align_retry    <= 1'b1;
                            countdown      <= ALIGN_TIMEOUT - 1;
                            comma_count    <= 5'd0;
                            hunting        <= 1'b1;
                            state          <= S_ALIGN;
                        end
                    end
                end

                default: state <= S_LOAD;

            endcase
        end
    end

endmodule
