// ===========================================================================
// trigger_filter.v
// Trigger windows, admission and solver dispatch
// ===========================================================================

`include "mfx_defs.vh"

module trigger_filter #(
    parameter CHIPS = 8
) (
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
    input  wire                 next_valid,
    input  wire [35:0]          next_first,

    input  wire                 trigger_valid,
    input  wire [35:0]          trigger_time,
    input  wire                 t0,
    input  wire [47:6]          tick_time,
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
    input  wire                 delivered,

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
    // Retirement span
    // -----------------------------------------------------------------------
    reg [35:0] retire_offset;

    always @(posedge clk)
        retire_offset <= {4'd0, window_width} + {trigger_retain, 4'd1};

    // -----------------------------------------------------------------------
    // Trigger intake
    // -----------------------------------------------------------------------
    reg         intake_valid;
    reg  [35:0] intake_time;
    reg  [35:0] intake_start;
    reg  [3:0]  intake_flags;
    reg  [15:0] intake_high;
    reg         restart;

    // Only the top bit of the table's count is needed, for a full table.
    // verilator lint_off UNUSEDSIGNAL
    wire [8:0]  held;
    // verilator lint_on UNUSEDSIGNAL
    wire        table_empty;
    wire        event_full;
    wire        take = intake_valid && !held[8] && !event_full;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            intake_valid <= 1'b0;
            restart      <= 1'b0;
        end else begin
            intake_valid <= trigger_valid && mode;
            if (take)
                restart <= 1'b0;
            else if (t0)
                restart <= 1'b1;
        end
    end

    always @(posedge clk) begin
        intake_time  <= trigger_time;
        intake_start <= trigger_time - {4'd0, window_pre};
        intake_flags <= {busy, |data_loss, reference_flag, |link_loss};
        intake_high  <= tick_time[47:32] - {15'd0, trigger_time[35] && !tick_time[31]};
    end

    assign trigger_count      = trigger_valid;
    assign trigger_lost_count = intake_valid && !take;

    // -----------------------------------------------------------------------
    // Event records
    // -----------------------------------------------------------------------
    // The trigger time is kept in block RAM and the flags, the T0 mark and
    // the high time bits in LUT RAM, both at the same positions. Both reads
    // are registered and follow the read position, and the time passes a
    // fabric register as well, because the block RAM output is slow. So an
    // entry is offered from the third cycle after it is written or after
    // the one before it left, and it stays put until it leaves.
    //
    // Event numbers are counted where the records leave. An entry marks the
    // first trigger after T0, and the count is cleared while such an entry
    // is at the head. The builder writes the number no earlier than the
    // second cycle an event is offered, after the clear has taken effect.
    reg  [4:0]  event_write;
    reg  [4:0]  event_read;
    reg  [1:0]  event_settled;
    reg  [31:0] number_out;
    wire [35:0] event_read_time;
    reg  [35:0] event_time;
    wire [20:0] event_entry;

    wire [4:0] event_count = event_write - event_read;
    wire       event_pop   = evt_valid && evt_ready;

    assign event_full = event_count[4];

    mfx_sdp_ram #(.WIDTH(36), .DEPTH_LOG2(9)) u_event_times (
        .wr_clk  (clk),
        .wr_en   (take),
        .wr_addr ({5'd0, event_write[3:0]}),
        .wr_data (intake_time),
        .rd_clk  (clk),
        .rd_en   (1'b1),
        .rd_addr ({5'd0, event_read[3:0]}),
        .rd_data (event_read_time)
    );

    mfx_sdp_ram #(.WIDTH(21), .DEPTH_LOG2(4)) u_event_fields (
        .wr_clk  (clk),
        .wr_en   (take),
        .wr_addr (event_write[3:0]),
        .wr_data ({intake_flags, t0 || restart, intake_high}),
        .rd_clk  (clk),
        .rd_en   (1'b1),
        .rd_addr (event_read[3:0]),
        .rd_data (event_entry)
    );

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            event_write   <= 5'd0;
            event_read    <= 5'd0;
            event_settled <= 2'b00;
        end else begin
            if (take)
                event_write <= event_write + 5'd1;
            if (event_pop)
                event_read <= event_read + 5'd1;
            if (event_pop || (take && event_count == 5'd0))
                event_settled <= 2'b00;
            else
                event_settled <= {event_settled[0], 1'b1};
        end
    end

    always @(posedge clk)
        event_time <= event_read_time;

    wire [7:0] event_flags = {event_entry[20], 2'b00, event_entry[19], 2'b00, event_entry[18:17]};

    assign evt_valid = event_count != 5'd0 && event_settled[1];
    assign evt_data  = {1'b1, 3'b000, event_flags, number_out, event_time, event_entry[15:0], 64'd0};

    always @(posedge clk or posedge rst) begin
        if (rst)
            number_out <= 32'd0;
        else if (event_pop)
            number_out <= number_out + 32'd1;
        else if (evt_valid && event_entry[16])
            number_out <= 32'd0;
    end

    // -----------------------------------------------------------------------
    // Retirement
    // -----------------------------------------------------------------------
    // The builders are checked one a cycle against the limit of the tail
    // trigger, and a builder that has passed it stays passed until the tail
    // moves. Only a marker that is not ahead of the current time counts,
    // because the flush after a jump of time sends the old time's markers,
    // which can lie ahead of the new limits. Markers lie on bucket
    // boundaries, so the bucket bits of the time suffice. The builders
    // missing from a smaller image count as passed.
    localparam [8:0] PRESENT = (9'd1 << CHIPS) - 9'd1;
    localparam [7:0] ABSENT  = ~PRESENT[7:0];

    wire        limit_known;
    wire [35:0] limit;
    reg  [3:0]  scan_pair;
    reg         scan_odd;
    reg  [7:0]  scanned;
    reg  [35:0] sampled;
    reg  [25:0] now_bucket;
    reg  [7:0]  passed;
    reg  [4:0]  settle;
    wire [35:0] marker_pick;

    event_select #(.WIDTH(36)) u_marker (
        .data   (marker_time),
        .pair   (scan_pair),
        .odd    (scan_odd),
        .picked (marker_pick)
    );

    wire beyond = $signed(sampled - limit) >= 36'sd0;
    wire retire = limit_known && &(passed | ABSENT) && !t0;

    wire due     = $signed(now_bucket - sampled[35:10]) >= 26'sd0;
    wire holding = settle != 5'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            scan_pair <= 4'b0001;
            scan_odd  <= 1'b0;
            scanned   <= 8'd0;
            passed    <= 8'd0;
        end else begin
            scan_odd <= !scan_odd;
            if (scan_odd)
                scan_pair <= {scan_pair[2:0], scan_pair[3]};
            scanned  <= {scan_pair[3] & scan_odd, scan_pair[3] & !scan_odd,
                         scan_pair[2] & scan_odd, scan_pair[2] & !scan_odd,
                         scan_pair[1] & scan_odd, scan_pair[1] & !scan_odd,
                         scan_pair[0] & scan_odd, scan_pair[0] & !scan_odd};
            if (retire || t0 || !limit_known || holding)
                passed <= 8'd0;
            else if (beyond && due)
                passed <= passed | scanned;
        end
    end

    always @(posedge clk) begin
        sampled    <= marker_pick;
        now_bucket <= tick_time[31:6];
    end

    // T0 reaches the filter up to 9 cycles before the time copy follows it,
    // and a trigger of the new time can be taken in between. Retirement
    // waits 31 cycles after T0 or a reset, so no marker is judged against
    // the time before the jump.
    always @(posedge clk or posedge rst) begin
        if (rst)
            settle <= 5'd31;
        else if (t0)
            settle <= 5'd31;
        else if (holding)
            settle <= settle - 5'd1;
    end

    // -----------------------------------------------------------------------
    // Window search
    // -----------------------------------------------------------------------
    wire        found;
    wire [10:0] first_number;
    wire        in_window;
    wire [7:0]  extra;
    wire        before_tail;
    wire        accept;

    trigger_search u_search (
        .clk           (clk),
        .rst           (rst),
        .take          (take),
        .take_start    (intake_start),
        .retire        (retire),
        .clear         (t0),
        .held          (held),
        .empty         (table_empty),
        .end_offset    ({4'd0, window_width}),
        .retire_offset (retire_offset),
        .limit_known   (limit_known),
        .limit         (limit),
        .next_first    (next_first),
        .next_valid    (next_valid),
        .held_first    (clu_data[`CLU_FIRST]),
        .held_valid    (clu_valid),
        .decide        (clu_valid && mode),
        .accept        (accept),
        .found         (found),
        .first_number  (first_number),
        .in_window     (in_window),
        .extra         (extra),
        .before_tail   (before_tail)
    );

    // -----------------------------------------------------------------------
    // Decision
    // -----------------------------------------------------------------------
    reg queue_room;
    reg buffer_room;

    // In triggered mode a full solver queue stalls every cluster, so the
    // window test stays off the path to the merge.
    assign accept    = clu_valid && (mode ? found && queue_room : 1'b1);
    assign clu_ready = !rst && accept;

    wire admit = mode ? in_window : queue_room && buffer_room;
    wire write = accept && admit;

    assign cluster_count = accept;
    assign drop_count    = (accept && !mode && !admit) ? (8'd1 << clu_chip) : 8'd0;
    assign late_count    = accept && mode && !table_empty && before_tail;

    // -----------------------------------------------------------------------
    // Solver queue
    // -----------------------------------------------------------------------
    localparam ENTRY_W = 3 + 11 + 8 + `CLU_W;

    wire               queue_valid;
    wire [ENTRY_W-1:0] queue_entry;
    wire               queue_pop;
    wire [9:0]         queue_stored;

    event_ram_fifo #(.WIDTH(ENTRY_W), .DEPTH_LOG2(9)) u_queue (
        .clk       (clk),
        .rst       (rst),
        .wr_en     (clu_valid),
        .wr_commit (write),
        .wr_data   ({clu_chip, first_number, extra, clu_data}),
        .stored    (queue_stored),
        .rd_en     (queue_pop),
        .rd_data   (queue_entry),
        .rd_valid  (queue_valid)
    );

    // -----------------------------------------------------------------------
    // Dispatch to the solvers
    // -----------------------------------------------------------------------
    // Jobs alternate between the two solvers, and the event builder takes
    // the records back in the same alternation, so they leave in queue
    // order. A cluster in several windows is offered once per window.
    // The copy count is loaded into a register with the entry, because the
    // block RAM output is too late for the pop and fetch that depend on it.
    reg        offering;
    reg        turn;
    reg [10:0] item_event;
    reg [7:0]  item_left;
    reg        first_copy;

    // The entry is copied out of the block RAM in every cycle. It changes
    // only on a fetch, which comes with a pop or while nothing is offered,
    // and an offer starts a cycle after the entry is valid, so the copy
    // always holds the entry on offer.
    reg  [2:0]        entry_chip;
    reg  [`CLU_W-1:0] entry_cluster;

    always @(posedge clk) begin
        entry_chip    <= queue_entry[ENTRY_W-1 -: 3];
        entry_cluster <= queue_entry[`CLU_W-1:0];
    end

    wire [`JOB_W-1:0] job = {entry_chip, item_event, entry_cluster};

`ifndef SYNTHESIS
    // Copy of the entry on offer, from the first reset of clk on
    reg copy_checked;

    initial copy_checked = 1'b0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            copy_checked <= 1'b1;
        end else if (copy_checked && offering && {entry_chip, entry_cluster} !=
                                {queue_entry[ENTRY_W-1 -: 3], queue_entry[`CLU_W-1:0]}) begin
            $display("ERROR %0t: trigger_filter offers a stale copy of the queue entry", $realtime);
            $fatal(1);
        end
    end
`endif

    assign job_a_data  = job;
    assign job_b_data  = job;
    assign job_a_valid = offering && !turn;
    assign job_b_valid = offering && turn;

    wire offered   = (job_a_valid && job_a_ready) || (job_b_valid && job_b_ready);
    wire last_copy = item_left == 8'd0;

    assign queue_pop = offered && last_copy;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            offering   <= 1'b0;
            turn       <= 1'b0;
            first_copy <= 1'b1;
        end else begin
            if (offered)
                turn <= !turn;
            if (!offering)
                first_copy <= 1'b1;
            else if (offered)
                first_copy <= 1'b0;
            if (queue_valid && !offering)
                offering <= 1'b1;
            else if (queue_pop)
                offering <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!offering) begin
            item_event <= mode ? queue_entry[`CLU_W+8 +: 11] : 11'd0;
            item_left  <= mode ? queue_entry[`CLU_W +: 8] : 8'd0;
        end else if (offered) begin
            item_event <= item_event + 11'd1;
            item_left  <= item_left - 8'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Queue room and output buffer space
    // -----------------------------------------------------------------------
    // Every cluster admitted and not yet packed, and every further copy,
    // books 21 bytes of the output buffer. The booking is kept in bytes, so
    // the space check is one sum and one compare: a cluster is admitted
    // while booked + 79 + level <= 32,768. The flags are registered. The
    // room flag keeps two entries in hand for the writes made while it
    // settles, so the queue never holds more than 512 clusters, the one at
    // its output included.
    reg  [16:0] booked;

    wire [1:0]  gained = {1'b0, write} + {1'b0, offered && !first_copy};
    reg  [16:0] booking;

    always @(*) begin
        case ({gained, delivered})
            3'b010:  booking = 17'd21;
            3'b100:  booking = 17'd42;
            3'b001:  booking = -17'd21;
            3'b101:  booking = 17'd21;
            default: booking = 17'd0;
        endcase
    end

    wire [16:0] booked_level = booked + {1'b0, buffer_level};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            booked      <= 17'd0;
            queue_room  <= 1'b0;
            buffer_room <= 1'b0;
        end else begin
            booked      <= booked + booking;
            queue_room  <= queue_stored < 10'd510;
            buffer_room <= booked_level <= 17'd32689;
        end
    end

endmodule
