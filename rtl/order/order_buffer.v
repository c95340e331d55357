// ===========================================================================
// order_buffer.v
// Per-chip hit time ordering with in-band markers
// ===========================================================================

`include "mfx_defs.vh"

module order_buffer (
    input  wire                clk,
    input  wire                rst,

    // time and configuration
    input  wire [31:0]         now_tick,
    input  wire [15:0]         release_delay,
    input  wire [15:0]         join_time,

    // decoded hits, one stream per pair
    input  wire                hit0_valid,
    output wire                hit0_ready,
    input  wire [`HIT_W-1:0]   hit0_data,
    input  wire                hit1_valid,
    output wire                hit1_ready,
    input  wire [`HIT_W-1:0]   hit1_data,

    // flag interval events
    input  wire [1:0]          loss_open,
    input  wire [1:0]          loss_close,
    input  wire [1:0]          data_loss,
    input  wire                ref_open,
    input  wire                ref_close,

    // ordered items
    output wire                item_valid,
    input  wire                item_ready,
    output wire [`ITEM_W-1:0]  item_data,

    // busy and counters
    output reg  [11:0]         level,
    output reg                 pulse_hit,
    output reg                 pulse_late,
    output reg                 pulse_overflow,
    output reg                 pulse_marker
);

    // Insertion owns the RAM ports in even cycles and the release engine in
    // odd cycles. Neither waits for the other, so the accepted input and the
    // released stream do not depend on stalls at the output.

    localparam ENTRIES = 12'd2048;

    // -----------------------------------------------------------------------
    // Time base
    // -----------------------------------------------------------------------
    // Every value below lags now_tick by two cycles, and the interval
    // requests are delayed to match, so an interval takes its time from the
    // cycle of its pulse.
    reg        phase;
    reg [31:0] now_r;
    reg [15:0] delay_r;
    reg [15:0] join_r;
    reg [35:0] margin;
    reg [25:0] due;
    reg [35:0] now_start;
    reg [35:0] now_end;

    reg [1:0]  loss_open_r,  loss_open_d;
    reg [1:0]  loss_close_r, loss_close_d;
    reg        data_loss_r,  data_loss_d;
    reg        ref_open_r,   ref_open_d;
    reg        ref_close_r,  ref_close_d;

    // Only the sign or upper bits of these differences are used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] due_tick = now_r - {16'd0, delay_r};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase        <= 1'b0;
            now_r        <= 32'd0;
            delay_r      <= 16'd0;
            join_r       <= 16'd0;
            margin       <= 36'd0;
            due          <= 26'd0;
            now_start    <= 36'd0;
            now_end      <= 36'd0;
            loss_open_r  <= 2'b00;
            loss_open_d  <= 2'b00;
            loss_close_r <= 2'b00;
            loss_close_d <= 2'b00;
            data_loss_r  <= 1'b0;
            data_loss_d  <= 1'b0;
            ref_open_r   <= 1'b0;
            ref_open_d   <= 1'b0;
            ref_close_r  <= 1'b0;
            ref_close_d  <= 1'b0;
        end else begin
            phase        <= ~phase;
            now_r        <= now_tick;
            delay_r      <= release_delay;
            join_r       <= join_time;
            margin       <= {16'd0, delay_r, 4'd0} + {20'd0, join_r};
            due          <= due_tick[31:6];
            now_start    <= {now_r, 4'd0} - margin;
            now_end      <= {now_r, 4'd0} + margin;
            loss_open_r  <= loss_open;
            loss_open_d  <= loss_open_r;
            loss_close_r <= loss_close;
            loss_close_d <= loss_close_r;
            data_loss_r  <= |data_loss;
            data_loss_d  <= data_loss_r;
            ref_open_r   <= ref_open;
            ref_open_d   <= ref_open_r;
            ref_close_r  <= ref_close;
            ref_close_d  <= ref_close_r;
        end
    end

    wire even = !phase;
    wire odd  = phase;

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------
    // Hit store: col, row, tick[5:0], fine and tot[11:2] in the data RAM, and
    // tot[1:0] with the link in the link RAM. The upper tick bits follow from
    // the bucket. List heads and tails live in the list RAM, one entry per
    // bucket and pair, with the tail's tot[1:0] so that a link write can
    // rewrite its word whole.
    reg         data_wr_en;
    reg  [10:0] data_wr_addr;
    reg  [35:0] data_wr_data;
    reg  [10:0] data_rd_addr;
    wire [35:0] data_rd;

    reg         link_wr_en;
    reg  [10:0] link_wr_addr;
    reg  [12:0] link_wr_data;
    reg  [10:0] link_rd_addr;
    wire [12:0] link_rd;

    reg         list_wr_en;
    reg  [7:0]  list_wr_addr;
    reg  [24:0] list_wr_data;
    reg  [7:0]  list_rd_addr;
    wire [24:0] list_rd;

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(11)) u_data (
        .wr_clk(clk), .wr_en(data_wr_en), .wr_addr(data_wr_addr), .wr_data(data_wr_data),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(data_rd_addr), .rd_data(data_rd)
    );

    mfx_sdp_ram #(.WIDTH(13), .DEPTH_LOG2(11)) u_link (
        .wr_clk(clk), .wr_en(link_wr_en), .wr_addr(link_wr_addr), .wr_data(link_wr_data),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(link_rd_addr), .rd_data(link_rd)
    );

    mfx_sdp_ram #(.WIDTH(25), .DEPTH_LOG2(8)) u_list (
        .wr_clk(clk), .wr_en(list_wr_en), .wr_addr(list_wr_addr), .wr_data(list_wr_data),
        .rd_clk(clk), .rd_en(1'b1), .rd_addr(list_rd_addr), .rd_data(list_rd)
    );

    wire        list_rd_valid = list_rd[24];
    wire [10:0] list_rd_head  = list_rd[23:13];
    wire [10:0] list_rd_tail  = list_rd[12:2];
    wire [1:0]  list_rd_extra = list_rd[1:0];

    // -----------------------------------------------------------------------
    // Late queue and output queue
    // -----------------------------------------------------------------------
    // The queue's head is copied into a register, so that the tag check
    // starts from a flop.
    wire        late_push;
    wire [92:0] late_push_data;
    wire        late_pop;
    wire [92:0] late_queue_head;
    wire        late_full;
    wire        late_queue_empty;
    wire [4:0]  late_queue_level;
    reg         late_head_valid;
    reg  [92:0] late_head;

    wire late_refill = !late_queue_empty && (!late_head_valid || late_pop);

    mfx_fifo #(.WIDTH(93), .DEPTH_LOG2(4)) u_late (
        .clk(clk), .rst(rst),
        .wr_en(late_push), .wr_data(late_push_data), .full(late_full),
        .rd_en(late_refill), .rd_data(late_queue_head), .empty(late_queue_empty),
        .level(late_queue_level)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            late_head_valid <= 1'b0;
            late_head       <= 93'd0;
        end else if (late_refill) begin
            late_head_valid <= 1'b1;
            late_head       <= late_queue_head;
        end else if (late_pop) begin
            late_head_valid <= 1'b0;
        end
    end

    wire       late_empty = !late_head_valid;
    wire [4:0] late_level = late_queue_level + {4'd0, late_head_valid};

    wire [25:0] late_head_tag   = late_head[92:67];
    wire [2:0]  late_head_flags = late_head[66:64];

    reg                 emit_valid;
    reg  [`ITEM_W-1:0]  emit_item;
    reg                 emit_inorder;
    reg                 emit_marker;
    reg                 emit_link, emit_ref, emit_data;
    reg  [11:0]         emit_ended;
    wire                out_full;
    wire                out_empty;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]          out_level;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [`ITEM_W-1:0]  emit_word = emit_inorder ?
        {emit_item[`ITEM_W-1:69], emit_data, emit_item[67:66], emit_ref, emit_link, emit_item[63:0]} :
        emit_item;

    mfx_fifo #(.WIDTH(`ITEM_W), .DEPTH_LOG2(2)) u_out (
        .clk(clk), .rst(rst),
        .wr_en(emit_valid), .wr_data(emit_word), .full(out_full),
        .rd_en(item_ready), .rd_data(item_data), .empty(out_empty), .level(out_level)
    );

    assign item_valid = !out_empty;

    // -----------------------------------------------------------------------
    // Flag intervals
    // -----------------------------------------------------------------------
    reg  [35:0] eval_time;
    reg  [35:0] eval_end;
    reg  [25:0] rel_next;
    wire [11:0] slot_covered;
    wire [11:0] slot_ended;
    wire [11:0] slot_born;
    wire [11:0] slot_alive;
    wire [11:0] slot_birth;
    reg         overflow_req;
    reg  [35:0] overflow_start;
    reg  [35:0] overflow_end;
    reg         marker_sent;
    reg         rebase;
    reg  [25:0] rel_seq;

    wire [25:0] lag = due - rel_seq;

    order_intervals u_intervals (
        .clk(clk), .rst(rst),
        .now_start(now_start), .now_end(now_end), .lag(lag),
        .loss_open(loss_open_d), .loss_close(loss_close_d), .data_loss(data_loss_d),
        .ref_open(ref_open_d), .ref_close(ref_close_d),
        .overflow(overflow_req), .overflow_start(overflow_start), .overflow_end(overflow_end),
        .marker_sent(marker_sent), .rebase(rebase),
        .eval_time(eval_time), .eval_end(eval_end), .expire(emit_valid && emit_marker), .expire_mask(emit_ended),
        .covered(slot_covered), .ended(slot_ended), .born(slot_born), .alive(slot_alive),
        .birth(slot_birth)
    );

    // -----------------------------------------------------------------------
    // Input holding registers
    // -----------------------------------------------------------------------
    // A hit is judged late in the cycle it is accepted, against the buckets
    // due then, and notes which intervals existed then.
    reg  [1:0]  hold_valid;
    reg  [63:0] hold_data  [0:1];
    reg  [1:0]  hold_late;
    reg  [25:0] hold_tag   [0:1];
    reg  [11:0] hold_alive [0:1];
    reg  [25:0] hold_ahead [0:1];
    reg         hold_older;
    reg         running;

    wire [1:0]  hit_valid = {hit1_valid, hit0_valid};
    wire [63:0] hit_data [0:1];
    assign hit_data[0] = hit0_data;
    assign hit_data[1] = hit1_data;

    assign hit0_ready = running && !hold_valid[0];
    assign hit1_ready = running && !hold_valid[1];

    wire [1:0]  accept = hit_valid & {hit1_ready, hit0_ready};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] accept_diff0 = hit0_data[47:22] - due;
    wire [25:0] accept_diff1 = hit1_data[47:22] - due;
    /* verilator lint_on UNUSEDSIGNAL */

    // Insert selection, oldest hold first and pair 0 on a tie
    reg         ins_busy;
    reg         ins_second;
    wire        sel = (hold_valid == 2'b11) ? hold_older : hold_valid[1];
    wire        ins_first = even && running && !ins_second && hold_valid != 2'b00;

    // Distance of each held hit's bucket from the oldest unreleased bucket.
    // It is one too large in the cycle after a marker, which the first
    // insert step allows for.
    wire [63:0] hold_next [0:1];
    wire [25:0] ahead_next [0:1];
    assign hold_next[0]  = accept[0] ? hit0_data : hold_data[0];
    assign hold_next[1]  = accept[1] ? hit1_data : hold_data[1];
    assign ahead_next[0] = hold_next[0][47:22] - rel_seq;
    assign ahead_next[1] = hold_next[1][47:22] - rel_seq;

    integer p;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_valid    <= 2'b00;
            hold_late     <= 2'b00;
            hold_older    <= 1'b0;
            for (p = 0; p < 2; p = p + 1) begin
                hold_data[p]  <= 64'd0;
                hold_tag[p]   <= 26'd0;
                hold_alive[p] <= 12'd0;
                hold_ahead[p] <= 26'd0;
            end
        end else begin
            for (p = 0; p < 2; p = p + 1) begin
                hold_ahead[p] <= ahead_next[p];
                if (accept[p]) begin
                    hold_valid[p] <= 1'b1;
                    hold_data[p]  <= hit_data[p];
                    hold_late[p]  <= p == 0 ? accept_diff0[25] : accept_diff1[25];
                    hold_tag[p]   <= due;
                    hold_alive[p] <= slot_alive;
                end else begin
                    if (ins_first && sel == p[0])
                        hold_valid[p] <= 1'b0;
                    hold_alive[p] <= hold_alive[p] & ~slot_birth;
                end
            end

            if (accept == 2'b11)
                hold_older <= 1'b0;
            else if (accept[0] && (hold_valid[1] && !(ins_first && sel)))
                hold_older <= 1'b1;
            else if (accept[1] && (hold_valid[0] && !(ins_first && !sel)))
                hold_older <= 1'b0;
            else if (accept[0])
                hold_older <= 1'b0;
            else if (accept[1])
                hold_older <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Insertion, first step
    // -----------------------------------------------------------------------
    reg  [11:0] held;
    reg  [11:0] fresh;
    reg  [11:0] stack_count;
    reg  [10:0] stack_top;
    reg  [10:0] stack_next;
    reg  [7:0]  flush_count;

    wire        flushing   = flush_count != 8'd0;
    wire [63:0] sel_hit    = hold_data[sel];
    wire [6:0]  sel_slot   = sel_hit[28:22];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] sel_ahead  = hold_ahead[sel];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        sel_behind = sel_ahead[25] || (marker_sent && sel_ahead == 26'd0);
    wire        sel_late   = hold_late[sel] || flushing || rebase || sel_behind;
    wire        sel_span   = sel_ahead[24:7] != 0 && !(marker_sent && sel_ahead == 26'd128);
    wire        sel_full   = held == ENTRIES;

    wire        do_late    = ins_first && sel_late && !late_full;
    wire        do_place   = ins_first && !sel_late && !sel_span && !sel_full;
    wire        do_drop    = ins_first && !do_late && !do_place;
    wire        from_stack = stack_count != 12'd0;
    wire [10:0] alloc_addr = from_stack ? stack_top : fresh[10:0];

    reg         ins_place;
    reg         ins_late;
    reg  [10:0] ins_addr;
    reg  [7:0]  ins_list;
    reg  [1:0]  ins_extra;
    reg  [63:0] ins_hit;
    reg  [25:0] ins_tag;
    reg  [11:0] ins_alive;
    reg  [2:0]  ins_hold;
    reg  [2:0]  late_flags_r;
    reg         late_push_r;
    reg         ins_list_valid;
    reg  [10:0] ins_list_head;
    reg  [10:0] ins_list_tail;
    reg  [1:0]  ins_list_extra;
    reg         ins_list_read;
    reg         refill_read;

    // A late hit is checked against the intervals that existed when it was
    // accepted, in the second step, where its time is already a register.
    wire [11:0] late_alive = ins_alive & ~slot_birth;
    wire [2:0]  late_flags = {
        |(slot_covered[11:8] & late_alive[11:8]),
        |(slot_covered[7:4]  & late_alive[7:4]),
        |(slot_covered[3:0]  & late_alive[3:0])
    };

    // The flags are registered and the push follows a cycle later.
    assign late_push      = late_push_r;
    assign late_push_data = {ins_tag, late_flags_r, ins_hit};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ins_busy      <= 1'b0;
            ins_second    <= 1'b0;
            ins_place     <= 1'b0;
            ins_late      <= 1'b0;
            ins_addr      <= 11'd0;
            ins_list      <= 8'd0;
            ins_extra     <= 2'b00;
            ins_hit       <= 64'd0;
            ins_tag       <= 26'd0;
            ins_alive     <= 12'd0;
            ins_hold      <= 3'b000;
            late_flags_r  <= 3'b000;
            late_push_r   <= 1'b0;
            overflow_req   <= 1'b0;
            overflow_start <= 36'd0;
            overflow_end   <= 36'd0;
            pulse_hit     <= 1'b0;
            pulse_overflow <= 1'b0;
        end else begin
            overflow_req   <= do_drop;
            pulse_hit      <= ins_first;
            pulse_overflow <= do_drop;

            if (ins_first) begin
                ins_busy      <= 1'b1;
                ins_place     <= do_place;
                ins_late      <= do_late;
                ins_addr      <= alloc_addr;
                ins_list      <= {sel_slot, sel};
                ins_extra     <= sel_hit[1:0];
                ins_hit       <= sel_hit;
                ins_tag       <= hold_tag[sel];
                ins_alive     <= hold_alive[sel] & ~slot_birth;
                overflow_start <= sel_hit[47:12] - margin;
                overflow_end   <= sel_hit[47:12] + margin;
            end

            if (!ins_first)
                ins_alive <= ins_alive & ~slot_birth;

            // The busy flag outlasts the second step by three cycles, until
            // the registered late queue state shows a late hit it pushed.
            if (even)
                ins_second <= ins_first;
            late_push_r  <= even && ins_second && ins_late;
            late_flags_r <= late_flags;
            ins_hold     <= {ins_hold[1:0], even && ins_second};
            if (ins_hold[2] && !ins_first)
                ins_busy <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Insertion, second step
    // -----------------------------------------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ins_list_read  <= 1'b0;
            ins_list_valid <= 1'b0;
            ins_list_head  <= 11'd0;
            ins_list_tail  <= 11'd0;
            ins_list_extra <= 2'b00;
            pulse_late     <= 1'b0;
        end else begin
            if (even)
                ins_list_read <= do_place;
            if (odd && ins_list_read) begin
                ins_list_valid <= list_rd_valid;
                ins_list_head  <= list_rd_head;
                ins_list_tail  <= list_rd_tail;
                ins_list_extra <= list_rd_extra;
            end

            pulse_late     <= late_push;
        end
    end

    // -----------------------------------------------------------------------
    // Release engine
    // -----------------------------------------------------------------------
    localparam ENG_INIT = 3'd0;
    localparam ENG_IDLE = 3'd1;
    localparam ENG_HEAD = 3'd2;
    localparam ENG_WALK = 3'd3;
    localparam ENG_MARK = 3'd4;

    reg [2:0]  eng_state;
    reg        eng_pair;
    reg [10:0] eng_tail;
    reg [10:0] eng_addr;
    reg        eng_list_read;
    reg        eng_list_valid;
    reg [10:0] eng_list_head;
    reg [10:0] eng_list_tail;
    reg        walk_read;
    reg [35:0] walk_data;
    reg [12:0] walk_link;
    reg [8:0]  init_addr;

    wire step  = odd && running;
    wire space = !out_full;

    // Late queue readiness is registered. Pushes are covered by the insert
    // flag, pops and release steps happen only in odd cycles, so the value
    // is current again by the next step.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] late_wait = late_head_tag - rel_seq;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  late_ready;

    always @(posedge clk or posedge rst) begin
        if (rst)
            late_ready <= 1'b0;
        else
            late_ready <= !late_empty && !late_pop && (flushing || late_wait[25] || late_wait == 26'd0);
    end

    // Due and jump come from a registered lag. A stale lag can only start a
    // bucket later, never earlier, and release steps change rel_seq only in
    // odd cycles, so each step sees a lag no older than one cycle.
    reg due_now;
    reg jump;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            due_now <= 1'b0;
            jump    <= 1'b0;
        end else begin
            due_now <= !lag[25] && lag != 26'd0;
            jump    <= lag[25] || lag[24:16] != 0;
        end
    end

    // A bucket starts only after every hit accepted before it fell due has
    // been stored, so that no such hit can miss its list or its late slot.
    // Such a hit carries the bucket's own number as its tag, since tags do
    // not fall below the oldest unreleased bucket outside a flush.
    wire insert_open = !flushing && (
        (hold_valid[0] && hold_tag[0] == rel_seq) ||
        (hold_valid[1] && hold_tag[1] == rel_seq) ||
        (ins_busy      && ins_tag     == rel_seq));

    wire start_bucket = step && eng_state == ENG_IDLE && !(!flushing && jump) && !late_ready &&
                        (due_now || flushing) && !insert_open;
    wire emit_late    = step && eng_state == ENG_IDLE && !(!flushing && jump) && late_ready && space;
    wire head_hit     = step && eng_state == ENG_HEAD && eng_list_valid;
    wire emit_hit     = step && eng_state == ENG_WALK && space;
    wire list_end     = emit_hit && eng_addr == eng_tail;
    wire walk_next    = emit_hit && !list_end;
    wire emit_mark    = step && eng_state == ENG_MARK && space;


    assign late_pop = emit_late;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            eng_state      <= ENG_INIT;
            eng_pair       <= 1'b0;
            eng_tail       <= 11'd0;
            eng_addr       <= 11'd0;
            eng_list_read  <= 1'b0;
            eng_list_valid <= 1'b0;
            eng_list_head  <= 11'd0;
            eng_list_tail  <= 11'd0;
            walk_read      <= 1'b0;
            walk_data      <= 36'd0;
            walk_link      <= 13'd0;
            init_addr      <= 9'd0;
            running        <= 1'b0;
            rel_seq        <= 26'd0;
            rel_next       <= 26'd1;
            flush_count    <= 8'd0;
            marker_sent    <= 1'b0;
            rebase         <= 1'b0;
            pulse_marker   <= 1'b0;
        end else begin
            marker_sent  <= 1'b0;
            rebase       <= 1'b0;
            pulse_marker <= emit_mark;

            // List RAM sweep after reset. The release index is set when the
            // sweep ends and the engine starts three cycles later, once the
            // registered lag has seen the new index.
            if (eng_state == ENG_INIT) begin
                init_addr <= init_addr + 9'd1;
                if (init_addr == 9'd256) begin
                    rel_seq  <= due;
                    rel_next <= due + 26'd1;
                end
                if (init_addr == 9'd259) begin
                    running   <= 1'b1;
                    eng_state <= ENG_IDLE;
                end
            end

            // read results
            if (even) begin
                eng_list_read <= 1'b0;
                walk_read     <= 1'b0;
                if (eng_list_read) begin
                    eng_list_valid <= list_rd_valid;
                    eng_list_head  <= list_rd_head;
                    eng_list_tail  <= list_rd_tail;
                end
                if (walk_read) begin
                    walk_data <= data_rd;
                    walk_link <= link_rd;
                end
            end

            if (step) begin
                case (eng_state)
                    ENG_IDLE: begin
                        if (!flushing && jump)
                            flush_count <= 8'd128;
                        if (start_bucket) begin
                            eng_pair      <= 1'b0;
                            eng_list_read <= 1'b1;
                            eng_state     <= ENG_HEAD;
                        end
                    end

                    ENG_HEAD: begin
                        if (eng_list_valid) begin
                            eng_tail  <= eng_list_tail;
                            eng_addr  <= eng_list_head;
                            walk_read <= 1'b1;
                            eng_state <= ENG_WALK;
                        end else if (!eng_pair) begin
                            eng_pair      <= 1'b1;
                            eng_list_read <= 1'b1;
                        end else begin
                            eng_state <= ENG_MARK;
                        end
                    end

                    ENG_WALK: begin
                        if (walk_next) begin
                            eng_addr  <= walk_link[10:0];
                            walk_read <= 1'b1;
                        end else if (list_end && !eng_pair) begin
                            eng_pair      <= 1'b1;
                            eng_list_read <= 1'b1;
                            eng_state     <= ENG_HEAD;
                        end else if (list_end) begin
                            eng_state <= ENG_MARK;
                        end
                    end

                    ENG_MARK: begin
                        if (emit_mark) begin
                            marker_sent <= 1'b1;
                            eng_state   <= ENG_IDLE;
                            if (flush_count == 8'd1) begin
                                rel_seq  <= due;
                                rel_next <= due + 26'd1;
                                rebase   <= 1'b1;
                            end else begin
                                rel_seq  <= rel_next;
                                rel_next <= rel_next + 26'd1;
                            end
                            if (flushing)
                                flush_count <= flush_count - 8'd1;
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

    // -----------------------------------------------------------------------
    // Free entries
    // -----------------------------------------------------------------------
    // Freed entries form a stack linked through the link RAM. The entry below
    // the top is kept in a register and refilled by a read in the even cycle
    // of a pop. A push in the next cycle makes that read stale, so the push
    // takes precedence.
    wire push = emit_hit;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held        <= 12'd0;
            fresh       <= 12'd0;
            stack_count <= 12'd0;
            stack_top   <= 11'd0;
            stack_next  <= 11'd0;
            refill_read <= 1'b0;
        end else begin
            if (even)
                refill_read <= do_place && from_stack && stack_count >= 12'd2;

            if (do_place) begin
                held <= held + 12'd1;
                if (from_stack) begin
                    stack_top   <= stack_next;
                    stack_count <= stack_count - 12'd1;
                end else begin
                    fresh <= fresh + 12'd1;
                end
            end

            if (push) begin
                held        <= held - 12'd1;
                stack_top   <= eng_addr;
                stack_next  <= stack_top;
                stack_count <= stack_count + 12'd1;
            end else if (odd && refill_read) begin
                stack_next <= link_rd[10:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // RAM ports
    // -----------------------------------------------------------------------
    always @(*) begin
        data_wr_en   = do_place;
        data_wr_addr = alloc_addr;
        data_wr_data = {sel_hit[63:48], sel_hit[21:12], sel_hit[11:2]};
        data_rd_addr = walk_next ? walk_link[10:0] : eng_list_head;

        link_wr_en   = 1'b0;
        link_wr_addr = alloc_addr;
        link_wr_data = {sel_hit[1:0], 11'd0};
        if (even && do_place) begin
            link_wr_en = 1'b1;
        end else if (even && ins_second && ins_place && ins_list_valid) begin
            link_wr_en   = 1'b1;
            link_wr_addr = ins_list_tail;
            link_wr_data = {ins_list_extra, ins_addr};
        end else if (push) begin
            link_wr_en   = 1'b1;
            link_wr_addr = eng_addr;
            link_wr_data = {2'b00, stack_top};
        end
        link_rd_addr = even ? stack_next : data_rd_addr;

        list_wr_en   = 1'b0;
        list_wr_addr = ins_list;
        list_wr_data = {1'b1, ins_list_valid ? ins_list_head : ins_addr, ins_addr, ins_extra};
        if (eng_state == ENG_INIT && !init_addr[8]) begin
            list_wr_en   = 1'b1;
            list_wr_addr = init_addr[7:0];
            list_wr_data = 25'd0;
        end else if (even && ins_second && ins_place) begin
            list_wr_en = 1'b1;
        end else if (head_hit) begin
            list_wr_en   = 1'b1;
            list_wr_addr = {rel_seq[6:0], eng_pair};
            list_wr_data = 25'd0;
        end
        list_rd_addr = even ? {sel_slot, sel} :
                       {rel_seq[6:0], (eng_state == ENG_IDLE) ? 1'b0 : 1'b1};
    end

    // -----------------------------------------------------------------------
    // Emission
    // -----------------------------------------------------------------------
    wire [35:0] walk_time   = {rel_seq, walk_data[19:10]};
    wire [35:0] marker_time = {rel_next, 10'd0};

    // The times checked against the intervals are prepared a cycle ahead:
    // the stored late hit for an even cycle, the walked hit or the marker
    // for an odd one. A late hit's end check uses the marker time of the
    // last bucket due at its acceptance, since an interval that ended before
    // that marker no longer flags anything.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            eval_time <= 36'd0;
            eval_end  <= 36'd0;
        end else if (odd) begin
            eval_time <= ins_hit[47:12];
            eval_end  <= {ins_tag, 10'd0};
        end else if (eng_state == ENG_MARK) begin
            eval_time <= marker_time;
            eval_end  <= marker_time;
        end else if (walk_read) begin
            eval_time <= {rel_seq, data_rd[19:10]};
            eval_end  <= {rel_seq, data_rd[19:10]};
        end else begin
            eval_time <= walk_time;
            eval_end  <= walk_time;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            emit_valid   <= 1'b0;
            emit_item    <= {`ITEM_W{1'b0}};
            emit_inorder <= 1'b0;
            emit_marker  <= 1'b0;
            emit_link    <= 1'b0;
            emit_ref     <= 1'b0;
            emit_data    <= 1'b0;
            emit_ended   <= 12'd0;
            level        <= 12'd0;
        end else begin
            emit_valid   <= emit_hit || emit_late || emit_mark;
            emit_inorder <= emit_hit;
            emit_marker  <= emit_mark;
            emit_link    <= |(slot_covered[3:0]  & slot_born[3:0]);
            emit_ref     <= |(slot_covered[7:4]  & slot_born[7:4]);
            emit_data    <= |(slot_covered[11:8] & slot_born[11:8]);
            emit_ended   <= slot_ended;

            if (emit_late)
                emit_item <= {1'b0, 3'b000, late_head_flags[2], 1'b1, 1'b0,
                              late_head_flags[1], late_head_flags[0], late_head[63:0]};
            else if (emit_mark)
                emit_item <= {1'b1, 8'd0, 16'd0, marker_time, 12'd0};
            else
                emit_item <= {1'b0, 8'd0, walk_data[35:20], walk_time,
                              walk_data[9:0], walk_link[12:11]};

            level <= held + {7'd0, late_level};
        end
    end

endmodule
