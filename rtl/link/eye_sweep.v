// ===========================================================================
// eye_sweep.v
// DELAYF eye sweep shared by a group of pairs
// ===========================================================================

module eye_sweep #(
    parameter PAIRS = 2
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             char_tick,

    input  wire [PAIRS-1:0] need,
    input  wire [PAIRS-1:0] burst,
    input  wire [PAIRS-1:0] step_char,
    input  wire [PAIRS-1:0] step_bad,
    input  wire [PAIRS-1:0] step_seeded,

    output reg  [PAIRS-1:0] hunt,
    output reg  [PAIRS-1:0] halt,
    output reg  [PAIRS-1:0] done,
    output reg  [PAIRS-1:0] found,

    output reg  [PAIRS-1:0] delay_loadn,
    output reg  [PAIRS-1:0] delay_move,
    output reg  [PAIRS-1:0] sweep_request
);

    localparam [8:0] STEP_CHARS    = 9'd256;
    localparam [8:0] COMMA_TIMEOUT = 9'd64;
    localparam [8:0] SWEEP_LEAD    = 9'd128;
    localparam [4:0] SETTLE_CYCLES = 5'd16;

    localparam [3:0] S_IDLE   = 4'd0;
    localparam [3:0] S_LEAD   = 4'd1;
    localparam [3:0] S_LOAD   = 4'd2;
    localparam [3:0] S_SETTLE = 4'd3;
    localparam [3:0] S_COMMA  = 4'd4;
    localparam [3:0] S_COUNT  = 4'd5;
    localparam [3:0] S_NEXT   = 4'd6;
    localparam [3:0] S_MOVE   = 4'd7;
    localparam [3:0] S_SCAN   = 4'd8;
    localparam [3:0] S_PLACE  = 4'd9;
    localparam [3:0] S_CENTRE = 4'd10;
    localparam [3:0] S_FINISH = 4'd11;
    localparam [3:0] S_START  = 4'd12;
    localparam [3:0] S_RESET  = 4'd13;
    localparam [3:0] S_QUIET  = 4'd14;

    // ---------------------------------------------------------------------
    // Pair inputs, registered where they arrive from the other chips
    // ---------------------------------------------------------------------
    reg [PAIRS-1:0] need_in;
    reg [PAIRS-1:0] burst_in;
    reg [PAIRS-1:0] char_in;
    reg [PAIRS-1:0] bad_in;
    reg [PAIRS-1:0] seeded_in;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            need_in   <= {PAIRS{1'b0}};
            burst_in  <= {PAIRS{1'b0}};
            char_in   <= {PAIRS{1'b0}};
            bad_in    <= {PAIRS{1'b0}};
            seeded_in <= {PAIRS{1'b0}};
        end else begin
            need_in   <= need;
            burst_in  <= burst;
            char_in   <= step_char;
            bad_in    <= step_bad;
            seeded_in <= step_seeded;
        end
    end

    // ---------------------------------------------------------------------
    // Sequencer state
    // ---------------------------------------------------------------------
    // Every pair that needs a sweep when one starts is swept with it. Their
    // delays step together and each pair shifts the result of every step
    // into its own map, step 0 ending in bit 31. Bit 0 is the step under
    // way: set by the comma that aligns it, cleared by any bad character.
    // After the last step one tracker scans each map in turn for its widest
    // clean run, then loads that pair's delay back to tap 0 and walks it up
    // to the middle of the run. Both counters run down to a borrow and the
    // other decisions are registered flags, which keeps the sequencer
    // shallow at the link clock.
    reg [3:0]          state;
    reg [PAIRS-1:0]    mask;
    reg [PAIRS-1:0]    pending;
    reg [PAIRS-1:0]    current;
    reg [6:0]          tap;
    reg [8:0]          countdown;
    reg [4:0]          wait_count;
    reg                move_active;
    reg                step_last;
    reg                scan_last;
    reg                tap_full;
    reg                tap_almost;
    reg                moved;
    reg                all_seen;
    reg [PAIRS-1:0]    seen;
    reg [32*PAIRS-1:0] map;

    reg [5:0]          run_length;
    reg [5:0]          best_length;
    reg [4:0]          best_end;
    reg [5:0]          middle;
    reg                eye;

    wire expired = countdown[8];
    wire waited  = wait_count[4];

    // Tracker's pair, one-hot, and the lowest pair left after it
    reg [PAIRS-1:0] map_top;

    integer i;

    always @(*)
        for (i = 0; i < PAIRS; i = i + 1)
            map_top[i] = map[32*i+31];

    wire             map_bit = |(current & map_top);
    wire [PAIRS-1:0] arrived = seen | (char_in & seeded_in);
    wire [PAIRS-1:0] left    = pending & ~current;
    wire [PAIRS-1:0] first   = mask & (~mask + {{(PAIRS-1){1'b0}}, 1'b1});
    wire [PAIRS-1:0] next    = left & (~left + {{(PAIRS-1){1'b0}}, 1'b1});

    integer p;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= S_IDLE;
            mask          <= {PAIRS{1'b0}};
            pending       <= {PAIRS{1'b0}};
            current       <= {PAIRS{1'b0}};
            tap           <= 7'd0;
            countdown     <= 9'd0;
            wait_count    <= 5'd0;
            move_active   <= 1'b0;
            step_last     <= 1'b0;
            scan_last     <= 1'b0;
            tap_full      <= 1'b0;
            tap_almost    <= 1'b0;
            moved         <= 1'b0;
            all_seen      <= 1'b0;
            seen          <= {PAIRS{1'b0}};
            map           <= {32*PAIRS{1'b0}};
            run_length    <= 6'd0;
            best_length   <= 6'd0;
            best_end      <= 5'd0;
            middle        <= 6'd0;
            eye           <= 1'b0;
            hunt          <= {PAIRS{1'b0}};
            halt          <= {PAIRS{1'b0}};
            done          <= {PAIRS{1'b0}};
            found         <= {PAIRS{1'b0}};
            delay_loadn   <= {PAIRS{1'b1}};
            delay_move    <= {PAIRS{1'b0}};
            sweep_request <= {PAIRS{1'b0}};
        end else begin
            delay_loadn   <= {PAIRS{1'b1}};
            delay_move    <= {PAIRS{1'b0}};
            sweep_request <= {PAIRS{1'b0}};
            hunt          <= {PAIRS{1'b0}};
            halt          <= {PAIRS{1'b0}};
            done          <= {PAIRS{1'b0}};

            // Counters step here, and the states below load them
            if (!waited)
                wait_count <= wait_count - 5'd1;
            if (char_tick && !expired)
                countdown <= countdown - 9'd1;
            if (state == S_SCAN || (move_active && (state == S_MOVE || state == S_CENTRE)))
                tap <= tap + 7'd1;

            step_last  <= tap[6:2] == 5'd31;
            scan_last  <= tap[4:0] == 5'd30;
            tap_full   <= tap == 7'h7F;
            tap_almost <= tap == 7'h7E;
            all_seen   <= state == S_COMMA && (arrived | ~mask) == {PAIRS{1'b1}};

            case (state)

                // Take every waiting pair
                S_IDLE: begin
                    mask <= need_in;
                    if (|need_in)
                        state <= S_START;
                end

                // Ask for a burst if one of the pairs wants it
                S_START: begin
                    wait_count    <= SETTLE_CYCLES - 5'd1;
                    countdown     <= SWEEP_LEAD - 9'd1;
                    sweep_request <= mask & burst_in;
                    state         <= |(mask & burst_in) ? S_LEAD : S_LOAD;
                end

                // Wait for the requested burst to reach the pairs
                S_LEAD: begin
                    wait_count <= SETTLE_CYCLES - 5'd1;
                    if (expired)
                        state <= S_LOAD;
                end

                // Delays back to tap 0
                S_LOAD: begin
                    delay_loadn <= ~mask;
                    tap         <= 7'd0;
                    if (waited) begin
                        wait_count <= SETTLE_CYCLES - 5'd1;
                        state      <= S_SETTLE;
                    end
                end

                // Settle after a move, then open the next step
                S_SETTLE: begin
                    if (waited) begin
                        hunt      <= mask;
                        seen      <= {PAIRS{1'b0}};
                        countdown <= COMMA_TIMEOUT - 9'd1;
                        state     <= S_COMMA;
                        for (p = 0; p < PAIRS; p = p + 1)
                            if (mask[p])
                                map[32*p +: 32] <= {map[32*p +: 31], 1'b0};
                    end
                end

                // One comma sets each pair's alignment
                S_COMMA: begin
                    seen <= arrived;
                    for (p = 0; p < PAIRS; p = p + 1)
                        if (char_in[p] && seeded_in[p] && !seen[p])
                            map[32*p] <= !bad_in[p];

                    if (all_seen) begin
                        countdown <= STEP_CHARS - 9'd2;
                        state     <= S_COUNT;
                    end else if (expired) begin
                        halt      <= mask & ~arrived;
                        countdown <= STEP_CHARS - 9'd2;
                        state     <= |(arrived & mask) ? S_COUNT : S_NEXT;
                    end
                end

                // Characters that decode cleanly over 256 character times
                S_COUNT: begin
                    for (p = 0; p < PAIRS; p = p + 1)
                        if (char_in[p] && bad_in[p])
                            map[32*p] <= 1'b0;
                    if (expired)
                        state <= S_NEXT;
                end

                S_NEXT: begin
                    pending <= mask;
                    current <= first;
                    state   <= step_last ? S_RESET : S_MOVE;
                end

                // Tracker cleared for the next map, or the sweep is over
                S_RESET: begin
                    tap         <= 7'd0;
                    run_length  <= 6'd0;
                    best_length <= 6'd0;
                    wait_count  <= SETTLE_CYCLES - 5'd1;
                    state       <= pending != {PAIRS{1'b0}} ? S_SCAN : S_FINISH;
                end

                // Four taps up, one MOVE pulse per tap
                S_MOVE: begin
                    move_active <= !move_active;
                    if (move_active) begin
                        if (tap[1:0] == 2'd3) begin
                            wait_count <= SETTLE_CYCLES - 5'd1;
                            state      <= S_SETTLE;
                        end
                    end else begin
                        delay_move <= mask;
                    end
                end

                // Widest clean run of one map, a run that reaches the best
                // length going on to become it
                S_SCAN: begin
                    for (p = 0; p < PAIRS; p = p + 1)
                        if (current[p])
                            map[32*p +: 32] <= {map[32*p +: 31], 1'b0};
                    if (map_bit) begin
                        run_length <= run_length + 6'd1;
                        if (run_length == best_length) begin
                            best_length <= run_length + 6'd1;
                            best_end    <= tap[4:0];
                        end
                    end else begin
                        run_length <= 6'd0;
                    end
                    if (scan_last) begin
                        wait_count <= SETTLE_CYCLES - 5'd1;
                        state      <= S_PLACE;
                    end
                end

                // Load the pair's delay back to tap 0. The middle of the
                // widest run lies 2 x (2 x end + 1 - length) taps up, and
                // the tap count starts from its complement a cycle later,
                // so that it arrives there when the count is all ones.
                S_PLACE: begin
                    eye         <= best_length != 6'd0;
                    middle      <= {best_end, 1'b1} - best_length;
                    delay_loadn <= ~current;
                    tap         <= ~{middle, 1'b0};
                    if (waited) begin
                        found <= (found & ~current) | (eye ? current : {PAIRS{1'b0}});
                        state <= S_CENTRE;
                    end
                end

                // Up to the middle of the run, a tap every second cycle,
                // then the next pair. Just after a step the full flag still
                // shows the tap before it, and the flag one below stands in.
                S_CENTRE: begin
                    moved <= move_active;
                    if (move_active) begin
                        move_active <= 1'b0;
                    end else if (eye && !(moved ? tap_almost : tap_full)) begin
                        delay_move  <= current;
                        move_active <= 1'b1;
                    end else begin
                        pending <= left;
                        current <= next;
                        state   <= S_RESET;
                    end
                end

                // The pairs leave their need a few cycles after done
                S_FINISH: begin
                    if (waited) begin
                        done       <= mask;
                        mask       <= {PAIRS{1'b0}};
                        wait_count <= SETTLE_CYCLES - 5'd1;
                        state      <= S_QUIET;
                    end
                end

                S_QUIET: begin
                    if (waited)
                        state <= S_IDLE;
                end

                default: state <= S_IDLE;

            endcase
        end
    end

endmodule
