// ===========================================================================
// order_intervals.v
// Link-loss, reference and data-loss flag intervals
// ===========================================================================

module order_intervals (
    input  wire        clk,
    input  wire        rst,

    // requests, with their bounds as bucket numbers modulo 2^13
    input  wire [12:0] request_start,
    input  wire [12:0] request_end,
    input  wire [1:0]  loss_open,
    input  wire [1:0]  loss_close,
    input  wire        ref_open,
    input  wire        ref_close,
    input  wire        data_request,

    // bucket evaluation, or a late hit's bucket against its own slots
    input  wire        evaluate,
    input  wire        counting,
    input  wire        rebase,
    input  wire        flush_begin,
    input  wire        flush_closing,
    input  wire        flush_closed,
    input  wire [12:0] closing_next,
    input  wire [12:0] query,
    input  wire [14:0] mask,
    output wire [14:0] counted,
    output wire [14:0] live,
    output wire [14:0] birth
);

    // Slots 0-4 hold link-loss intervals, 5-9 reference intervals and 10-14
    // data-loss intervals, at most four of a kind live. An evaluation of
    // bucket k counts every live slot whose start is not after k and retires
    // every closed slot that ends in k. A live slot always ends in or after
    // the bucket evaluated next, so the start alone decides whether it covers
    // that bucket or any earlier one.
    //
    // Bounds are kept modulo 2^13. A query lies at most 1,025 buckets before
    // the next evaluation, a start at most 1,090 before and 2 after it, and
    // an end at most 1,090 after it. A start that falls 2,048 buckets behind
    // an evaluation is marked as passed, since it then precedes every bucket
    // that can still be queried, and its value is not used again.
    //
    // A jump of time retires the closed slots and lets the open ones cover
    // every bucket of the new time. When the jump starts a flush, the slots
    // live then are also kept aside for the old buckets not yet closed, which
    // are evaluated in order before any bucket of the new time. Until that
    // ends, a slot open at the jump covers a query of the new time without
    // being marked passed, and a retired slot stays aside until its end is
    // passed. No request takes a slot kept aside.

    // -----------------------------------------------------------------------
    // Slot state
    // -----------------------------------------------------------------------
    reg [14:0] valid;
    reg [14:0] open;
    reg [14:0] passed;
    reg [14:0] aside;
    reg [14:0] jump_open;
    reg [12:0] slot_start [0:14];
    reg [12:0] slot_end   [0:14];
    reg [1:0]  pairs      [0:4];
    // Newest slot of each kind, one bit per slot, kept out of state machine
    // extraction, which fails on slot numbers in the synthesis tool
    (* fsm_encoding = "none" *) reg [4:0] newest_link;
    (* fsm_encoding = "none" *) reg [4:0] newest_ref;
    (* fsm_encoding = "none" *) reg [4:0] newest_data;
    reg [12:0] newest_data_end;

    // -----------------------------------------------------------------------
    // Comparison
    // -----------------------------------------------------------------------
    // Whether a closed slot ends in the bucket to be closed next is found a
    // cycle ahead, against the closing point of the next cycle. A slot
    // written in this cycle ends later than that.
    wire [14:0] covered, ends_next, aged;
    reg  [14:0] ended;
    reg  [14:0] touched;

    // Three slots share one carry chain, their differences side by side with
    // one bit between them. That bit takes the borrow of the difference
    // below it, so each difference stays exact. It is low only in the first
    // cycle after reset, when no result is used.
    reg apart;

    always @(posedge clk or posedge rst) begin
        if (rst)
            apart <= 1'b0;
        else
            apart <= 1'b1;
    end

    genvar s;
    generate
        for (s = 0; s < 15; s = s + 3) begin : g_slot
            // Only the upper bits of each modular difference are used.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [41:0] after_start = {query, apart, query, apart, query, apart} -
                                      {slot_start[s+2], 1'b0, slot_start[s+1], 1'b0, slot_start[s], 1'b0};
            wire [41:0] after_end   = {closing_next, apart, closing_next, apart, closing_next, apart} -
                                      {slot_end[s+2], 1'b0, slot_end[s+1], 1'b0, slot_end[s], 1'b0};
            /* verilator lint_on UNUSEDSIGNAL */

            assign covered[s+2:s]   = passed[s+2:s] | (jump_open[s+2:s] & {3{!counting}}) |
                                      ~{after_start[41], after_start[27], after_start[13]};
            assign ends_next[s+2:s] = ~open[s+2:s] & ~{after_end[41], after_end[27], after_end[13]};
            assign aged[s+2:s]      = {after_start[41:40] == 2'b01, after_start[27:26] == 2'b01,
                                       after_start[13:12] == 2'b01};
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst)
            ended <= 15'd0;
        else
            ended <= ends_next & ~touched;
    end

    // Live slots, or those kept aside while old buckets are closed, are
    // counted in any cycle that may close a bucket, and the given mask
    // otherwise. The flags of a kind are the OR of its counted slots, taken
    // after a register.
    assign counted = (counting ? (flush_closing ? aside : valid) : mask) & covered;
    assign live    = valid;

    // Slots that stay live past this cycle
    wire        evaluate_new = evaluate && !flush_closing;
    wire [14:0] retire = (evaluate_new ? valid & ended : 15'd0) | (rebase ? valid & ~open : 15'd0);
    wire [14:0] kept   = valid & ~retire;

    // -----------------------------------------------------------------------
    // Free slot per kind
    // -----------------------------------------------------------------------
    // A request takes the lowest slot of its kind that is neither live nor
    // kept aside, unless four stay live, and extends the newest one
    // otherwise. At most four are live, so the fifth slot leaves one free
    // for the new time even when four are kept aside at a jump. A slot that
    // retires in this cycle is not taken in it, which keeps the choice off
    // the end comparisons, and another is then free. An extended slot is
    // live and not kept aside, because all five are held during the
    // close-out only once a slot has been taken since the jump.
    wire [14:0] held = valid | aside;

    function [4:0] lowest_free;
        input [4:0] used;
        begin
            casez (used)
                5'b????0: lowest_free = 5'b00001;
                5'b???01: lowest_free = 5'b00010;
                5'b??011: lowest_free = 5'b00100;
                5'b?0111: lowest_free = 5'b01000;
                5'b01111: lowest_free = 5'b10000;
                default:  lowest_free = 5'b00000;
            endcase
        end
    endfunction

    function four_live;
        input [4:0] used;
        begin
            four_live = &(used | 5'b00001) || &(used | 5'b00010) || &(used | 5'b00100) ||
                        &(used | 5'b01000) || &(used | 5'b10000);
        end
    endfunction

    wire [4:0] link_slot = lowest_free(held[4:0]);
    wire [4:0] ref_slot  = lowest_free(held[9:5]);
    wire [4:0] data_slot = lowest_free(held[14:10]);

    // four live and none retiring
    wire link_full = four_live(valid[4:0])   && retire[4:0] == 5'b00000;
    wire ref_full  = four_live(valid[9:5])   && retire[9:5] == 5'b00000;
    wire data_full = four_live(valid[14:10]) && retire[14:10] == 5'b00000;

    wire [4:0] link_free = link_full ? 5'b00000 : link_slot;
    wire [4:0] ref_free  = ref_full  ? 5'b00000 : ref_slot;
    wire [4:0] data_free = data_full ? 5'b00000 : data_slot;

    // -----------------------------------------------------------------------
    // Requests
    // -----------------------------------------------------------------------
    // A pair that opens while an open interval holds it changes nothing,
    // and a close ends the pair's part of the one open interval that holds
    // it. Both pairs opening together share one interval.
    reg [1:0] link_held;
    integer   j;

    always @(*) begin
        link_held = 2'b00;
        for (j = 0; j < 5; j = j + 1)
            if (valid[j] && open[j])
                link_held = link_held | pairs[j];
    end

    wire [1:0] link_opening = loss_open & ~link_held;
    wire       ref_held     = |(valid[9:5] & open[9:5]);
    wire       ref_opening  = ref_open && !ref_held;

    // A fifth data-loss interval writes its end only when it lies after the
    // newest one's, modulo 2^13, so every end write takes the request's end.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] data_end_diff = request_end - newest_data_end;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        data_end_later = !data_end_diff[12];

    // Slots taken and slots extended. The bounds go into the free slot
    // whether it is taken or not, so that their write enables wait for no
    // count. A slot neither live nor kept aside is read only by a late hit
    // that saw it live, and every written slot is given out as a birth, which
    // drops it from such a hit's note.
    wire [4:0]  link_write = link_opening != 2'b00 ? link_slot : 5'b00000;
    wire [4:0]  ref_write  = ref_opening ? ref_slot : 5'b00000;
    wire [4:0]  data_write = data_request ? data_slot : 5'b00000;
    wire [4:0]  link_birth = link_opening != 2'b00 ? link_free : 5'b00000;
    wire [4:0]  ref_birth  = ref_opening ? ref_free : 5'b00000;
    wire [4:0]  data_birth = data_request ? data_free : 5'b00000;
    wire [4:0]  link_merge = link_opening != 2'b00 && link_free == 5'b00000 ? newest_link : 5'b00000;
    wire [4:0]  ref_merge  = ref_opening && ref_free == 5'b00000 ? newest_ref : 5'b00000;
    wire [4:0]  data_merge = data_request && data_free == 5'b00000 ? newest_data : 5'b00000;

    assign birth = {data_write, ref_write, link_write};

    // -----------------------------------------------------------------------
    // Slot update
    // -----------------------------------------------------------------------
    integer n;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid           <= 15'd0;
            open            <= 15'd0;
            passed          <= 15'd0;
            aside           <= 15'd0;
            jump_open       <= 15'd0;
            newest_link     <= 5'd1;
            newest_ref      <= 5'd1;
            newest_data     <= 5'd1;
            newest_data_end <= 13'd0;
            for (n = 0; n < 15; n = n + 1) begin
                slot_start[n] <= 13'd0;
                slot_end[n]   <= 13'd0;
            end
            for (n = 0; n < 5; n = n + 1)
                pairs[n] <= 2'b00;
        end else begin
            // evaluation
            valid  <= kept;
            passed <= passed | (evaluate_new ? valid & aged : 15'd0) |
                      (rebase && !flush_begin ? open : 15'd0) | (flush_closed ? jump_open : 15'd0);

            // slots kept for the old buckets after a jump
            if (flush_begin) begin
                aside     <= valid;
                jump_open <= valid & open;
            end else if (flush_closed) begin
                aside     <= 15'd0;
                jump_open <= 15'd0;
            end else if (evaluate && flush_closing) begin
                aside     <= aside & ~(ended & ~jump_open);
            end

            // link loss
            for (n = 0; n < 5; n = n + 1) begin
                if (valid[n] && open[n] && (pairs[n] & loss_close) != 2'b00) begin
                    pairs[n] <= pairs[n] & ~loss_close;
                    if ((pairs[n] & ~loss_close) == 2'b00) begin
                        open[n]     <= 1'b0;
                        slot_end[n] <= request_end;
                    end
                end
                if (link_write[n]) begin
                    pairs[n]      <= link_opening;
                    slot_start[n] <= request_start;
                end
                if (link_birth[n]) begin
                    valid[n]  <= 1'b1;
                    open[n]   <= 1'b1;
                    passed[n] <= 1'b0;
                end
                if (link_merge[n]) begin
                    open[n]  <= 1'b1;
                    pairs[n] <= (pairs[n] & ~loss_close) | link_opening;
                end
            end
            if (link_birth != 5'b00000)
                newest_link <= link_birth;

            // reference
            for (n = 5; n < 10; n = n + 1) begin
                if (valid[n] && open[n] && ref_close) begin
                    open[n]     <= 1'b0;
                    slot_end[n] <= request_end;
                end
                if (ref_write[n-5])
                    slot_start[n] <= request_start;
                if (ref_birth[n-5]) begin
                    valid[n]  <= 1'b1;
                    open[n]   <= 1'b1;
                    passed[n] <= 1'b0;
                end
                if (ref_merge[n-5])
                    open[n] <= 1'b1;
            end
            if (ref_birth != 5'b00000)
                newest_ref <= ref_birth;

            // data loss
            for (n = 10; n < 15; n = n + 1) begin
                if (data_write[n-10])
                    slot_start[n] <= request_start;
                if (data_write[n-10] || (data_merge[n-10] && data_end_later))
                    slot_end[n] <= request_end;
                if (data_birth[n-10]) begin
                    valid[n]  <= 1'b1;
                    passed[n] <= 1'b0;
                end
            end
            if (data_birth != 5'b00000)
                newest_data <= data_birth;
            if (data_birth != 5'b00000 || (data_merge != 5'b00000 && data_end_later))
                newest_data_end <= request_end;
        end
    end

    // Every slot whose end or openness changes in this cycle
    integer t;

    always @(*) begin
        touched = {data_write | data_merge, ref_write | ref_merge, link_write | link_merge};
        for (t = 0; t < 5; t = t + 1)
            if (valid[t] && open[t] && (pairs[t] & loss_close) != 2'b00)
                touched[t] = 1'b1;
        if (ref_close)
            touched[9:5] = touched[9:5] | open[9:5];
    end

endmodule
