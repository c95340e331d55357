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
    input  wire [11:0] mask,
    output wire [11:0] counted,
    output wire [11:0] live,
    output reg  [11:0] birth
);

    // Slots 0-3 hold link-loss intervals, 4-7 reference intervals and 8-11
    // data-loss intervals. An evaluation of bucket k counts every live slot
    // whose start is not after k and retires every closed slot that ends in
    // k. A live slot always ends in or after the bucket evaluated next, so
    // the start alone decides whether it covers that bucket or any earlier
    // one.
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
    // passed or a new interval takes it.

    // -----------------------------------------------------------------------
    // Slot state
    // -----------------------------------------------------------------------
    reg [11:0] valid;
    reg [11:0] open;
    reg [11:0] passed;
    reg [11:0] aside;
    reg [11:0] jump_open;
    reg [12:0] slot_start [0:11];
    reg [12:0] slot_end   [0:11];
    reg [1:0]  pairs      [0:3];
    // Slot numbers, kept out of state machine extraction, which fails on
    // them in the synthesis tool
    (* fsm_encoding = "none" *) reg [1:0] newest_link;
    (* fsm_encoding = "none" *) reg [1:0] newest_ref;
    (* fsm_encoding = "none" *) reg [1:0] newest_data;
    reg [12:0] newest_data_end;

    // -----------------------------------------------------------------------
    // Comparison
    // -----------------------------------------------------------------------
    // Whether a closed slot ends in the bucket to be closed next is found a
    // cycle ahead, against the closing point of the next cycle. A slot
    // written in this cycle ends later than that.
    wire [11:0] covered, ends_next, aged;
    reg  [11:0] ended;
    reg  [11:0] touched;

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
        for (s = 0; s < 12; s = s + 3) begin : g_slot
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
            ended <= 12'd0;
        else
            ended <= ends_next & ~touched;
    end

    // Live slots, or those kept aside while old buckets are closed, are
    // counted in any cycle that may close a bucket, and the given mask
    // otherwise. The flags of a kind are the OR of its counted slots, taken
    // after a register.
    assign counted = (counting ? (flush_closing ? aside : valid) : mask) & covered;
    assign live    = valid;

    // Slots that stay live past this cycle, which requests in the same
    // cycle may not take
    wire        evaluate_new = evaluate && !flush_closing;
    wire [11:0] retire = (evaluate_new ? valid & ended : 12'd0) | (rebase ? valid & ~open : 12'd0);
    wire [11:0] kept   = valid & ~retire;

    // -----------------------------------------------------------------------
    // Free slot per kind
    // -----------------------------------------------------------------------
    function [2:0] first_free;
        input [3:0] used;
        begin
            casez (used)
                4'b???0: first_free = 3'b100;
                4'b??01: first_free = 3'b101;
                4'b?011: first_free = 3'b110;
                4'b0111: first_free = 3'b111;
                default: first_free = 3'b000;
            endcase
        end
    endfunction

    // A slot kept aside is taken only when no other is free.
    function [2:0] pick_free;
        input [3:0] used;
        input [3:0] spared;
        reg   [2:0] spare;
        begin
            spare     = first_free(used | spared);
            pick_free = spare[2] ? spare : first_free(used);
        end
    endfunction

    wire [2:0] link_free = pick_free(kept[3:0], aside[3:0]);
    wire [2:0] ref_free  = pick_free(kept[7:4], aside[7:4]);
    wire [2:0] data_free = pick_free(kept[11:8], aside[11:8]);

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
        for (j = 0; j < 4; j = j + 1)
            if (valid[j] && open[j])
                link_held = link_held | pairs[j];
    end

    wire [1:0] link_opening = loss_open & ~link_held;
    wire       ref_held     = |(valid[7:4] & open[7:4]);
    wire       ref_opening  = ref_open && !ref_held;

    // A fifth data-loss interval writes its end only when it lies after the
    // newest one's, modulo 2^13, so every end write takes the request's end.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] data_end_diff = request_end - newest_data_end;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        data_end_later = !data_end_diff[12];

    // -----------------------------------------------------------------------
    // Slot update
    // -----------------------------------------------------------------------
    integer n;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid           <= 12'd0;
            open            <= 12'd0;
            passed          <= 12'd0;
            aside           <= 12'd0;
            jump_open       <= 12'd0;
            newest_link     <= 2'd0;
            newest_ref      <= 2'd0;
            newest_data     <= 2'd0;
            newest_data_end <= 13'd0;
            for (n = 0; n < 12; n = n + 1) begin
                slot_start[n] <= 13'd0;
                slot_end[n]   <= 13'd0;
            end
            for (n = 0; n < 4; n = n + 1)
                pairs[n] <= 2'b00;
        end else begin
            // evaluation
            valid  <= kept;
            passed <= passed | (evaluate_new ? valid & aged : 12'd0) |
                      (rebase && !flush_begin ? open : 12'd0) | (flush_closed ? jump_open : 12'd0);

            // slots kept for the old buckets after a jump
            if (flush_begin) begin
                aside     <= valid & ~birth;
                jump_open <= valid & open;
            end else if (flush_closed) begin
                aside     <= 12'd0;
                jump_open <= 12'd0;
            end else if (evaluate && flush_closing) begin
                aside     <= aside & ~(ended & ~jump_open) & ~birth;
            end else begin
                aside     <= aside & ~birth;
            end

            // link loss
            for (n = 0; n < 4; n = n + 1) begin
                if (valid[n] && open[n] && (pairs[n] & loss_close) != 2'b00) begin
                    pairs[n] <= pairs[n] & ~loss_close;
                    if ((pairs[n] & ~loss_close) == 2'b00) begin
                        open[n]     <= 1'b0;
                        slot_end[n] <= request_end;
                    end
                end
            end
            if (link_opening != 2'b00) begin
                if (link_free[2]) begin
                    valid[{2'b00, link_free[1:0]}]      <= 1'b1;
                    open[{2'b00, link_free[1:0]}]       <= 1'b1;
                    passed[{2'b00, link_free[1:0]}]     <= 1'b0;
                    pairs[link_free[1:0]]               <= link_opening;
                    slot_start[{2'b00, link_free[1:0]}] <= request_start;
                    newest_link                <= link_free[1:0];
                end else begin
                    open[{2'b00, newest_link}] <= 1'b1;
                    pairs[newest_link] <= (pairs[newest_link] & ~loss_close) | link_opening;
                end
            end

            // reference
            for (n = 4; n < 8; n = n + 1) begin
                if (valid[n] && open[n] && ref_close) begin
                    open[n]     <= 1'b0;
                    slot_end[n] <= request_end;
                end
            end
            if (ref_opening) begin
                if (ref_free[2]) begin
                    valid[{2'b01, ref_free[1:0]}]      <= 1'b1;
                    open[{2'b01, ref_free[1:0]}]       <= 1'b1;
                    passed[{2'b01, ref_free[1:0]}]     <= 1'b0;
                    slot_start[{2'b01, ref_free[1:0]}] <= request_start;
                    newest_ref                         <= ref_free[1:0];
                end else begin
                    open[{2'b01, newest_ref}] <= 1'b1;
                end
            end

            // data loss
            if (data_request) begin
                if (data_free[2]) begin
                    valid[{2'b10, data_free[1:0]}]      <= 1'b1;
                    passed[{2'b10, data_free[1:0]}]     <= 1'b0;
                    slot_start[{2'b10, data_free[1:0]}] <= request_start;
                    slot_end[{2'b10, data_free[1:0]}]   <= request_end;
                    newest_data                         <= data_free[1:0];
                    newest_data_end                     <= request_end;
                end else if (data_end_later) begin
                    slot_end[{2'b10, newest_data}] <= request_end;
                    newest_data_end                <= request_end;
                end
            end
        end
    end

    // Slots taken this cycle, so that a late hit waiting with an older mask
    // drops them, and every slot whose end or openness changes
    integer t;

    always @(*) begin
        birth = 12'd0;
        if (link_opening != 2'b00 && link_free[2])
            birth[{2'b00, link_free[1:0]}] = 1'b1;
        if (ref_opening && ref_free[2])
            birth[{2'b01, ref_free[1:0]}] = 1'b1;
        if (data_request && data_free[2])
            birth[{2'b10, data_free[1:0]}] = 1'b1;

        touched = birth;
        for (t = 0; t < 4; t = t + 1)
            if (valid[t] && open[t] && (pairs[t] & loss_close) != 2'b00)
                touched[t] = 1'b1;
        if (ref_close)
            touched[7:4] = touched[7:4] | open[7:4];
        if (link_opening != 2'b00 && !link_free[2])
            touched[{2'b00, newest_link}] = 1'b1;
        if (ref_opening && !ref_free[2])
            touched[{2'b01, newest_ref}] = 1'b1;
        if (data_request && !data_free[2])
            touched[{2'b10, newest_data}] = 1'b1;
    end

endmodule
