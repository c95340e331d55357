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

    // A bucket is closed in the first cycle whose registered tick lies past
    // its release tick, so that every interval edge of the release tick is
    // applied first. Closing evaluates the bucket's flags into a small RAM,
    // and the release engine sends the bucket when it can. Which hits are
    // late and which flags every hit carries therefore depend on time alone,
    // never on stalls at the output.
    //
    // Insertion owns the RAM ports in even cycles and the release engine in
    // odd cycles.

    // -----------------------------------------------------------------------
    // Time base
    // -----------------------------------------------------------------------
    reg         phase;
    reg  [25:0] due;
    reg  [20:0] margin;
    reg  [12:0] request_start;
    reg  [12:0] request_end;
    reg  [1:0]  loss_open_r, loss_close_r;
    reg         data_loss_r, ref_open_r, ref_close_r;

    // Only the upper bits of these sums are used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] due_tick   = now_tick + {16'hFFFF, ~release_delay};
    wire [22:0] fine_start = {now_tick[18:0], 4'd0} - {2'b00, margin};
    wire [22:0] fine_end   = {now_tick[18:0], 4'd0} + {2'b00, margin};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase         <= 1'b0;
            due           <= 26'd0;
            margin        <= 21'd0;
            request_start <= 13'd0;
            request_end   <= 13'd0;
            loss_open_r   <= 2'b00;
            loss_close_r  <= 2'b00;
            data_loss_r   <= 1'b0;
            ref_open_r    <= 1'b0;
            ref_close_r   <= 1'b0;
        end else begin
            phase         <= ~phase;
            due           <= due_tick[31:6];
            margin        <= {1'b0, release_delay, 4'd0} + {5'd0, join_time};
            request_start <= fine_start[22:10];
            request_end   <= fine_end[22:10];
            loss_open_r   <= loss_open;
            loss_close_r  <= loss_close;
            data_loss_r   <= |data_loss;
            ref_open_r    <= ref_open;
            ref_close_r   <= ref_close;
        end
    end

    wire even = !phase;
    wire odd  = phase;

    // -----------------------------------------------------------------------
    // Bucket closing
    // -----------------------------------------------------------------------
    // One bucket closes a cycle while any is behind. Closing waits while 128
    // closed buckets are not yet sent, because their flags share the RAM. A
    // gap of 2^16 buckets or more is a jump of time, after which closing
    // restarts at the current bucket. Whether a bucket is behind is decided
    // a cycle ahead from the next tick, and the jump is seen a cycle late,
    // to keep the closing decision short.
    reg  [25:0] closed;
    reg  [25:0] closed_next;
    reg  [25:0] rel_seq;
    reg         running;
    reg  [7:0]  flush_count;
    reg         jump;
    reg         behind;
    reg         room;
    wire        init_end;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] gap     = due - closed;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  backlog  = closed[7:0] - rel_seq[7:0];
    wire        flushing = flush_count != 8'd0;
    wire        rebase   = running && jump;
    wire        may_close = behind && room;
    wire        evaluate  = may_close && !jump;

    // After the sweep and after a jump nothing closes for a cycle.
    wire        next_is_closed = due_tick[31:6] == closed;
    wire        next_is_after  = due_tick[31:6] == closed_next;
    wire [12:0] closing_next   = evaluate ? closed_next[12:0] : closed[12:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            jump   <= 1'b0;
            behind <= 1'b0;
            room   <= 1'b0;
        end else begin
            jump   <= running && !jump && gap[25:16] != 10'd0;
            behind <= !init_end && !rebase && !(evaluate ? next_is_after : next_is_closed);
            room   <= running && !flushing && backlog < 8'd126;
        end
    end

    // A closed bucket's flags are written a cycle later, well before the
    // engine reaches its first hit.
    reg  [2:0]  flag_ram [0:127];
    wire [2:0]  interval_flags;
    wire [2:0]  bucket_flags = flag_ram[rel_seq[6:0]];
    reg         flag_write;
    reg  [6:0]  flag_bucket;
    reg  [2:0]  flag_value;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            flag_write  <= 1'b0;
            flag_bucket <= 7'd0;
            flag_value  <= 3'b000;
        end else begin
            flag_write  <= evaluate;
            flag_bucket <= closed[6:0];
            flag_value  <= interval_flags;
        end
    end

    always @(posedge clk) begin
        if (flag_write)
            flag_ram[flag_bucket] <= flag_value;
    end

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------
    // Hit store: col, row, tick[5:0], fine and tot[11:2] in the data RAM, and
    // tot[1:0] with the link in the link RAM. The upper tick bits follow from
    // the bucket. List heads and tails live in the list RAM, one entry per
    // bucket and pair, with the tail's tot[1:0] so that a link write can
    // rewrite its word whole.
    reg         data_rd_en;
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

    wire        do_place;
    wire [10:0] alloc_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] sel_hit;
    /* verilator lint_on UNUSEDSIGNAL */

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(11)) u_data (
        .wr_clk(clk), .wr_en(do_place), .wr_addr(alloc_addr),
        .wr_data({sel_hit[63:48], sel_hit[21:12], sel_hit[11:2]}),
        .rd_clk(clk), .rd_en(data_rd_en), .rd_addr(data_rd_addr), .rd_data(data_rd)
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
    // A late entry holds the hit, its flags and the low bits of the number
    // of buckets closed when it was taken. It leaves before the bucket of
    // that number, which is never more than 128 buckets ahead of the engine.
    wire        late_push;
    wire [71:0] late_push_data;
    wire        late_pop;
    wire [71:0] late_head;
    wire        late_full;
    wire        late_empty;
    wire [4:0]  late_level;

    mfx_fifo #(.WIDTH(72), .DEPTH_LOG2(4)) u_late (
        .clk(clk), .rst(rst),
        .wr_en(late_push), .wr_data(late_push_data), .full(late_full),
        .rd_en(late_pop), .rd_data(late_head), .empty(late_empty), .level(late_level)
    );

    wire [7:0] late_head_tag = late_head[71:64];
    wire [2:0] late_head_flags;

    // The engine sends in odd cycles only, so one output register serves.
    // Its room for an odd cycle is decided in the even cycle before it.
    reg                 emit_valid;
    reg  [`ITEM_W-1:0]  emit_item;
    reg                 space;

    assign item_valid = emit_valid;
    assign item_data  = emit_item;

    // -----------------------------------------------------------------------
    // Input holding registers
    // -----------------------------------------------------------------------
    // A hit is judged late in the cycle it is accepted, against the buckets
    // closed by then, and notes which interval slots were live then. A slot
    // that is taken again before the hit is inserted is dropped from its
    // note. A hit 128 buckets or more ahead of the engine has no list yet
    // and is dropped; that is judged on acceptance too.
    reg  [1:0]  hold_valid;
    reg  [63:0] hold_data  [0:1];
    reg  [1:0]  hold_late;
    reg  [1:0]  hold_span;
    reg  [7:0]  hold_tag   [0:1];
    reg  [11:0] hold_live  [0:1];
    reg         hold_older;

    wire [11:0] slot_live;
    wire [11:0] slot_birth;

    wire [1:0]  hit_valid = {hit1_valid, hit0_valid};
    wire [63:0] hit_data [0:1];
    assign hit_data[0] = hit0_data;
    assign hit_data[1] = hit1_data;

    assign hit0_ready = running && !hold_valid[0];
    assign hit1_ready = running && !hold_valid[1];

    wire [1:0]  accept = hit_valid & {hit1_ready, hit0_ready};
    // A hit's bucket lies within 1,100 buckets of the closing point, so 13
    // bits of the difference give its sign.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] behind0 = hit0_data[34:22] - closed[12:0];
    wire [12:0] behind1 = hit1_data[34:22] - closed[12:0];
    wire [11:0] ahead0  = hit0_data[33:22] - rel_seq[11:0];
    wire [11:0] ahead1  = hit1_data[33:22] - rel_seq[11:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // Insert selection, oldest hold first and pair 0 on a tie. An insert
    // takes two even cycles, the list read and then its write, and gives
    // way while a bucket may close, since closing needs the comparators.
    reg         ins_second;
    wire        sel       = (hold_valid == 2'b11) ? hold_older : hold_valid[1];
    wire        ins_first = even && running && !may_close && !ins_second && hold_valid != 2'b00;

    integer p;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_valid <= 2'b00;
            hold_late  <= 2'b00;
            hold_span  <= 2'b00;
            hold_older <= 1'b0;
            for (p = 0; p < 2; p = p + 1) begin
                hold_data[p] <= 64'd0;
                hold_tag[p]  <= 8'd0;
                hold_live[p] <= 12'd0;
            end
        end else begin
            for (p = 0; p < 2; p = p + 1) begin
                if (accept[p]) begin
                    hold_valid[p] <= 1'b1;
                    hold_data[p]  <= hit_data[p];
                    hold_late[p]  <= p == 0 ? behind0[12] : behind1[12];
                    hold_span[p]  <= p == 0 ? ahead0[11:7] != 5'd0 : ahead1[11:7] != 5'd0;
                    hold_tag[p]   <= closed[7:0];
                    hold_live[p]  <= slot_live;
                end else begin
                    if (ins_first && sel == p[0])
                        hold_valid[p] <= 1'b0;
                    hold_live[p] <= hold_live[p] & ~slot_birth;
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
    // Flag intervals
    // -----------------------------------------------------------------------
    // An overflow gives way to a data-loss pulse in the same cycle and waits
    // one cycle. A pulse in that cycle widens the waiting request to its own
    // end.
    reg         overflow_wait;
    reg  [12:0] overflow_start;
    reg  [12:0] overflow_end;
    wire        do_drop;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [22:0] drop_start = sel_hit[34:12] - {2'b00, margin};
    wire [22:0] drop_end   = sel_hit[34:12] + {2'b00, margin};
    /* verilator lint_on UNUSEDSIGNAL */

    wire        data_request = data_loss_r || overflow_wait;
    wire [12:0] data_start   = overflow_wait ? overflow_start : request_start;
    wire [12:0] data_end     = overflow_wait && !data_loss_r ? overflow_end : request_end;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            overflow_wait  <= 1'b0;
            overflow_start <= 13'd0;
            overflow_end   <= 13'd0;
        end else if (do_drop) begin
            overflow_wait  <= 1'b1;
            overflow_start <= drop_start[22:10];
            overflow_end   <= drop_end[22:10];
        end else if (!data_loss_r) begin
            overflow_wait  <= 1'b0;
        end
    end

    // A slot taken in the insert cycle itself still holds the interval the
    // hit saw, so the note is used as it stands.
    wire [11:0] query_mask = hold_live[sel];

    order_intervals u_intervals (
        .clk(clk), .rst(rst),
        .request_start(request_start), .request_end(request_end),
        .loss_open(loss_open_r), .loss_close(loss_close_r),
        .ref_open(ref_open_r), .ref_close(ref_close_r),
        .data_request(data_request), .data_start(data_start), .data_end(data_end),
        .evaluate(evaluate), .counting(may_close), .rebase(rebase), .closing_next(closing_next),
        .query(may_close ? closed[12:0] : sel_hit[34:22]), .mask(query_mask),
        .flags(interval_flags), .live(slot_live), .birth(slot_birth)
    );

    // -----------------------------------------------------------------------
    // Insertion, first step
    // -----------------------------------------------------------------------
    reg  [11:0] held;
    reg  [11:0] fresh;
    reg  [11:0] stack_count;
    reg  [10:0] stack_top;
    reg  [10:0] stack_next;
    reg         refill_read;

    wire [6:0]  sel_slot   = sel_hit[28:22];
    wire        sel_late   = hold_late[sel] || flushing;
    wire        sel_span   = hold_span[sel];
    wire        sel_full   = held[11];

    wire        do_late    = ins_first && sel_late && !late_full;
    assign      do_place   = ins_first && !sel_late && !sel_span && !sel_full;
    assign      do_drop    = ins_first && !do_late && !do_place;
    wire        from_stack = stack_count != 12'd0;
    assign      alloc_addr = from_stack ? stack_top : fresh[10:0];
    assign      sel_hit    = hold_data[sel];

    // A late hit enters the queue at once. Its flags are registered and
    // follow a cycle later into a queue of their own, read with it.
    reg         late_flag_push;
    reg  [2:0]  late_flags;

    assign late_push      = do_late;
    assign late_push_data = {hold_tag[sel], sel_hit};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            late_flag_push <= 1'b0;
            late_flags     <= 3'b000;
        end else begin
            late_flag_push <= do_late;
            late_flags     <= interval_flags;
        end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire       late_flags_full, late_flags_empty;
    wire [4:0] late_flags_level;
    /* verilator lint_on UNUSEDSIGNAL */

    mfx_fifo #(.WIDTH(3), .DEPTH_LOG2(4)) u_late_flags (
        .clk(clk), .rst(rst),
        .wr_en(late_flag_push), .wr_data(late_flags), .full(late_flags_full),
        .rd_en(late_pop), .rd_data(late_head_flags), .empty(late_flags_empty), .level(late_flags_level)
    );

    reg         ins_place;
    reg         ins_late;
    reg  [7:0]  ins_tag;
    reg         ins_tail;
    reg  [10:0] ins_addr;
    reg  [7:0]  ins_list;
    reg  [1:0]  ins_extra;
    reg         ins_list_valid;
    reg  [10:0] ins_list_head;
    reg  [10:0] ins_list_tail;
    reg  [1:0]  ins_list_extra;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ins_second     <= 1'b0;
            ins_tail       <= 1'b0;
            ins_place      <= 1'b0;
            ins_late       <= 1'b0;
            ins_tag        <= 8'd0;
            ins_addr       <= 11'd0;
            ins_list       <= 8'd0;
            ins_extra      <= 2'b00;
            ins_list_valid <= 1'b0;
            ins_list_head  <= 11'd0;
            ins_list_tail  <= 11'd0;
            ins_list_extra <= 2'b00;
            pulse_hit      <= 1'b0;
            pulse_late     <= 1'b0;
            pulse_overflow <= 1'b0;
        end else begin
            pulse_hit      <= ins_first;
            pulse_late     <= do_late;
            ins_tail       <= even && ins_second;
            pulse_overflow <= do_drop;

            if (ins_first) begin
                ins_place <= do_place;
                ins_late  <= do_late;
                ins_tag   <= hold_tag[sel];
                ins_addr  <= alloc_addr;
                ins_list  <= {sel_slot, sel};
                ins_extra <= sel_hit[1:0];
            end

            // The second step follows in the next even cycle.
            if (ins_first)
                ins_second <= 1'b1;
            else if (even)
                ins_second <= 1'b0;

            if (odd && ins_second) begin
                ins_list_valid <= list_rd_valid;
                ins_list_head  <= list_rd_head;
                ins_list_tail  <= list_rd_tail;
                ins_list_extra <= list_rd_extra;
            end
        end
    end

    wire ins_write = even && ins_second && ins_place;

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
    reg [12:0] walk_link;
    reg [8:0]  init_addr;
    reg        late_ready;

    wire step  = odd && running;

    assign init_end = eng_state == ENG_INIT && init_addr == 9'd256;

    wire [25:0] rel_next = rel_seq + 26'd1;

    // Late queue readiness is registered. A hit that is still held or being
    // inserted keeps every bucket from starting, until the registered late
    // queue state shows a late hit it pushed, so no late hit can miss its
    // place ahead of a marker and no hit its list.
    always @(posedge clk or posedge rst) begin
        if (rst)
            late_ready <= 1'b0;
        else
            late_ready <= !late_empty && !late_pop && (flushing || late_head_tag == rel_seq[7:0]);
    end

    // Only a hit bound for the bucket about to start, or a late hit that
    // must precede it, holds the start back.
    wire [1:0] hold_due;
    assign hold_due[0] = hold_valid[0] && (hold_late[0] ? hold_tag[0] == rel_seq[7:0] :
                                           hold_data[0][28:22] == rel_seq[6:0]);
    assign hold_due[1] = hold_valid[1] && (hold_late[1] ? hold_tag[1] == rel_seq[7:0] :
                                           hold_data[1][28:22] == rel_seq[6:0]);
    wire ins_due      = (ins_second || ins_tail) && (ins_place ? ins_list[7:1] == rel_seq[6:0] :
                                                     ins_late && ins_tag == rel_seq[7:0]);
    wire insert_open  = hold_due != 2'b00 || ins_due;

    wire start_bucket = step && eng_state == ENG_IDLE && !late_ready && !insert_open &&
                        (flushing || backlog != 8'd0);
    wire emit_late    = step && eng_state == ENG_IDLE && late_ready && space;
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
            walk_link      <= 13'd0;
            init_addr      <= 9'd0;
            running        <= 1'b0;
            closed         <= 26'd0;
            closed_next    <= 26'd1;
            rel_seq        <= 26'd0;
            flush_count    <= 8'd0;
            pulse_marker   <= 1'b0;
        end else begin
            pulse_marker <= emit_mark;

            // List RAM sweep after reset, then closing starts at the current
            // bucket.
            if (eng_state == ENG_INIT) begin
                init_addr <= init_addr + 9'd1;
                if (init_end) begin
                    closed      <= due;
                    closed_next <= due + 26'd1;
                    rel_seq     <= due;
                    running   <= 1'b1;
                    eng_state <= ENG_IDLE;
                end
            end

            if (evaluate) begin
                closed      <= closed_next;
                closed_next <= closed_next + 26'd1;
            end
            if (rebase) begin
                closed      <= due;
                closed_next <= due + 26'd1;
                if (!flushing)
                    flush_count <= 8'd128;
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
                if (walk_read)
                    walk_link <= link_rd;
            end

            if (step) begin
                case (eng_state)
                    ENG_IDLE: begin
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
                            eng_state <= ENG_IDLE;
                            rel_seq   <= flush_count == 8'd1 ? closed : rel_next;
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
    // The data RAM is read only for a walk, so its output holds the walked
    // hit until it is sent.
    always @(*) begin
        data_rd_en   = walk_next || head_hit;
        data_rd_addr = walk_next ? walk_link[10:0] : eng_list_head;

        link_wr_en   = 1'b0;
        link_wr_addr = alloc_addr;
        link_wr_data = {sel_hit[1:0], 11'd0};
        if (do_place) begin
            link_wr_en = 1'b1;
        end else if (ins_write && ins_list_valid) begin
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
        end else if (ins_write) begin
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
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            emit_valid <= 1'b0;
            emit_item  <= {`ITEM_W{1'b0}};
            space      <= 1'b0;
            level      <= 12'd0;
        end else begin
            if (emit_hit || emit_late || emit_mark)
                emit_valid <= 1'b1;
            else if (item_ready)
                emit_valid <= 1'b0;
            if (even)
                space <= !emit_valid || item_ready;

            if (emit_late)
                emit_item <= {1'b0, 3'b000, late_head_flags[2], 1'b1, 1'b0,
                              late_head_flags[1], late_head_flags[0], late_head[63:0]};
            else if (emit_mark)
                emit_item <= {1'b1, 8'd0, 16'd0, rel_next, 10'd0, 12'd0};
            else if (emit_hit)
                emit_item <= {1'b0, 3'b000, bucket_flags[2], 2'b00, bucket_flags[1], bucket_flags[0],
                              data_rd[35:20], rel_seq, data_rd[19:10], data_rd[9:0], walk_link[12:11]};

            level <= held + {7'd0, late_level};
        end
    end

endmodule
