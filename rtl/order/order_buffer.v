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
    // applied first. Closing evaluates the bucket's flags into the list RAM,
    // and the release engine sends the bucket when it can. Which hits are
    // late and which flags every hit carries therefore depend on time alone,
    // never on stalls at the output.
    //
    // Insertion owns the RAM ports in even cycles and the release engine in
    // odd cycles. A late hit takes a store entry like any other hit.
    //
    // The list RAM holds two halves of 128 buckets each. Hits and closing use
    // the half of the newest time. At a jump of time the other half takes
    // over while the engine flushes the old one, so a hit taken during the
    // flush goes into its own bucket and leaves at its release. The old
    // buckets not yet closed are closed first, against the intervals as they
    // stood at the jump, so every bucket leaves with its flags.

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
    reg         overflow_wait;
    reg         overflow_turn;
    reg  [22:0] overflow_time;

    // The bound sums take the time of a dropped hit in a cycle after which no
    // edge is registered, and the current time otherwise.
    wire        edge_next  = loss_open != 2'b00 || loss_close != 2'b00 || data_loss != 2'b00 ||
                             ref_open || ref_close;
    wire        drop_turn  = overflow_wait && !edge_next;
    wire [22:0] bound_time = drop_turn ? overflow_time : {now_tick[18:0], 4'd0};

    // Only the upper bits of these sums are used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] due_tick   = now_tick + {16'hFFFF, ~release_delay};
    wire [22:0] fine_start = bound_time - {2'b00, margin};
    wire [22:0] fine_end   = bound_time + {2'b00, margin};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase         <= 1'b0;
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
    // List halves and reset
    // -----------------------------------------------------------------------
    // Which list words hold a list is kept in LUT RAM, a bit per word, and
    // not in the list RAM, so that a reset clears it in 16 cycles and the
    // list RAM is never swept. The clear runs inside the reset, which lasts
    // at least 32 cycles in the image, so the hit ports take a hit in the
    // first cycle after every reset. A shorter reset holds them until the
    // clear has ended.
    //
    // The clear state has no reset. The reset is seen through two flops and
    // the clear starts in its third cycle.
    reg        reset_meta, reset_seen, reset_last;
    reg  [4:0] clear_count;
    reg        bank;
    reg        epoch;
    reg        flushing;
    reg        closing_out;
    wire       rebase;
    wire       flush_done;

    initial begin
        reset_meta  = 1'b0;
        reset_seen  = 1'b0;
        reset_last  = 1'b0;
        clear_count = 5'd0;
    end

    wire reset_begin = reset_seen && !reset_last;
    wire running     = clear_count[4];
    wire init_end    = clear_count == 5'd15;
    wire jump_flip   = rebase && !flushing;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        reset_meta <= rst;
        reset_seen <= reset_meta;
        reset_last <= reset_seen;

        if (reset_begin)
            clear_count <= 5'd0;
        else if (!running)
            clear_count <= clear_count + 5'd1;
    end
    /* verilator lint_on SYNCASYNCNET */

    // -----------------------------------------------------------------------
    // Bucket closing
    // -----------------------------------------------------------------------
    // One bucket closes a cycle while any is behind. Closing waits while 126
    // closed buckets are not yet sent, because their flags share the list
    // words of 128 buckets. A gap of 2^16 buckets or more is a jump of time.
    // The gap to the next closing point is registered a cycle ahead, and the
    // jump is seen a cycle late. A closing in the cycle before an insert
    // writes its list waits a cycle after it, since its flags take the list
    // RAM port a cycle late.
    //
    // A jump that starts a flush first closes the rest of the old half, and
    // no jump is seen meanwhile. It takes 128 closings from the first bucket
    // not yet closed, and the flags of those past the old half are not
    // stored, so that it lasts as long whatever the output has sent. They are
    // made in even cycles in which no hit waits, so that no insert waits for
    // them. Closing then restarts in the other half at the bucket that was
    // due at the jump, and catches up if time has moved on since. Hits taken
    // before that are judged against that bucket.
    reg  [25:0] closed;
    reg  [9:0]  gap_high;
    reg  [25:0] rel_seq;
    reg  [25:0] release_base;
    reg  [6:0]  flush_end;
    reg  [6:0]  out_last;
    reg         out_store;
    reg         jump;
    reg         rejoin;
    reg         behind;
    reg         room;
    reg         reload;
    wire        ins_write;
    reg         ins_second;
    reg         ins_place;
    wire [1:0]  valid_next;

    // The release point of the newest time, which is the engine's own
    // except during a flush. A jump is only registered while running, which
    // never ends outside reset.
    wire [7:0]  backlog   = closed[7:0] - release_base[7:0];
    assign      rebase    = jump;
    wire        may_close = behind && room;
    wire        evaluate  = may_close && !jump;

    // The closing point follows the due bucket in reset and takes it at a
    // jump during a flush and at the restart after the old half is closed.
    // The reset selects the due bucket only in front of the registers, so
    // the path from the reset synchronizer passes none of the closing
    // arithmetic. In reset nothing is evaluated and every register fed
    // from that arithmetic is held, so the values taken are as before.
    wire        follow     = !running || rejoin || reload;
    wire [25:0] close_base = follow ? due : closed;
    wire [25:0] close_next = close_base + {25'd0, evaluate};

    // a gap that is a jump, seen outside the close-out
    wire        jump_seen  = running && !jump && !closing_out && gap_high != 10'd0;

    // last closing of the old half, and closings still to make next cycle
    wire        out_done   = evaluate && closing_out && closed[6:0] == out_last;
    wire        out_left   = jump_flip || (closing_out && !out_done && !reload);

    // The due bucket follows the time during reset as well, so the closing
    // point is current in the first cycle after it. It is held from a jump
    // that starts a flush until closing takes it again after the old half.
    always @(posedge clk)
        if (!jump_flip && !closing_out)
            due <= due_tick[31:6];

    // gap to the next closing point, its borrow in the low bit
    /* verilator lint_off UNUSEDSIGNAL */
    wire [26:0] gap_diff   = {due_tick[31:6], 1'b0} - {close_base, evaluate};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [25:0] gap_next   = gap_diff[26:1];

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        closed <= rst ? due : close_next;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            gap_high    <= 10'd0;
            jump        <= 1'b0;
            rejoin      <= 1'b0;
            behind      <= 1'b0;
            room        <= 1'b0;
            closing_out <= 1'b0;
            out_store   <= 1'b0;
            reload      <= 1'b0;
        end else begin
            gap_high    <= gap_next[25:16];
            jump        <= jump_seen;
            rejoin      <= jump_seen && flushing && !flush_done;
            behind      <= out_left || (!closing_out && !init_end && !rebase && gap_next != 26'd0);
            room        <= running && (out_left ? odd && valid_next == 2'b00 : backlog < 8'd126) &&
                           !(evaluate && odd && ins_second && ins_place);
            reload      <= out_done;
            if (jump_flip)
                closing_out <= 1'b1;
            else if (reload)
                closing_out <= 1'b0;
            if (jump_flip)
                out_store <= 1'b1;
            else if (evaluate && closed[6:0] == flush_end)
                out_store <= 1'b0;
        end
    end

    always @(posedge clk)
        if (jump_flip)
            out_last <= closed[6:0] - 7'd1;

    // A closed bucket's flags go into the list word of its pair 0 list a
    // cycle later, or a cycle after that when an insert writes its list
    // then. The engine stops for a step while they are stored, and starts no
    // bucket before, so its list read brings them.
    wire [14:0] slot_counted;
    reg  [2:0]  bucket_flags;
    reg         flag_write;
    reg         flag_pending;
    reg  [7:0]  flag_bucket;
    reg  [14:0] flag_slots;
    wire [2:0]  flag_value = {|flag_slots[14:10], |flag_slots[9:5], |flag_slots[4:0]};
    wire        flag_due   = flag_write || flag_pending;
    wire        flag_busy  = flag_due && ins_write;
    wire        flag_store = flag_due && !ins_write;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            flag_write   <= 1'b0;
            flag_pending <= 1'b0;
        end else begin
            flag_write   <= evaluate && (!closing_out || out_store);
            flag_pending <= flag_busy;
        end
    end

    always @(posedge clk) begin
        if (!flag_busy) begin
            flag_bucket <= {bank ^ closing_out, closed[6:0]};
            flag_slots  <= slot_counted;
        end
    end

    // -----------------------------------------------------------------------
    // Storage
    // -----------------------------------------------------------------------
    // Hit store: col, row, tick[5:0], fine and tot[11:2] in the data RAM, and
    // tot[1:0] with the link in the link RAM. The upper tick bits follow from
    // the bucket. List heads and tails live in the list RAM, one entry per
    // bucket and pair, with the tail's tot[1:0] so that a link write can
    // rewrite its word whole. Whether a list word holds a list is kept in
    // LUT RAM beside it.
    reg         data_rd_en;
    reg  [10:0] data_rd_addr;
    wire [35:0] data_rd;

    reg         link_wr_en;
    reg  [10:0] link_wr_addr;
    reg  [12:0] link_wr_data;
    reg  [10:0] link_rd_addr;
    wire [12:0] link_rd;

    reg         list_wr_en;
    reg  [8:0]  list_wr_addr;
    wire [23:0] list_wr_data;
    reg  [8:0]  list_rd_addr;
    wire        list_rd_en;
    wire [23:0] list_rd;
    wire        list_held;
    wire        ins_held;
    reg         flag_wr_en;
    reg  [2:0]  flag_wr_data;

    wire        do_store;
    wire [10:0] alloc_addr;
    wire [63:0] sel_hit;

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(11)) u_data (
        .wr_clk(clk), .wr_en(do_store), .wr_addr(alloc_addr),
        .wr_data({sel_hit[63:48], sel_hit[21:12], sel_hit[11:2]}),
        .rd_clk(clk), .rd_en(data_rd_en), .rd_addr(data_rd_addr), .rd_data(data_rd)
    );

    // The link RAM is kept here with no read-during-write check, because the
    // tool would otherwise add a bypass for a collision that never occurs. A
    // read in an even cycle refills the free stack while no list is written,
    // and a walk reads the entry after the one it frees.
    (* no_rw_check *)
    reg  [12:0] link_ram [0:2047];
    reg  [12:0] link_rd_word;

    always @(posedge clk) begin
        if (link_wr_en)
            link_ram[link_wr_addr] <= link_wr_data;
        link_rd_word <= link_ram[link_rd_addr];
    end

    assign link_rd = link_rd_word;

    // The list RAM carries the bucket flags in a byte lane of its own, which
    // the list writes leave alone. No read meets a write of either lane.
    // Bits 26:24 only pad the list word to the lane boundary.
    (* no_rw_check *)
    reg  [29:0] list_ram [0:511];
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [29:0] list_rd_word;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (list_wr_en)
            list_ram[list_wr_addr][23:0] <= list_wr_data;
        if (flag_wr_en)
            list_ram[list_wr_addr][29:27] <= flag_wr_data;
        if (list_rd_en)
            list_rd_word <= list_ram[list_rd_addr];
    end

    assign list_rd = list_rd_word[23:0];

    wire        list_rd_valid = list_held;
    wire [10:0] list_rd_head  = list_rd[23:13];
    wire [10:0] list_rd_tail  = list_rd[12:2];
    wire [1:0]  list_rd_extra = list_rd[1:0];

    // -----------------------------------------------------------------------
    // Late queue
    // -----------------------------------------------------------------------
    // A late entry holds the hit's store address, the time base it was taken
    // in, the low bits of the number of buckets closed then, its upper tick
    // bits and tot[1:0]. It leaves before the bucket of that number, which is
    // never more than 128 buckets ahead of the engine, or at once once time
    // has jumped since. The flags follow a cycle later into their own RAM at
    // the same place.
    reg  [10:0] late_addr_ram [0:15];
    reg  [36:0] late_ram      [0:15];
    reg  [2:0]  late_flag_ram [0:15];
    reg  [4:0]  late_wr;
    reg  [4:0]  late_rd;
    reg  [3:0]  late_flag_addr;
    reg         late_flag_write;

    wire        do_late;
    wire        late_pop;
    wire        late_send;
    wire [3:0]  late_fetch_slot = late_rd[3:0] + {3'd0, late_send};
    wire [36:0] late_head       = late_ram[late_rd[3:0]];
    wire [2:0]  late_head_flags = late_flag_ram[late_rd[3:0]];
    wire [10:0] late_fetch_addr = late_addr_ram[late_fetch_slot];
    reg  [10:0] late_head_addr;
    wire [7:0]  late_head_tag   = late_head[35:28];
    wire        late_head_stale = late_head[36] != epoch;
    wire        late_empty      = late_wr == late_rd;
    wire        late_full       = late_wr == {~late_rd[4], late_rd[3:0]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            late_wr         <= 5'd0;
            late_rd         <= 5'd0;
            late_flag_write <= 1'b0;
        end else begin
            if (do_late)
                late_wr <= late_wr + 5'd1;
            if (late_pop)
                late_rd <= late_rd + 5'd1;
            late_flag_write <= do_late;
        end
    end

    // -----------------------------------------------------------------------
    // Input holding registers
    // -----------------------------------------------------------------------
    // A hit is judged late in the cycle it is accepted, against the buckets
    // closed by then, and notes which interval slots were live then. A slot
    // whose bounds are written again before the hit is inserted is dropped
    // from its note. A hit 128 buckets or more ahead of the engine has no
    // list yet and is dropped; that is judged on acceptance too.
    reg  [1:0]  hold_valid;
    reg  [63:0] hold_data  [0:1];
    reg  [1:0]  hold_late;
    reg  [1:0]  hold_span;
    reg  [7:0]  hold_tag   [0:1];
    reg  [1:0]  hold_bank;
    reg  [1:0]  hold_epoch;
    reg  [14:0] hold_live  [0:1];
    reg         hold_older;

    wire [14:0] slot_live;
    wire [14:0] slot_birth;

    wire [1:0]  hit_valid = {hit1_valid, hit0_valid};
    wire [63:0] hit_data [0:1];
    assign hit_data[0] = hit0_data;
    assign hit_data[1] = hit1_data;

    assign hit0_ready = !rst && running && !hold_valid[0];
    assign hit1_ready = !rst && running && !hold_valid[1];

    wire [1:0]  accept = hit_valid & {hit1_ready, hit0_ready};

    // A hit's bucket lies within 1,100 buckets of the closing point, so 13
    // bits of the difference give its sign. While the old half is closed
    // after a jump, the closing point of the new time is the newest release
    // point, and the sign of the 12-bit difference to it decides.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] behind0 = hit0_data[34:22] - closed[12:0];
    wire [12:0] behind1 = hit1_data[34:22] - closed[12:0];
    wire [11:0] ahead0  = hit0_data[33:22] - release_base[11:0];
    wire [11:0] ahead1  = hit1_data[33:22] - release_base[11:0];
    /* verilator lint_on UNUSEDSIGNAL */

    // Insert selection, oldest hold first and pair 0 on a tie. An insert
    // takes two even cycles, the list read and then its write. It gives way
    // while a bucket may close, since closing needs the comparators, and
    // while a dropped hit waits for its bounds.
    reg         sel;
    wire        ins_first = even && running && !may_close && !ins_second && !overflow_wait &&
                            !flag_write && hold_valid != 2'b00;

    // The selection is registered from the next state of the holds, so that
    // the insert and the late query start from a register.
    wire [1:0]  taken      = {ins_first && sel, ins_first && !sel};
    assign      valid_next = accept | (hold_valid & ~taken);
    wire        older_next = accept == 2'b11                        ? 1'b0 :
                             accept[0] && hold_valid[1] && !taken[1] ? 1'b1 :
                             accept[1] && hold_valid[0] && !taken[0] ? 1'b0 :
                             accept != 2'b00                         ? accept[1] : hold_older;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_valid <= 2'b00;
            hold_older <= 1'b0;
            sel        <= 1'b0;
        end else begin
            hold_valid <= valid_next;
            hold_older <= older_next;
            sel        <= valid_next == 2'b11 ? older_next : valid_next[1];
        end
    end

    integer h;

    always @(posedge clk) begin
        for (h = 0; h < 2; h = h + 1) begin
            if (accept[h]) begin
                hold_data[h] <= hit_data[h];
                hold_late[h] <= closing_out ? (h == 0 ? ahead0[11] : ahead1[11]) :
                                              (h == 0 ? behind0[12] : behind1[12]);
                hold_span[h] <= h == 0 ? ahead0[11:7] != 5'd0 : ahead1[11:7] != 5'd0;
                hold_tag[h]   <= closing_out ? release_base[7:0] : closed[7:0];
                hold_bank[h]  <= bank;
                hold_epoch[h] <= epoch;
                hold_live[h]  <= slot_live;
            end else begin
                hold_live[h] <= hold_live[h] & ~slot_birth;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Flag intervals
    // -----------------------------------------------------------------------
    // A dropped hit waits for its turn at the bound sums, and the interval
    // centred on its time is requested in the cycle after.
    wire        do_drop;
    wire        data_request = data_loss_r || overflow_turn;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            overflow_wait <= 1'b0;
            overflow_turn <= 1'b0;
        end else begin
            overflow_turn <= drop_turn;
            if (do_drop)
                overflow_wait <= 1'b1;
            else if (drop_turn)
                overflow_wait <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (do_drop)
            overflow_time <= sel_hit[34:12];
    end

    // A slot written in the insert cycle itself still holds the interval the
    // hit saw, so the note is used as it stands.
    order_intervals u_intervals (
        .clk(clk), .rst(rst),
        .request_start(request_start), .request_end(request_end),
        .loss_open(loss_open_r), .loss_close(loss_close_r),
        .ref_open(ref_open_r), .ref_close(ref_close_r),
        .data_request(data_request),
        .evaluate(evaluate), .counting(may_close), .rebase(rebase),
        .flush_begin(jump_flip), .flush_closing(closing_out), .flush_closed(reload),
        .closing_next(close_next[12:0]),
        .query(may_close ? closed[12:0] : sel_hit[34:22]), .mask(hold_live[sel]),
        .counted(slot_counted), .live(slot_live), .birth(slot_birth)
    );

    // -----------------------------------------------------------------------
    // Insertion, first step
    // -----------------------------------------------------------------------
    // Entries are taken fresh until every one has been used once, and from
    // the free stack after that, so the store is full exactly when all of
    // them are held.
    reg  [11:0] held;
    reg  [11:0] fresh;
    reg  [10:0] stack_top;
    reg  [10:0] stack_next;
    reg         refill_read;

    wire [6:0]  sel_slot   = sel_hit[28:22];
    wire        sel_late   = hold_late[sel];
    wire        sel_span   = hold_span[sel];
    wire        full       = held[11];

    assign      do_late    = ins_first && sel_late && !late_full && !full;
    wire        do_place   = ins_first && !sel_late && !sel_span && !full;
    assign      do_drop    = ins_first && !do_late && !do_place;
    assign      do_store   = do_late || do_place;
    assign      alloc_addr = fresh[11] ? stack_top : fresh[10:0];
    assign      sel_hit    = hold_data[sel];

    // late queue write, flags a cycle later
    always @(posedge clk) begin
        if (do_late) begin
            late_addr_ram[late_wr[3:0]] <= alloc_addr;
            late_ram[late_wr[3:0]]      <= {hold_epoch[sel], hold_tag[sel], sel_hit[47:22], sel_hit[1:0]};
        end
        late_flag_addr <= late_wr[3:0];
        if (late_flag_write)
            late_flag_ram[late_flag_addr] <= flag_value;
    end

    reg         ins_late;
    reg  [7:0]  ins_tag;
    reg         ins_tail;
    reg  [10:0] ins_addr;
    reg  [8:0]  ins_list;
    reg  [1:0]  ins_extra;
    reg  [10:0] ins_list_head;
    reg  [10:0] ins_list_tail;
    reg  [1:0]  ins_list_extra;
    reg         ins_list_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ins_second     <= 1'b0;
            ins_tail       <= 1'b0;
            ins_place      <= 1'b0;
            ins_late       <= 1'b0;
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
            end

            // The second step follows in the next even cycle.
            if (ins_first)
                ins_second <= 1'b1;
            else if (even)
                ins_second <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (ins_first) begin
            ins_tag   <= hold_tag[sel];
            ins_addr  <= alloc_addr;
            ins_list  <= {hold_bank[sel], sel_slot, sel};
            ins_extra <= sel_hit[1:0];
        end
        if (odd && ins_second) begin
            ins_list_valid <= ins_held;
            ins_list_head  <= list_rd_head;
            ins_list_tail  <= list_rd_tail;
            ins_list_extra <= list_rd_extra;
        end
    end

    assign ins_write = even && ins_second && ins_place;

    // -----------------------------------------------------------------------
    // Release engine
    // -----------------------------------------------------------------------
    localparam ENG_IDLE = 2'd0;
    localparam ENG_HEAD = 2'd1;
    localparam ENG_WALK = 2'd2;
    localparam ENG_MARK = 2'd3;

    reg [1:0]  eng_state;
    reg        eng_pair;
    reg [10:0] eng_addr;
    reg        eng_list_read;
    reg        eng_list_valid;
    reg [10:0] eng_list_head;
    reg [10:0] eng_list_tail;
    reg [1:0]  eng_list_extra;
    reg        walk_read;
    reg [12:0] walk_link;
    reg        late_ready;
    reg        space;
    reg        emit_valid;

    // No insert writes a list in an odd cycle, so a due flag store is made
    // in every odd cycle that skips its step.
    wire step  = odd && running && !flag_due;

    // The engine works in the old half during a flush.
    wire eng_half = flushing ? ~bank : bank;

    // Late queue readiness is registered. A hit that is still held or being
    // inserted keeps every bucket from starting, until the registered late
    // queue state shows a late hit it pushed, so no late hit can miss its
    // place ahead of a marker and no hit its list.
    always @(posedge clk or posedge rst) begin
        if (rst)
            late_ready <= 1'b0;
        else
            late_ready <= !late_empty && !late_pop &&
                          (late_head_stale || (!flushing && late_head_tag == rel_seq[7:0]));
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

    // The head of the late queue is read from the store in every step that
    // reads nothing else, and the entry behind it in the step that sends the
    // head, so that a late hit is sent in one step. The store is written in
    // even cycles and read in odd ones only, which spares the synthesis tool
    // its read-first logic on this RAM.
    assign late_send  = step && eng_state == ENG_IDLE && late_ready && space;
    wire late_fetch   = step && (eng_state == ENG_IDLE || eng_state == ENG_MARK);
    assign late_pop   = late_send;
    wire start_bucket = step && eng_state == ENG_IDLE && !late_ready && !insert_open &&
                        (flushing ? !closing_out : backlog != 8'd0);
    wire head_hit     = step && eng_state == ENG_HEAD && eng_list_valid;
    wire emit_hit     = step && eng_state == ENG_WALK && space;
    wire list_end     = emit_hit && eng_addr == eng_list_tail;
    wire walk_next    = emit_hit && !list_end;
    wire emit_mark    = step && eng_state == ENG_MARK && space;

    // The list RAM is read only where its word is used, so that no read meets
    // a write and again no read-first logic is needed.
    wire list_fetch   = start_bucket || (step && eng_state == ENG_HEAD && !eng_list_valid && !eng_pair) ||
                        (list_end && !eng_pair);
    assign list_rd_en = ins_first || list_fetch;

    // A flush sends the markers of all 128 buckets of the old half. Its last
    // marker is that of the bucket before the first it sent, and the release
    // then goes on in the new half at the bucket that was due at the jump,
    // where closing has gone on meanwhile.
    wire [25:0] rel_step   = rel_seq + {25'd0, emit_mark};
    wire [25:0] rel_next   = rel_seq + 26'd1;
    assign      flush_done = emit_mark && flushing && rel_seq[6:0] == flush_end;

    wire        rel_follow = !running;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk) begin
        if (rst)
            rel_seq <= due;
        else if (flush_done)
            rel_seq <= release_base;
        else if (rel_follow || emit_mark)
            rel_seq <= rel_follow ? close_next : rel_next;

        if (rst || rel_follow || rebase)
            release_base <= due;
        else if (emit_mark && !flushing)
            release_base <= rel_next;
    end
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            eng_state     <= ENG_IDLE;
            eng_pair      <= 1'b0;
            eng_list_read <= 1'b0;
            walk_read     <= 1'b0;
            bank          <= 1'b0;
            flushing      <= 1'b0;
            epoch         <= 1'b0;
            flush_end     <= 7'd0;
            pulse_marker  <= 1'b0;
        end else begin
            pulse_marker <= emit_mark;

            // A jump during a flush starts no second one. The hits taken
            // between the two jumps stay in the new half's buckets.
            if (jump_flip) begin
                bank       <= ~bank;
                flushing   <= 1'b1;
                flush_end  <= rel_step[6:0] - 7'd1;
            end else if (flush_done) begin
                flushing <= 1'b0;
            end
            if (rebase)
                epoch <= ~epoch;

            // read requests last one cycle
            if (even) begin
                eng_list_read <= 1'b0;
                walk_read     <= 1'b0;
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
                        if (emit_mark)
                            eng_state <= ENG_IDLE;
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (late_fetch)
            late_head_addr <= late_fetch_addr;
        if (even && eng_list_read && !eng_pair)
            bucket_flags <= list_rd_word[29:27];
        if (even && eng_list_read) begin
            eng_list_valid <= list_rd_valid;
            eng_list_head  <= list_rd_head;
            eng_list_tail  <= list_rd_tail;
            eng_list_extra <= list_rd_extra;
        end
        if (even && walk_read)
            walk_link <= link_rd;
    end

    // -----------------------------------------------------------------------
    // Free entries
    // -----------------------------------------------------------------------
    // Freed entries form a stack linked through the link RAM. The entry below
    // the top is kept in a register and refilled by a read in the even cycle
    // of a pop. A push in the next cycle makes that read stale, so the push
    // takes precedence.
    wire        push      = emit_hit || late_pop;
    wire [10:0] push_addr = late_pop ? late_head_addr : eng_addr;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held        <= 12'd0;
            fresh       <= 12'd0;
            refill_read <= 1'b0;
        end else begin
            if (even)
                refill_read <= do_store && fresh[11];
            if (do_store && !fresh[11])
                fresh <= fresh + 12'd1;
            // A store is in an even cycle and a push in an odd one.
            if (do_store || push)
                held <= held + {{11{push}}, 1'b1};
        end
    end

    always @(posedge clk) begin
        if (do_store && fresh[11])
            stack_top <= stack_next;
        if (push) begin
            stack_top  <= push_addr;
            stack_next <= stack_top;
        end else if (odd && refill_read) begin
            stack_next <= link_rd[10:0];
        end
    end

    // -----------------------------------------------------------------------
    // RAM ports
    // -----------------------------------------------------------------------
    // The data RAM is read only for a walk or a late hit, so its output holds
    // the hit until it is sent. A list tail's link word is never written, and
    // the tail's tot[1:0] comes from its list word.
    assign list_wr_data = {ins_list_valid ? ins_list_head : ins_addr, ins_addr, ins_extra};

    // The engine ends both lists of every bucket it sends, and every bucket
    // has closed and had its flags stored before it is sent, so the list RAM
    // needs no clearing.
    wire engine_write = step && eng_state == ENG_HEAD;

    always @(*) begin
        data_rd_en   = walk_next || head_hit || late_fetch;
        data_rd_addr = walk_next ? walk_link[10:0] : head_hit ? eng_list_head : late_fetch_addr;

        link_wr_en   = (ins_write && ins_list_valid) || push;
        link_wr_addr = even ? ins_list_tail : push_addr;
        link_wr_data = even ? {ins_list_extra, ins_addr} : {2'b00, stack_top};
        link_rd_addr = even ? stack_next : walk_next ? walk_link[10:0] : eng_list_head;

        list_wr_en   = ins_write;
        list_wr_addr = ins_write ? ins_list : {flag_bucket, 1'b0};
        flag_wr_en   = flag_store;
        flag_wr_data = flag_value;
        list_rd_addr = even ? {hold_bank[sel], sel_slot, sel} :
                       {eng_half, rel_seq[6:0], (eng_state == ENG_IDLE) ? 1'b0 : 1'b1};
    end

    // -----------------------------------------------------------------------
    // Lists held
    // -----------------------------------------------------------------------
    // A bit per list word in eight LUT RAM blocks of 16 x 4, addressed by the
    // bucket's low four bits, so that the clear writes all eight at once. The
    // block of every list read is read with it and kept, by the insert for
    // its list write and by the engine for the clears at its list heads, and
    // each keeps the other's writes to that block meanwhile. No write then
    // depends on a read in its own cycle.
    wire [6:0]  ins_block  = {ins_list[8:6], ins_list[4:1]};
    wire [6:0]  eng_block  = {eng_half, rel_seq[6:5], rel_seq[3:0]};
    wire [3:0]  ins_mask   = 4'd1 << {ins_list[5], ins_list[0]};
    wire [3:0]  eng_mask   = 4'd1 << {rel_seq[4], eng_pair};
    wire        same_block = ins_block == eng_block;
    wire [3:0]  held_addr  = !running ? clear_count[3:0] : even ? ins_list[4:1] : rel_seq[3:0];
    wire [2:0]  held_write = even ? ins_list[8:6] : {eng_half, rel_seq[6:5]};
    wire [31:0] held_read;
    wire [3:0]  held_found = held_read[4*list_rd_addr[8:6] +: 4];
    reg  [3:0]  ins_nibble;
    reg  [3:0]  eng_nibble;
    wire [3:0]  ins_update = ins_nibble | ins_mask;
    wire [3:0]  eng_update = eng_nibble & ~eng_mask;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_held
            reg [3:0] block [0:15];

            always @(posedge clk)
                if (!running || ((ins_write || engine_write) && held_write == b))
                    block[held_addr] <= !running ? 4'd0 : even ? ins_update : eng_update;

            assign held_read[4*b +: 4] = block[list_rd_addr[4:1]];
        end
    endgenerate

    always @(posedge clk) begin
        if (ins_first)
            ins_nibble <= held_found;
        else if (engine_write && same_block)
            ins_nibble <= ins_nibble & ~eng_mask;

        if (odd && list_rd_en)
            eng_nibble <= held_found & ~(engine_write ? eng_mask : 4'd0);
        else if (engine_write)
            eng_nibble <= eng_update;
        else if (ins_write && same_block)
            eng_nibble <= eng_nibble | ins_mask;
    end

    assign ins_held  = ins_nibble[{ins_list[5], ins_list[0]}];
    assign list_held = eng_nibble[{rel_seq[4], eng_pair}];

    // -----------------------------------------------------------------------
    // Emission
    // -----------------------------------------------------------------------
    // The engine sends in odd cycles only, so one output register serves.
    // Its room for an odd cycle is decided in the even cycle before it. A
    // marker clears every field but its time, the next bucket's start.
    reg  [`ITEM_W-1:0]  emit_item;

    wire emit_any  = late_send || emit_hit || emit_mark;

    assign item_valid = emit_valid;
    assign item_data  = emit_item;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            emit_valid <= 1'b0;
            space      <= 1'b0;
            level      <= 12'd0;
        end else begin
            if (emit_any)
                emit_valid <= 1'b1;
            else if (item_ready)
                emit_valid <= 1'b0;
            if (even)
                space <= !emit_valid || item_ready;
            level <= held;
        end
    end

    always @(posedge clk) begin
        if (emit_any) begin
            emit_item[72]    <= emit_mark;
            emit_item[47:22] <= late_send ? late_head[27:2] : rel_step;
        end

        if (emit_mark) begin
            emit_item[71:48] <= 24'd0;
            emit_item[21:0]  <= 22'd0;
        end else if (emit_any) begin
            emit_item[71:64] <= late_send ? {3'b000, late_head_flags[2], 2'b10, late_head_flags[1:0]} :
                                            {3'b000, bucket_flags[2], 2'b00, bucket_flags[1:0]};
            emit_item[63:48] <= data_rd[35:20];
            emit_item[21:2]  <= data_rd[19:0];
            emit_item[1:0]   <= late_send ? late_head[1:0] : list_end ? eng_list_extra : walk_link[12:11];
        end
    end

endmodule
