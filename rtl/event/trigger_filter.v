// ===========================================================================
// trigger_filter.v
// Trigger windows, admission and solver dispatch
// ===========================================================================

`include "mfx_defs.vh"

module trigger_filter (
    input  wire                 clk,
    input  wire                 rst,

    input  wire                 mode,
    input  wire [31:0]          window_pre,
    input  wire [31:0]          window_width,
    input  wire [31:0]          trigger_retain,

    input  wire                 clu_valid,
    input  wire [2:0]           clu_chip,
    input  wire [`CLU_W-1:0]    clu_data,
    output wire                 clu_ready,

    input  wire                 trigger_valid,
    input  wire [35:0]          trigger_time,
    input  wire                 t0,
    input  wire [47:31]         tick_time,
    input  wire [8*36-1:0]      marker_time,

    input  wire                 busy,
    input  wire                 reference_flag,
    input  wire [7:0]           link_loss,
    input  wire [7:0]           data_loss,
    input  wire [15:0]          buffer_level,

    output wire                 job_a_valid,
    output wire [`JOB_W-1:0]    job_a_data,
    input  wire                 job_a_ready,
    output wire                 job_b_valid,
    output wire [`JOB_W-1:0]    job_b_data,
    input  wire                 job_b_ready,

    input  wire                 rec_a_valid,
    input  wire [`REC_W-1:0]    rec_a_data,
    output wire                 rec_a_ready,
    input  wire                 rec_b_valid,
    input  wire [`REC_W-1:0]    rec_b_data,
    output wire                 rec_b_ready,

    output reg                  rec_valid,
    output reg  [`REC_W-1:0]    rec_data,
    input  wire                 rec_ready,
    output wire                 evt_valid,
    output wire [`REC_W-1:0]    evt_data,
    input  wire                 evt_ready,

    output wire                 cluster_count,
    output wire                 late_count,
    output wire [7:0]           drop_count,
    output wire                 trigger_count,
    output wire                 trigger_lost_count
);

    // -----------------------------------------------------------------------
    // Window constants
    // -----------------------------------------------------------------------
    reg [35:0] width_less_one;
    reg [35:0] retain_span;

    always @(posedge clk) begin
        width_less_one <= {4'd0, window_width} - 36'd1;
        retain_span    <= {4'd0, window_width} + {trigger_retain, 4'd0};
    end

    // -----------------------------------------------------------------------
    // Trigger table pointers
    // -----------------------------------------------------------------------
    // Slots are 256 and pointers count modulo 512. A retired slot passes a
    // waiting and then a draining region before it is written again, so that
    // no search or copy still in flight reads a slot that was reused. Every
    // cluster in flight carries the epoch it was launched in, and the
    // draining region is released once the older epoch has no cluster left.
    reg  [8:0]  head;
    reg  [8:0]  tail;
    reg  [8:0]  drain_ptr;
    reg  [8:0]  reuse_ptr;
    reg  [31:0] number_next;
    reg         era;
    reg  [8:0]  era_start;
    reg         epoch;
    reg  [9:0]  epoch_count [0:1];

    wire [8:0]  held        = head - tail;
    wire [8:0]  claimed     = head - reuse_ptr;
    wire        slot_free   = claimed < 9'd256;
    wire [10:0] number_tail = number_next[10:0] - {2'd0, held};

    // -----------------------------------------------------------------------
    // Trigger intake
    // -----------------------------------------------------------------------
    reg         intake_valid;
    reg  [35:0] intake_time;
    reg  [35:0] intake_start;
    reg  [7:0]  intake_flags;
    reg  [15:0] intake_high;

    always @(posedge clk or posedge rst) begin
        if (rst)
            intake_valid <= 1'b0;
        else
            intake_valid <= trigger_valid && mode;
    end

    always @(posedge clk) begin
        intake_time  <= trigger_time;
        intake_start <= trigger_time - {4'd0, window_pre};
        intake_flags <= {busy, 2'b00, |data_loss, 2'b00, reference_flag, |link_loss};
        intake_high  <= tick_time[47:32] - {15'd0, trigger_time[35] && !tick_time[31]};
    end

    wire        event_full;
    wire        event_empty;
    wire [91:0] event_entry;
    wire [31:0] number_taken = t0 ? 32'd0 : number_next;
    wire        take         = intake_valid && slot_free && !event_full;

    mfx_fifo #(.WIDTH(92), .DEPTH_LOG2(4)) u_events (
        .clk     (clk),
        .rst     (rst),
        .wr_en   (take),
        .wr_data ({intake_flags, number_taken, intake_time, intake_high}),
        .full    (event_full),
        .rd_en   (evt_ready),
        .rd_data (event_entry),
        .empty   (event_empty),
        // verilator lint_off PINCONNECTEMPTY
        .level   ()
        // verilator lint_on PINCONNECTEMPTY
    );

    assign evt_valid = !event_empty;
    assign evt_data  = {1'b1, 3'b000, event_entry[91:84], event_entry[83:52],
                        event_entry[51:16], event_entry[15:0], 64'd0};

    assign trigger_count      = trigger_valid;
    assign trigger_lost_count = intake_valid && !take;

    // -----------------------------------------------------------------------
    // Retirement
    // -----------------------------------------------------------------------
    reg         retire_read;
    reg         tail_known;
    reg  [35:0] tail_start;
    reg         limit_known;
    reg  [35:0] limit_plus_one;
    reg         retire_ready;
    wire [35:0] scan_start;
    wire        scan_read;
    wire        retire      = retire_ready && !t0 && (held != 9'd0);
    wire        tail_move   = retire || t0;
    wire        retire_load = !scan_read && !tail_known && !retire_read
                              && !tail_move && (held != 9'd0);

    reg  [7:0]  passed;
    integer     builder;

    always @(*) begin
        for (builder = 0; builder < 8; builder = builder + 1)
            passed[builder] = $signed(marker_time[builder*36 +: 36] - limit_plus_one) >= 36'sd0;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            retire_read  <= 1'b0;
            tail_known   <= 1'b0;
            limit_known  <= 1'b0;
            retire_ready <= 1'b0;
        end else if (tail_move) begin
            retire_read  <= 1'b0;
            tail_known   <= 1'b0;
            limit_known  <= 1'b0;
            retire_ready <= 1'b0;
        end else begin
            retire_read  <= retire_load;
            if (retire_read)
                tail_known <= 1'b1;
            limit_known  <= tail_known;
            retire_ready <= limit_known && (&passed);
        end
    end

    always @(posedge clk) begin
        if (retire_read)
            tail_start <= scan_start;
        limit_plus_one <= tail_start + retain_span + 36'd1;
    end

    // -----------------------------------------------------------------------
    // Table state
    // -----------------------------------------------------------------------
    wire launch;
    wire drop;
    wire finish;
    wire found_epoch;
    reg  item_epoch;

    wire old_idle = epoch_count[!epoch] == 10'd0;
    wire flip     = drain_ptr == reuse_ptr && drain_ptr != tail && old_idle;
    wire drained  = drain_ptr != reuse_ptr && old_idle;

    integer side;
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            head        <= 9'd0;
            tail        <= 9'd0;
            drain_ptr   <= 9'd0;
            reuse_ptr   <= 9'd0;
            number_next <= 32'd0;
            era         <= 1'b0;
            era_start   <= 9'd0;
            epoch       <= 1'b0;
            epoch_count[0] <= 10'd0;
            epoch_count[1] <= 10'd0;
        end else begin
            if (take)
                head <= head + 9'd1;
            if (take)
                number_next <= number_taken + 32'd1;
            else if (t0)
                number_next <= 32'd0;

            if (t0) begin
                tail      <= head;
                era       <= !era;
                era_start <= head;
            end else if (retire) begin
                tail <= tail + 9'd1;
            end

            if (flip) begin
                epoch     <= !epoch;
                drain_ptr <= tail;
            end
            if (drained)
                reuse_ptr <= drain_ptr;

            for (side = 0; side < 2; side = side + 1)
                epoch_count[side] <= epoch_count[side]
                    + {9'd0, launch && epoch == side[0]}
                    - {9'd0, drop && found_epoch == side[0]}
                    - {9'd0, finish && item_epoch == side[0]};
        end
    end

    // -----------------------------------------------------------------------
    // Launch into the search
    // -----------------------------------------------------------------------
    // Queue slots are taken from a free list, so a dropped cluster gives its
    // slot back at once and the queue holds only clusters still to be sent.
    reg  [9:0]  fresh;
    reg  [9:0]  free_count;
    reg         queue_room;
    reg         buffer_room;
    reg  [11:0] in_flight;
    wire        free_valid;
    wire [8:0]  free_slot;
    wire        free_push;
    wire [8:0]  free_push_slot;

    assign clu_ready = !rst && (mode ? queue_room : 1'b1);

    wire accept = clu_valid && clu_ready;
    assign launch = accept && (mode || (queue_room && buffer_room));

    wire [8:0] launch_slot = free_valid ? free_slot : fresh[8:0];
    wire       free_pop    = launch && free_valid;

    assign cluster_count = accept;
    assign drop_count    = (accept && !launch) ? (8'd1 << clu_chip) : 8'd0;

    event_ram_fifo #(.WIDTH(9), .DEPTH_LOG2(9)) u_free (
        .clk      (clk),
        .rst      (rst),
        .wr_en    (free_push),
        .wr_data  (free_push_slot),
        // verilator lint_off PINCONNECTEMPTY
        .full     (),
        // verilator lint_on PINCONNECTEMPTY
        .rd_en    (free_pop),
        .rd_data  (free_slot),
        .rd_valid (free_valid)
    );

    wire                queue_read;
    wire [8:0]          queue_read_addr;
    wire [3+`CLU_W-1:0] queue_entry;

    mfx_sdp_ram #(.WIDTH(3+`CLU_W), .DEPTH_LOG2(9)) u_queue (
        .wr_clk  (clk),
        .wr_en   (launch),
        .wr_addr (launch_slot),
        .wr_data ({clu_chip, clu_data}),
        .rd_clk  (clk),
        .rd_en   (queue_read),
        .rd_addr (queue_read_addr),
        .rd_data (queue_entry)
    );

    wire        found_valid;
    wire [8:0]  found_lo;
    wire [8:0]  found_tail;
    wire [8:0]  found_end;
    wire [35:0] found_first;
    wire [21:0] found_tag;
    wire [35:0] found_start;

    trigger_search #(.TAG_W(22)) u_search (
        .clk        (clk),
        .rst        (rst),
        .wr_en      (take),
        .wr_slot    (head[7:0]),
        .wr_start   (intake_start),
        .key_offset (width_less_one),
        .in_valid   (launch),
        .in_key     (clu_data[`CLU_FIRST] - width_less_one),
        .in_tail    (tail),
        .in_end     ({1'b0, tail[7:0]} + held),
        .in_tag     ({era, epoch, launch_slot, number_tail}),
        .out_valid  (found_valid),
        .out_lo     (found_lo),
        .out_tail   (found_tail),
        .out_end    (found_end),
        .out_first  (found_first),
        .out_tag    (found_tag),
        .out_start  (found_start)
    );

    // -----------------------------------------------------------------------
    // Decision
    // -----------------------------------------------------------------------
    wire [8:0]  found_rel    = found_lo - {1'b0, found_tail[7:0]};
    wire        found_held   = found_lo != found_end;
    wire        found_begun  = $signed(found_first - found_start) >= 36'sd0;
    wire        found_oldest = found_rel == 9'd0 && found_end != {1'b0, found_tail[7:0]};

    reg         decided;
    reg         keep;
    reg         late;
    reg  [8:0]  decided_slot;
    reg         decided_epoch;
    reg         decided_era;
    reg  [8:0]  keep_lo;
    reg  [10:0] keep_event;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            decided <= 1'b0;
            keep    <= 1'b0;
            late    <= 1'b0;
        end else begin
            decided <= found_valid;
            keep    <= found_valid && (!mode || (found_held && found_begun));
            late    <= found_valid && mode && found_oldest && !found_begun;
        end
    end

    always @(posedge clk) begin
        decided_slot  <= found_tag[19:11];
        decided_epoch <= found_tag[20];
        decided_era   <= found_tag[21];
        keep_lo       <= found_tail + found_rel;
        keep_event    <= mode ? found_tag[10:0] + {2'd0, found_rel} : 11'd0;
    end

    assign found_epoch = decided_epoch;
    assign drop        = decided && !keep;
    assign late_count  = late;

    wire        kept_valid;
    wire [30:0] kept_entry;
    wire        kept_pop;

    event_ram_fifo #(.WIDTH(31), .DEPTH_LOG2(9)) u_kept (
        .clk      (clk),
        .rst      (rst),
        .wr_en    (keep),
        .wr_data  ({decided_era, decided_epoch, decided_slot, keep_lo, keep_event}),
        // verilator lint_off PINCONNECTEMPTY
        .full     (),
        // verilator lint_on PINCONNECTEMPTY
        .rd_en    (kept_pop),
        .rd_data  (kept_entry),
        .rd_valid (kept_valid)
    );

    // -----------------------------------------------------------------------
    // Dispatch to the solvers
    // -----------------------------------------------------------------------
    // Jobs alternate between the two solvers and records are collected in
    // the same alternation, so every record leaves in queue order.
    localparam D_IDLE  = 3'd0;
    localparam D_FETCH = 3'd1;
    localparam D_LOAD  = 3'd2;
    localparam D_OFFER = 3'd3;
    localparam D_READ  = 3'd4;
    localparam D_CHECK = 3'd5;
    localparam D_DONE  = 3'd6;

    reg  [2:0]  dispatch_state;
    reg         dispatch_turn;
    reg         item_era;
    reg  [8:0]  item_addr;
    reg  [8:0]  item_slot;
    reg  [10:0] item_event;
    reg  [35:0] item_first;
    reg  [35:0] copy_start;
    reg         slot_live;
    reg         extra_last;

    assign kept_pop        = dispatch_state == D_IDLE && kept_valid;
    assign queue_read      = dispatch_state == D_FETCH;
    assign queue_read_addr = item_addr;

    wire [`JOB_W-1:0] job = {queue_entry[3+`CLU_W-1:`CLU_W], item_event, queue_entry[`CLU_W-1:0]};

    assign job_a_data  = job;
    assign job_b_data  = job;
    assign job_a_valid = dispatch_state == D_OFFER && !dispatch_turn;
    assign job_b_valid = dispatch_state == D_OFFER && dispatch_turn;

    wire       offered   = (job_a_valid && job_a_ready) || (job_b_valid && job_b_ready);
    wire [8:0] next_slot = item_slot + 9'd1;

    assign scan_read = offered && mode;

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(8)) u_scan (
        .wr_clk  (clk),
        .wr_en   (take),
        .wr_addr (head[7:0]),
        .wr_data (intake_start),
        .rd_clk  (clk),
        .rd_en   (1'b1),
        .rd_addr (scan_read ? next_slot[7:0] : tail[7:0]),
        .rd_data (scan_start)
    );

    wire copy_more = slot_live && $signed(item_first - copy_start) >= 36'sd0;
    wire extra     = dispatch_state == D_CHECK && copy_more;

    // A finished cluster returns its slot in a cycle in which no dropped
    // cluster does, because the free list takes one slot a cycle.
    assign finish = dispatch_state == D_DONE && !drop;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            dispatch_state <= D_IDLE;
            dispatch_turn  <= 1'b0;
        end else begin
            if (offered)
                dispatch_turn <= !dispatch_turn;
            case (dispatch_state)
                D_IDLE:  if (kept_valid) dispatch_state <= D_FETCH;
                D_FETCH: dispatch_state <= D_LOAD;
                D_LOAD:  dispatch_state <= D_OFFER;
                D_OFFER: if (offered) dispatch_state <= mode ? D_READ : D_DONE;
                D_READ:  dispatch_state <= D_CHECK;
                D_CHECK: dispatch_state <= copy_more ? D_OFFER : D_DONE;
                default: if (!drop) dispatch_state <= D_IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (kept_pop) begin
            item_era   <= kept_entry[30];
            item_epoch <= kept_entry[29];
            item_addr  <= kept_entry[28:20];
            item_slot  <= kept_entry[19:11];
            item_event <= kept_entry[10:0];
        end else if (scan_read) begin
            item_slot  <= next_slot;
        end else if (extra) begin
            item_event <= item_event + 11'd1;
        end
        if (dispatch_state == D_LOAD)
            item_first <= queue_entry[`CLU_FIRST];
        copy_start <= scan_start;
        slot_live  <= item_slot != head && !(item_era != era && item_slot == era_start);
    end

    // -----------------------------------------------------------------------
    // Collection in dispatch order
    // -----------------------------------------------------------------------
    reg  collect_turn;
    wire collect_load = !rec_valid || rec_ready;

    assign rec_a_ready = !rst && collect_load && !collect_turn;
    assign rec_b_ready = !rst && collect_load && collect_turn;

    wire collected = (rec_a_valid && rec_a_ready) || (rec_b_valid && rec_b_ready);
    wire delivered = rec_valid && rec_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            collect_turn <= 1'b0;
            rec_valid    <= 1'b0;
        end else begin
            if (collected)
                collect_turn <= !collect_turn;
            if (collect_load)
                rec_valid <= collected;
        end
    end

    always @(posedge clk) begin
        if (collected)
            rec_data <= collect_turn ? rec_b_data : rec_a_data;
    end

    // -----------------------------------------------------------------------
    // Queue space and admission
    // -----------------------------------------------------------------------
    // A record takes at most 21 bytes of the output buffer with its share of
    // a datagram header. Three records more than those in flight are counted
    // for the one the builder holds, the one being admitted and the lag of
    // this register. A freed slot shows at the free list output two cycles
    // after it is written. Room is taken from the registers alone and keeps
    // one slot more in hand for the launch and push of the same cycle.
    assign free_push      = drop || finish;
    assign free_push_slot = drop ? decided_slot : item_addr;

    wire [16:0] buffer_need = {1'b0, in_flight, 4'd0} + {3'd0, in_flight, 2'd0}
                              + {5'd0, in_flight} + 17'd79;
    wire [16:0] buffer_free = 17'd32768 - {1'b0, buffer_level};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fresh       <= 10'd0;
            free_count  <= 10'd0;
            queue_room  <= 1'b0;
            buffer_room <= 1'b0;
            in_flight   <= 12'd0;
            extra_last  <= 1'b0;
        end else begin
            fresh       <= fresh + {9'd0, launch && !free_valid};
            free_count  <= free_count + {9'd0, free_push} - {9'd0, free_pop};
            queue_room  <= fresh < 10'd510 || free_count > 10'd4;
            buffer_room <= buffer_need <= buffer_free;
            extra_last  <= extra;
            in_flight   <= in_flight + {11'd0, launch} + {11'd0, extra_last}
                           - {11'd0, drop} - {11'd0, delivered};
        end
    end

endmodule
