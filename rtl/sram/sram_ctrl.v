// ===========================================================================
// sram_ctrl.v
// Calibration SRAM pin sequencer with read training
// ===========================================================================

module sram_ctrl #(
    parameter CAPTURE_FALLING = 0,
    parameter READ_LATENCY    = 4,
    parameter DELAY_DEFAULT   = 20,
    parameter TRAIN_READS     = 16,
    parameter TAG_W           = 15
) (
    input  wire             clk,
    // Used asynchronously in the fabric and synchronously at the pins
    /* verilator lint_off SYNCASYNCNET */
    input  wire             rst,
    /* verilator lint_on SYNCASYNCNET */

    input  wire             cmd_valid,
    output wire             cmd_ready,
    input  wire             cmd_write,
    input  wire [18:0]      cmd_addr,
    input  wire [71:0]      cmd_wdata,
    input  wire [TAG_W-1:0] cmd_tag,
    input  wire             ret_room,
    output reg              ret_valid,
    output reg  [71:0]      ret_data,
    output reg  [TAG_W-1:0] ret_tag,

    output wire             train_done,
    output reg              train_fail,
    output wire [6:0]       train_tap,

    output wire             sram_clk,
    output wire [18:0]      sram_addr,
    output wire             sram_ce_n,
    output wire             sram_we_n,
    output wire             sram_adv_n,
    output wire             sram_oe_n,
    output wire [71:0]      sram_dq_out,
    output wire [71:0]      sram_dq_t,
    input  wire [71:0]      sram_dq_in
);

    localparam [71:0] PATTERN_A = {18{4'h5}};
    localparam [71:0] PATTERN_B = {18{4'hA}};

    // -----------------------------------------------------------------------
    // Training state
    // -----------------------------------------------------------------------
    localparam [3:0] ST_IDLE    = 4'd0,
                     ST_DOWN    = 4'd1,
                     ST_WRITE_A = 4'd2,
                     ST_WRITE_B = 4'd3,
                     ST_SETTLE  = 4'd4,
                     ST_READS   = 4'd5,
                     ST_DRAIN   = 4'd6,
                     ST_JUDGE   = 4'd7,
                     ST_UP      = 4'd8,
                     ST_CENTRE  = 4'd9,
                     ST_BACK    = 4'd10,
                     ST_RELOAD  = 4'd11,
                     ST_FINISH  = 4'd12,
                     ST_RUN     = 4'd13;

    reg [3:0] state;
    reg [7:0] count;
    reg       pulse_phase;

    // Simulation starts the state in ST_IDLE, where configuration leaves it,
    // because a random state before the first reset could finish training at
    // the first clock edge. Synthesis is not given the value, since an
    // initial value stops yosys from re-encoding the state machine.
`ifndef SYNTHESIS
    initial state = ST_IDLE;
`endif

    // Training runs once after configuration. Its flag, the tap count and
    // the result survive a reset of clk_sram alone, because training writes
    // two coefficient words and must not overwrite them in a running system.
    reg       trained;
    reg [6:0] tap;
    reg [6:0] run_start;
    reg [7:0] run_length;
    reg [6:0] best_start;
    reg [7:0] best_length;
    reg       tap_error;
    reg       limit_seen;

    initial begin
        trained     = 1'b0;
        train_fail  = 1'b0;
        tap         = DELAY_DEFAULT;
        run_start   = 7'd0;
        run_length  = 8'd0;
        best_start  = 7'd0;
        best_length = 8'd0;
    end

    assign train_done = trained;
    assign train_tap  = tap;

    // -----------------------------------------------------------------------
    // Delay lines
    // -----------------------------------------------------------------------
    // Every DQ delay steps together on shared controls. The delay changes on
    // the falling edge of MOVE. DELAY_DEFAULT is the middle of the read
    // window of the SRAM budget, 20 taps of 25 ps.
    reg         delay_loadn;
    reg         delay_move;
    reg         delay_direction;
    wire [71:0] dq_delayed;
    wire [71:0] delay_limit;
    wire [8:0]  lane_loadn;
    wire [8:0]  lane_move;
    wire [8:0]  lane_direction;
    wire [8:0]  lane_release;
    wire [8:0]  lane_limit;

    genvar line;
    generate
        for (line = 0; line < 72; line = line + 1) begin : g_delay
            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (DELAY_DEFAULT)
            ) u_delay (
                .A         (sram_dq_in[line]),
                .LOADN     (lane_loadn[line / 8]),
                .MOVE      (lane_move[line / 8]),
                .DIRECTION (lane_direction[line / 8]),
                .Z         (dq_delayed[line]),
                .CFLAG     (delay_limit[line])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Command choice and spacing
    // -----------------------------------------------------------------------
    // Two idle slots go before and after every write: the read data of the
    // slot before must leave the bus before the write data is driven, and
    // the write must land before a later read of its word.

    reg        train_want;
    reg        train_write;

    always @(*) begin
        train_want  = 1'b0;
        train_write = 1'b0;
        case (state)
            ST_WRITE_A: begin
                train_want  = 1'b1;
                train_write = 1'b1;
            end
            ST_WRITE_B: begin
                train_want  = 1'b1;
                train_write = 1'b1;
            end
            ST_READS:
                train_want  = 1'b1;
            default: ;
        endcase
    end

    reg  [1:0] quiet;
    reg        last_write;
    reg        room_q;

    // The room flag comes from a register, so the return FIFO level stays
    // out of the accept path. The arbiter keeps an extra entry for it.
    always @(posedge clk or posedge rst) begin
        if (rst)
            room_q <= 1'b0;
        else
            room_q <= ret_room;
    end

    // The same decision while training, for the sequencer alone, which
    // keeps the command FIFO's flags out of the training state's enables
    wire train_issue = train_want & (~(last_write | train_write) | (quiet == 2'd3));

    // Run flag and pattern select
    // Both are loaded with what state and count become at the edge, so they
    // equal state == ST_RUN and the training word's address bit (1 in
    // ST_WRITE_B, count[0] in ST_READS) in every cycle. They choose the
    // write data and address, which would otherwise wait for a decode of
    // the state across the pad row. Each byte lane loads its own copies.
    wire next_running = (state == ST_IDLE && trained) || state == ST_FINISH || state == ST_RUN;
    wire next_pattern = (state == ST_WRITE_A && train_issue)
                      || (state == ST_WRITE_B && !train_issue)
                      || (state == ST_READS && (train_issue ? count != TRAIN_READS - 1 && !count[0]
                                                            : count[0]));
    reg  running;
    reg  pattern;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            running <= 1'b0;
            pattern <= 1'b0;
        end else begin
            running <= next_running;
            pattern <= next_pattern;
        end
    end

    wire want_valid = running ? (cmd_valid & room_q) : train_want;
    wire want_write = running ? cmd_write : train_write;
    wire spacing_ok = ~(last_write | want_write) | (quiet == 2'd3);
    wire issue      = want_valid & spacing_ok;

    assign cmd_ready = running & issue;

    // -----------------------------------------------------------------------
    // Issue stage
    // -----------------------------------------------------------------------
    reg             stage_valid;
    reg             stage_write;
    reg             stage_train;
    reg [18:0]      stage_addr;
    reg [TAG_W-1:0] stage_tag;
    wire [71:0]     write_hold;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid <= 1'b0;
            quiet       <= 2'd3;
            last_write  <= 1'b0;
        end else begin
            stage_valid <= issue;
            if (issue) begin
                quiet      <= 2'd0;
                last_write <= want_write;
            end else if (quiet != 2'd3) begin
                quiet      <= quiet + 2'd1;
            end
        end
    end

    // The write data is loaded in every cycle except the two after a write
    // is taken, so the hold enable comes from registers alone and not from
    // the accept decision. A write is taken at least four cycles after the
    // one before, so the cycle that takes it always loads its data.
    reg  [2:0] write_phase;
    wire       hold_data = (stage_valid & stage_write) | write_phase[0];

    always @(posedge clk) begin
        stage_write <= want_write;
        stage_train <= ~running;
        stage_addr  <= running ? cmd_addr : {18'd0, pattern};
        stage_tag   <= cmd_tag;
    end

    // -----------------------------------------------------------------------
    // Pin registers
    // -----------------------------------------------------------------------
    // Each of these is placed in the IOLOGIC of its pin, with one output
    // enable per pin. Every process is kept because yosys would otherwise
    // merge registers of equal input, such as the 72 tristate registers,
    // into one that no IOLOGIC can hold. Address and controls have a
    // synchronous reset, so the pins never move at an SRAM clock edge. The
    // three DQ registers of a pin would have to share one reset line, so
    // they have none, and the tristate registers release the bus two edges
    // after the reset is asserted, through write_phase.
    (* syn_useioff *) reg [18:0] addr_q;
    (* syn_useioff *) reg        ce_n_q;
    (* syn_useioff *) reg        we_n_q;
    (* syn_useioff *) reg        oe_n_q;
    (* syn_useioff *) reg [71:0] dq_capture;

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            addr_q <= 19'd0;
            ce_n_q <= 1'b1;
            we_n_q <= 1'b1;
            oe_n_q <= 1'b1;
        end else begin
            addr_q <= stage_addr;
            ce_n_q <= ~stage_valid;
            we_n_q <= ~(stage_valid & stage_write);
            oe_n_q <= (stage_valid & stage_write) | (|write_phase);
        end
    end

    always @(posedge clk) begin
        if (rst)
            write_phase <= 3'b000;
        else
            write_phase <= {write_phase[1:0], stage_valid & stage_write};
    end

    // -----------------------------------------------------------------------
    // Byte lane copies
    // -----------------------------------------------------------------------
    // The controls, the tristate release and the limit flags pass through
    // one register per byte lane beside its eight pads, because one
    // register cannot reach all 72 pads along the edge in a clk_sram cycle.
    // The lane controls trail the sequencer by a cycle and the limit flags
    // are read a cycle late, which the settling and drain times absorb.
    // The run flag and pattern select copies are exact, and the write data
    // hold register of the lane is loaded through them.
    // Each lane's process is kept, so yosys does not merge the copies.
    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 9; lane_index = lane_index + 1) begin : g_lane
            reg loadn_copy;
            reg move_copy;
            reg direction_copy;
            reg release_copy;
            reg limit_copy;
            reg running_copy;
            reg pattern_copy;

            reg [7:0] hold_byte;

            (* keep *)
            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    loadn_copy     <= 1'b1;
                    move_copy      <= 1'b0;
                    direction_copy <= 1'b0;
                    running_copy   <= 1'b0;
                    pattern_copy   <= 1'b0;
                end else begin
                    loadn_copy     <= delay_loadn;
                    move_copy      <= delay_move;
                    direction_copy <= delay_direction;
                    running_copy   <= next_running;
                    pattern_copy   <= next_pattern;
                end
            end

            always @(posedge clk) begin
                if (!hold_data)
                    hold_byte <= running_copy ? cmd_wdata[8*lane_index +: 8]
                                              : pattern_copy ? PATTERN_B[8*lane_index +: 8]
                                                             : PATTERN_A[8*lane_index +: 8];
            end

            // Copy of write_phase[1]
            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    release_copy <= 1'b0;
                else
                    release_copy <= write_phase[0];
            end

            always @(posedge clk)
                limit_copy <= &delay_limit[8*lane_index +: 8];

            assign lane_loadn[lane_index]     = loadn_copy;
            assign lane_move[lane_index]      = move_copy;
            assign lane_direction[lane_index] = direction_copy;
            assign lane_release[lane_index]   = release_copy;
            assign lane_limit[lane_index]     = limit_copy;

            assign write_hold[8*lane_index +: 8] = hold_byte;
        end
    endgenerate

    genvar pin;
    generate
        for (pin = 0; pin < 72; pin = pin + 1) begin : g_dq
            (* syn_useioff *) reg drive_q;
            (* syn_useioff *) reg release_q;

            (* keep *)
            always @(posedge clk) begin
                drive_q   <= write_hold[pin];
                release_q <= ~lane_release[pin / 8];
            end

            assign sram_dq_out[pin] = drive_q;
            assign sram_dq_t[pin]   = release_q;
        end
    endgenerate

    generate
        if (CAPTURE_FALLING != 0) begin : g_capture_falling
            (* keep *)
            always @(negedge clk)
                dq_capture <= dq_delayed;
        end else begin : g_capture_rising
            (* keep *)
            always @(posedge clk)
                dq_capture <= dq_delayed;
        end
    endgenerate

    assign sram_addr   = addr_q;
    assign sram_ce_n   = ce_n_q;
    assign sram_we_n   = we_n_q;
    assign sram_oe_n   = oe_n_q;
    assign sram_adv_n  = 1'b0;

    // The SRAM clock rises at the falling edge of clk_sram, half a period
    // after the address and control registers change.
    ODDRX1F u_clock (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (sram_clk)
    );

    // -----------------------------------------------------------------------
    // Read return
    // -----------------------------------------------------------------------
    // A command's entry moves one place per edge from the edge its address
    // leaves; at READ_LATENCY it lines up with the capture register.
    reg [READ_LATENCY:0]         track_valid;
    reg [READ_LATENCY:0]         track_write;
    reg [READ_LATENCY:0]         track_train;
    reg [READ_LATENCY:0]         track_pattern;
    reg [TAG_W*(READ_LATENCY+1)-1:0] track_tag;

    always @(posedge clk or posedge rst) begin
        if (rst)
            track_valid <= 0;
        else
            track_valid <= {track_valid[READ_LATENCY-1:0], stage_valid};
    end

    always @(posedge clk) begin
        track_write   <= {track_write[READ_LATENCY-1:0], stage_write};
        track_train   <= {track_train[READ_LATENCY-1:0], stage_train};
        track_pattern <= {track_pattern[READ_LATENCY-1:0], stage_addr[0]};
        track_tag     <= {track_tag[TAG_W*READ_LATENCY-1:0], stage_tag};
    end

    // Training words are compared from ret_data, a cycle after capture,
    // because the capture registers sit at pins spread over the top edge,
    // and the 72 lines are judged in byte lanes a cycle before they are
    // combined.
    wire returning = track_valid[READ_LATENCY];
    reg  train_check;
    reg  lanes_check;
    reg  train_pattern;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ret_valid   <= 1'b0;
            train_check <= 1'b0;
            lanes_check <= 1'b0;
        end else begin
            ret_valid   <= returning & ~track_train[READ_LATENCY];
            train_check <= returning & track_train[READ_LATENCY] & ~track_write[READ_LATENCY];
            lanes_check <= train_check;
        end
    end

    always @(posedge clk) begin
        ret_data      <= dq_capture;
        ret_tag       <= track_tag[TAG_W*READ_LATENCY +: TAG_W];
        train_pattern <= track_pattern[READ_LATENCY];
    end

    // Case inequality, so unknown data fails a tap in four-state
    // simulation too
    wire [71:0] train_expect = train_pattern ? PATTERN_B : PATTERN_A;
    reg  [8:0]  lane_error;
    integer     lane;

    always @(posedge clk) begin
        for (lane = 0; lane < 9; lane = lane + 1)
            lane_error[lane] <= ret_data[8*lane +: 8] !== train_expect[8*lane +: 8];
    end

    // -----------------------------------------------------------------------
    // Training sequence
    // -----------------------------------------------------------------------
    // Rule: step every delay to tap 0, write PATTERN_A at word 0 and
    // PATTERN_B at word 1, then at each tap from 0 to 127 read the two words
    // alternately TRAIN_READS times. A tap passes when every read returns its
    // pattern on all 72 lines. The delay is set to the middle of the longest
    // run of passing taps. With no passing tap it is reloaded with the value
    // of the budget and train_fail is raised.
    wire [7:0] next_run_length = run_length + 8'd1;
    wire [6:0] next_run_start  = (run_length == 8'd0) ? tap : run_start;
    wire [6:0] centre          = best_start + best_length[7:1];

    // Compared a cycle ahead; the run counts only change in ST_JUDGE, which
    // follows several cycles of ST_DRAIN. A run of n + 1 taps is longer
    // than the best one exactly when n is at least the best length, which
    // keeps the increment out of the compare.
    reg        run_longer;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= ST_IDLE;
            count           <= 8'd0;
            pulse_phase     <= 1'b0;
            delay_loadn     <= 1'b1;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
            tap_error       <= 1'b0;
            limit_seen      <= 1'b0;
        end else begin
            if (lanes_check && |lane_error)
                tap_error <= 1'b1;

            case (state)
                ST_IDLE: begin
                    count       <= 8'd0;
                    pulse_phase <= 1'b0;
                    state       <= trained ? ST_RUN : ST_DOWN;
                end

                // Step down past the bottom of the range
                ST_DOWN: begin
                    delay_direction <= 1'b1;
                    pulse_phase     <= ~pulse_phase;
                    delay_move      <= ~pulse_phase;
                    if (pulse_phase) begin
                        count <= count + 8'd1;
                        if (count == 8'd127)
                            state <= ST_WRITE_A;
                    end
                end

                ST_WRITE_A:
                    if (train_issue)
                        state <= ST_WRITE_B;

                ST_WRITE_B:
                    if (train_issue) begin
                        count <= 8'd0;
                        state <= ST_SETTLE;
                    end

                ST_SETTLE: begin
                    count     <= count + 8'd1;
                    tap_error <= 1'b0;
                    if (count == 8'd7) begin
                        count <= 8'd0;
                        state <= ST_READS;
                    end
                end

                ST_READS:
                    if (train_issue) begin
                        count <= count + 8'd1;
                        if (count == TRAIN_READS - 1) begin
                            count <= 8'd0;
                            state <= ST_DRAIN;
                        end
                    end

                ST_DRAIN: begin
                    count <= count + 8'd1;
                    if (count == READ_LATENCY + 4)
                        state <= ST_JUDGE;
                end

                ST_JUDGE: begin
                    count       <= 8'd0;
                    pulse_phase <= 1'b0;
                    if (tap == 7'd127) begin
                        limit_seen <= &lane_limit;
                        state      <= ST_CENTRE;
                    end else begin
                        state      <= ST_UP;
                    end
                end

                ST_UP: begin
                    delay_direction <= 1'b0;
                    pulse_phase     <= ~pulse_phase;
                    delay_move      <= ~pulse_phase;
                    if (pulse_phase)
                        state <= ST_SETTLE;
                end

                ST_CENTRE: begin
                    count       <= {1'b0, 7'd127 - centre};
                    pulse_phase <= 1'b0;
                    state       <= (best_length == 8'd0) ? ST_RELOAD : ST_BACK;
                end

                // Step down from the top to the middle of the passing run
                ST_BACK: begin
                    if (count == 8'd0) begin
                        state <= ST_FINISH;
                    end else begin
                        delay_direction <= 1'b1;
                        pulse_phase     <= ~pulse_phase;
                        delay_move      <= ~pulse_phase;
                        if (pulse_phase)
                            count <= count - 8'd1;
                    end
                end

                ST_RELOAD: begin
                    delay_loadn <= ~delay_loadn;
                    if (!delay_loadn)
                        state <= ST_FINISH;
                end

                ST_FINISH:
                    state <= ST_RUN;

                default: ;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Training result
    // -----------------------------------------------------------------------
    // These registers have no reset, see above. The state machine powers up
    // in ST_IDLE and is held there while clk_sram is in reset, so none of
    // them moves then.
    always @(posedge clk) begin
        run_longer <= run_length >= best_length;

        case (state)
            ST_DOWN:
                if (pulse_phase && count == 8'd127) begin
                    tap         <= 7'd0;
                    run_length  <= 8'd0;
                    best_length <= 8'd0;
                end

            ST_JUDGE:
                if (tap_error) begin
                    run_length <= 8'd0;
                end else begin
                    run_start  <= next_run_start;
                    run_length <= next_run_length;
                    if (run_longer) begin
                        best_start  <= next_run_start;
                        best_length <= next_run_length;
                    end
                end

            ST_UP:
                if (pulse_phase)
                    tap <= tap + 7'd1;

            ST_BACK:
                if (count != 8'd0 && pulse_phase)
                    tap <= tap - 7'd1;

            ST_RELOAD:
                if (!delay_loadn)
                    tap <= DELAY_DEFAULT;

            ST_FINISH: begin
                trained    <= 1'b1;
                train_fail <= (best_length == 8'd0) | ~limit_seen;
            end

            default: ;
        endcase
    end

endmodule
