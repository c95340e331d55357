// ===========================================================================
// time_base.v
// Tick counter, T0, trigger stamps and reference phase
// ===========================================================================

module time_base (
    // clk_link side
    input  wire        clk,
    input  wire        rst,
    input  wire        reference_in,
    input  wire        link_on_reference,
    input  wire        t0_pin,
    input  wire        trigger_pin,
    output reg  [47:0] tick,
    output reg  [1:0]  phase,
    output reg         sync_request,
    output reg         phase_aligned,
    output wire        command_hold,
    input  wire        commands_idle,

    // Copy in clk_proc
    output reg  [3:0]  tick_gray,
    output reg         time_valid,
    output reg         reload_request,
    input  wire        reload_ack,
    input  wire [47:0] reload_tick,

    // clk_proc side
    input  wire        clk_proc,
    input  wire        rst_proc,
    input  wire        t0_soft,
    output wire        t0_done,
    output wire        trigger_valid,
    input  wire        trigger_ready,
    output wire [35:0] trigger_time,
    output wire [15:0] trigger_time_high,
    output wire        trigger_dropped
);

    // ---------------------------------------------------------------------
    // Input synchronizers
    // ---------------------------------------------------------------------
    wire reference_sync;
    wire on_reference;
    wire t0_sync;
    wire trigger_sync;
    wire ack_sync;
    wire t0_soft_link;

    mfx_sync u_reference (.clk(clk), .rst(rst), .d(reference_in),      .q(reference_sync));
    mfx_sync u_on_ref    (.clk(clk), .rst(rst), .d(link_on_reference), .q(on_reference));
    mfx_sync u_t0        (.clk(clk), .rst(rst), .d(t0_pin),            .q(t0_sync));
    mfx_sync u_trigger   (.clk(clk), .rst(rst), .d(trigger_pin),       .q(trigger_sync));
    mfx_sync u_ack       (.clk(clk), .rst(rst), .d(reload_ack),        .q(ack_sync));

    event_sync u_t0_soft (
        .src_clk   (clk_proc),
        .src_pulse (t0_soft && !rst_proc),
        .dst_clk   (clk),
        .dst_rst   (rst),
        .dst_pulse (t0_soft_link)
    );

    reg reference_last;
    reg t0_last;
    reg trigger_last;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reference_last <= 1'b0;
            t0_last        <= 1'b0;
            trigger_last   <= 1'b0;
        end else begin
            reference_last <= reference_sync;
            t0_last        <= t0_sync;
            trigger_last   <= trigger_sync;
        end
    end

    wire reference_rise = reference_sync && !reference_last;
    wire trigger_rise   = trigger_sync && !trigger_last;

    reg t0_event;

    always @(posedge clk or posedge rst) begin
        if (rst)
            t0_event <= 1'b0;
        else
            t0_event <= (t0_sync && !t0_last) || t0_soft_link;
    end

    // ---------------------------------------------------------------------
    // Reload from the copy after reset
    // ---------------------------------------------------------------------
    // Four-phase handshake. The copy holds reload_tick while it acknowledges.
    // Three ticks are added: the copy trails the counter by its synchronizer
    // delay (about 1.3 ticks) and the handshake takes about as long again.
    // The load is made in phase 0 or at the wrap, so the count never moves
    // into phase 2. An acknowledge seen in phase 1 or 2 waits for the wrap
    // and loads one tick more, which gives the same count from the wrap on.
    // The forwarded clock stops while clk_link is in reset, so every load
    // asks for a sync.
    localparam [1:0] R_IDLE    = 2'd0;
    localparam [1:0] R_REQUEST = 2'd1;
    localparam [1:0] R_LOADED  = 2'd2;

    reg  [1:0] reload_state;
    reg [47:0] reload_value;
    reg        in_phase0;
    reg        in_phase2;
    reg        in_phase3;
    reg  [3:0] gray_reload;

    wire [47:0] reload_sum = reload_tick + (ack_sync ? 48'd4 : 48'd3);
    wire        reload_now = reload_state == R_REQUEST && ack_sync && (in_phase0 || in_phase3);
    wire        loaded     = reload_state == R_LOADED;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reload_state   <= R_IDLE;
            reload_request <= 1'b0;
            reload_value   <= 48'd0;
            gray_reload    <= 4'd0;
        end else begin
            reload_value <= reload_sum;
            gray_reload  <= reload_sum[3:0] ^ {1'b0, reload_sum[3:1]};
            case (reload_state)
                R_IDLE: begin
                    if (!ack_sync) begin
                        reload_request <= 1'b1;
                        reload_state   <= R_REQUEST;
                    end
                end
                R_REQUEST: begin
                    if (reload_now) begin
                        reload_request <= 1'b0;
                        reload_state   <= R_LOADED;
                    end
                end
                default: reload_state <= R_LOADED;
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // Phase alignment to the reference
    // ---------------------------------------------------------------------
    // Rising edges are counted at each phase over 16 reference periods and
    // the commonest phase is moved to 3, so that phase 0 follows the edge.
    // The step bends one period of the forwarded clock, so the command lines
    // are held idle across it. It is taken in phase 2, which keeps tick
    // increments at least two cycles apart for the Gray-coded copy. The
    // lines choose their frame in phase 3, so the pending step itself is
    // their hold. Once it has been seen for a cycle, no command line can
    // leave idle, so the ready flag may be taken a cycle late.
    reg        aligning;
    reg        align_pending;
    reg        hold_seen;
    reg        align_ready;
    reg [1:0]  align_step;
    reg [6:0]  align_cycles;
    reg [4:0]  edges0;
    reg [4:0]  edges1;
    reg [4:0]  edges2;
    reg [4:0]  edges3;

    // Commonest phase in two stages, ties to the lower phase
    reg        over01;
    reg        over02;
    reg        over03;
    reg        over12;
    reg        over13;
    reg        over23;

    wire [1:0] edge_phase = (over01 && over02 && over03) ? 2'd0 :
                            (over12 && over13)           ? 2'd1 :
                            over23                       ? 2'd2 : 2'd3;
    wire       edges_seen  = |{edges0, edges1, edges2, edges3};
    wire       align_now   = align_ready && in_phase2;
    wire       align_start = on_reference && !phase_aligned && !aligning && !align_pending && time_valid;

    assign command_hold = align_pending;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            over01 <= 1'b0;
            over02 <= 1'b0;
            over03 <= 1'b0;
            over12 <= 1'b0;
            over13 <= 1'b0;
            over23 <= 1'b0;
        end else begin
            over01 <= edges0 >= edges1;
            over02 <= edges0 >= edges2;
            over03 <= edges0 >= edges3;
            over12 <= edges1 >= edges2;
            over13 <= edges1 >= edges3;
            over23 <= edges2 >= edges3;
        end
    end

    // Edge and cycle counts of one alignment. They are read only at cycle
    // 65 while still aligning, so a count in the cycle that a loss of the
    // reference ends the alignment changes nothing. They are held at zero
    // between alignments, not cleared by the start, to keep the start
    // decision off their enables. An alignment always begins after a cycle
    // outside one, so it still counts from zero.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            align_cycles <= 7'd0;
            edges0       <= 5'd0;
            edges1       <= 5'd0;
            edges2       <= 5'd0;
            edges3       <= 5'd0;
        end else if (!aligning) begin
            align_cycles <= 7'd0;
            edges0       <= 5'd0;
            edges1       <= 5'd0;
            edges2       <= 5'd0;
            edges3       <= 5'd0;
        end else begin
            align_cycles <= align_cycles + 7'd1;
            if (reference_rise && !align_cycles[6]) begin
                case (phase)
                    2'd0:    edges0 <= edges0 + 5'd1;
                    2'd1:    edges1 <= edges1 + 5'd1;
                    2'd2:    edges2 <= edges2 + 5'd1;
                    default: edges3 <= edges3 + 5'd1;
                endcase
            end
        end
    end

    // ---------------------------------------------------------------------
    // T0, applied at the next phase wrap
    // ---------------------------------------------------------------------
    reg t0_pending;

    wire t0_apply = t0_pending && in_phase3 && !reload_now;

    // ---------------------------------------------------------------------
    // Next count
    // ---------------------------------------------------------------------
    // The phase is decoded into registered flags a cycle ahead, and the
    // count steps once in four cycles at most, so its successor is kept
    // ready in a register. Every load lands at least two cycles before the
    // next wrap, so the successor never needs the loaded value itself.
    reg        step_nonzero;
    reg [3:0]  gray_plus_one;
    reg [47:0] tick_plus_one;

    wire [1:0]  phase_sum = phase + 2'd1 + (align_now ? align_step : 2'd0);
    wire        wrap      = in_phase3 || (align_now && step_nonzero);
    wire [47:0] tick_sum  = tick + 48'd1;

    reg [47:0] tick_next;
    reg [3:0]  gray_next;

    always @(*) begin
        if (reload_now) begin
            tick_next = reload_value;
            gray_next = gray_reload;
        end else if (t0_apply) begin
            tick_next = 48'd0;
            gray_next = 4'd0;
        end else if (wrap) begin
            tick_next = tick_plus_one;
            gray_next = gray_plus_one;
        end else begin
            tick_next = tick;
            gray_next = tick_gray;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_phase0     <= 1'b1;
            in_phase2     <= 1'b0;
            in_phase3     <= 1'b0;
            tick_plus_one <= 48'd1;
            gray_plus_one <= 4'd1;
        end else begin
            in_phase0     <= phase_sum == 2'd0;
            in_phase2     <= phase_sum == 2'd2;
            in_phase3     <= phase_sum == 2'd3;
            tick_plus_one <= tick_sum;
            gray_plus_one <= tick_sum[3:0] ^ {1'b0, tick_sum[3:1]};
        end
    end

    // ---------------------------------------------------------------------
    // Counter
    // ---------------------------------------------------------------------
    // time_valid drops while the count jumps, so the copy never tracks a
    // value caught between two settings.
    reg [1:0] settle;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            tick          <= 48'd0;
            phase         <= 2'd0;
            tick_gray     <= 4'd0;
            time_valid    <= 1'b0;
            settle        <= 2'd0;
            t0_pending    <= 1'b0;
            sync_request  <= 1'b0;
            phase_aligned <= 1'b0;
            aligning      <= 1'b0;
            align_pending <= 1'b0;
            align_ready   <= 1'b0;
            hold_seen     <= 1'b0;
            align_step    <= 2'd0;
            step_nonzero  <= 1'b0;
        end else begin
            sync_request <= 1'b0;
            hold_seen    <= align_pending && !align_now;
            align_ready  <= align_pending && !align_now && hold_seen && commands_idle;

            tick      <= tick_next;
            phase     <= phase_sum;
            tick_gray <= gray_next;

            // Validity towards the copy. The one reload comes before the
            // first load, and T0 stays pending from its event to its apply,
            // so the event alone has to clear it.
            if (t0_event) begin
                time_valid <= 1'b0;
                settle     <= 2'd0;
            end else if (loaded && !t0_pending && !time_valid) begin
                settle <= settle + 2'd1;
                if (settle == 2'd3)
                    time_valid <= 1'b1;
            end

            // T0
            if (t0_event)
                t0_pending <= 1'b1;
            else if (t0_apply) begin
                t0_pending   <= 1'b0;
                sync_request <= 1'b1;
            end
            if (reload_now)
                sync_request <= 1'b1;

            // Alignment after every lock of PLL_LINK
            if (!on_reference) begin
                phase_aligned <= 1'b0;
                aligning      <= 1'b0;
                align_pending <= 1'b0;
            end else if (align_now) begin
                align_pending <= 1'b0;
                phase_aligned <= 1'b1;
                sync_request  <= 1'b1;
            end else if (align_start) begin
                aligning <= 1'b1;
            end else if (aligning) begin
                if (align_cycles == 7'd65) begin
                    aligning      <= 1'b0;
                    align_pending <= edges_seen;
                    align_step    <= 2'd3 - edge_phase;
                    step_nonzero  <= edge_phase != 2'd3;
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Trigger time stamp
    // ---------------------------------------------------------------------
    // The stamp is the count one cycle back, when the synchronizer's first
    // stage took the trigger's first high sample.
    reg [47:0] stamp_tick;
    reg [1:0]  stamp_phase;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            stamp_tick  <= 48'd0;
            stamp_phase <= 2'd0;
        end else begin
            stamp_tick  <= tick;
            stamp_phase <= phase;
        end
    end

    wire trigger_full;
    wire trigger_empty;
    wire trigger_lost = trigger_rise && trigger_full;

    mfx_async_fifo #(
        .WIDTH      (52),
        .DEPTH_LOG2 (4)
    ) u_triggers (
        .wr_clk   (clk),
        .wr_rst   (rst),
        .wr_en    (trigger_rise),
        .wr_data  ({stamp_tick[47:32], stamp_tick[31:0], stamp_phase, 2'b00}),
        .wr_full  (trigger_full),
        // verilator lint_off PINCONNECTEMPTY
        .wr_level (),
        // verilator lint_on PINCONNECTEMPTY
        .rd_clk   (clk_proc),
        .rd_rst   (rst_proc),
        .rd_en    (trigger_ready),
        .rd_data  ({trigger_time_high, trigger_time}),
        .rd_empty (trigger_empty)
    );

    assign trigger_valid = !trigger_empty;

    // ---------------------------------------------------------------------
    // Events into clk_proc
    // ---------------------------------------------------------------------
    reg t0_applied;

    always @(posedge clk or posedge rst) begin
        if (rst)
            t0_applied <= 1'b0;
        else
            t0_applied <= t0_apply;
    end

    event_sync u_t0_done (
        .src_clk   (clk),
        .src_pulse (t0_applied),
        .dst_clk   (clk_proc),
        .dst_rst   (rst_proc),
        .dst_pulse (t0_done)
    );

    event_sync u_dropped (
        .src_clk   (clk),
        .src_pulse (trigger_lost),
        .dst_clk   (clk_proc),
        .dst_rst   (rst_proc),
        .dst_pulse (trigger_dropped)
    );

endmodule
