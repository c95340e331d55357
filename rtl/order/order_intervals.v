// ===========================================================================
// order_intervals.v
// Link-loss, reference and data-loss flag intervals
// ===========================================================================

module order_intervals (
    input  wire        clk,
    input  wire        rst,

    // interval bounds for a request made now
    input  wire [35:0] now_start,
    input  wire [35:0] now_end,
    input  wire [25:0] lag,

    // requests, already aligned with now_start and now_end
    input  wire [1:0]  loss_open,
    input  wire [1:0]  loss_close,
    input  wire        data_loss,
    input  wire        ref_open,
    input  wire        ref_close,
    input  wire        overflow,
    input  wire [35:0] overflow_start,
    input  wire [35:0] overflow_end,

    // release progress
    input  wire        marker_sent,
    input  wire        rebase,

    // evaluation of one time against every slot's start and another
    // against every slot's end
    input  wire [35:0] eval_time,
    input  wire [35:0] eval_end,
    input  wire        expire,
    input  wire [11:0] expire_mask,

    output wire [11:0] covered,
    output wire [11:0] ended,
    output wire [11:0] born,
    output wire [11:0] alive,
    output reg  [11:0] birth
);

    // Slots 0-3 hold link-loss intervals, 4-7 reference intervals and 8-11
    // data-loss intervals.
    localparam KIND_LINK = 0;
    localparam KIND_REF  = 1;
    localparam KIND_DATA = 2;

    // -----------------------------------------------------------------------
    // Slot state
    // -----------------------------------------------------------------------
    reg        slot_valid   [0:11];
    reg        slot_open    [0:11];
    reg        slot_expired [0:11];
    reg [1:0]  slot_mask    [0:11];
    reg [35:0] slot_start   [0:11];
    reg [35:0] slot_end     [0:11];
    reg [7:0]  slot_wait    [0:11];
    reg [1:0]  newest       [0:2];

    // -----------------------------------------------------------------------
    // Evaluation
    // -----------------------------------------------------------------------
    genvar s;
    generate
        for (s = 0; s < 12; s = s + 1) begin : g_eval
            // Only the sign of a modular difference is used.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [35:0] after_start = eval_time - slot_start[s];
            wire [35:0] before_end  = slot_end[s] - eval_end;
            /* verilator lint_on UNUSEDSIGNAL */

            assign covered[s] = slot_valid[s] && !after_start[35] && (slot_open[s] || !before_end[35]);
            assign ended[s]  = before_end[35];
            assign born[s]   = slot_wait[s] == 8'd0;
            assign alive[s]  = slot_valid[s];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Data-loss requests
    // -----------------------------------------------------------------------
    // An overflow takes the slot logic first. A data-loss pulse that meets it
    // waits one cycle, and a pulse in that cycle stretches the waiting
    // request's end.
    reg        pend_valid;
    reg [35:0] pend_start;
    reg [35:0] pend_end;

    wire        data_request = overflow || pend_valid || data_loss;
    wire [35:0] data_start   = overflow   ? overflow_start :
                               pend_valid ? pend_start : now_start;
    wire [35:0] data_end     = overflow   ? overflow_end :
                               (pend_valid && !data_loss) ? pend_end : now_end;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            pend_valid <= 1'b0;
            pend_start <= 36'd0;
            pend_end   <= 36'd0;
        end else if (overflow && data_loss) begin
            if (!pend_valid)
                pend_start <= now_start;
            pend_end   <= now_end;
            pend_valid <= 1'b1;
        end else if (!overflow) begin
            pend_valid <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Open link-loss and reference intervals
    // -----------------------------------------------------------------------
    reg [3:0] link_open_onehot;
    reg [3:0] ref_open_onehot;
    reg [1:0] link_mask_now;
    reg       ref_mask_now;
    integer   j;

    always @(*) begin
        link_mask_now = 2'b00;
        ref_mask_now  = 1'b0;
        for (j = 0; j < 4; j = j + 1) begin
            link_open_onehot[j] = slot_valid[j] && slot_open[j];
            ref_open_onehot[j]  = slot_valid[4+j] && slot_open[4+j];
            if (link_open_onehot[j])
                link_mask_now = link_mask_now | slot_mask[j];
            if (ref_open_onehot[j])
                ref_mask_now = ref_mask_now | slot_mask[4+j][0];
        end
    end

    // Each pair has its own link-loss interval. A pair that opens while its
    // own interval is open changes nothing, and a close ends the pair's part
    // of the one open interval that holds it.
    wire       ref_any_open  = |ref_open_onehot;
    wire       ref_mask_new  = (ref_mask_now & ~ref_close) | ref_open;
    wire [1:0] link_opening  = loss_open & ~link_mask_now;

    wire link_request = link_opening != 2'b00;
    wire ref_request  = !ref_any_open && ref_open;

    // -----------------------------------------------------------------------
    // Free slot per kind
    // -----------------------------------------------------------------------
    // A slot is free when empty, or when closed and passed by a marker.
    reg [1:0] free_slot [0:2];
    reg [2:0] free_any;
    integer   k;
    integer   m;

    always @(*) begin
        for (k = 0; k < 3; k = k + 1) begin
            free_slot[k] = 2'd0;
            free_any[k]  = 1'b0;
            for (m = 3; m >= 0; m = m - 1) begin
                if (!slot_valid[4*k+m] || (!slot_open[4*k+m] && slot_expired[4*k+m])) begin
                    free_slot[k] = m[1:0];
                    free_any[k]  = 1'b1;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Birth wait
    // -----------------------------------------------------------------------
    // A new interval reaches only buckets that are not yet due, so it waits
    // for the release to pass every bucket already due. Past 128 buckets no
    // earlier bucket holds a hit, so the count saturates there. The lag
    // already counts a marker whose marker_sent pulse is still pending, and
    // a slot born in that cycle is not decremented with the others.
    wire [7:0] wait_new = (rebase || lag[25]) ? 8'd0 :
                          (lag[24:7] != 0) ? 8'd128 : {1'b0, lag[6:0]};

    // Slot numbers
    wire [3:0] link_free   = {2'b00, free_slot[KIND_LINK]};
    wire [3:0] ref_free    = {2'b01, free_slot[KIND_REF]};
    wire [3:0] data_free   = {2'b10, free_slot[KIND_DATA]};
    wire [3:0] link_newest = {2'b00, newest[KIND_LINK]};
    wire [3:0] ref_newest  = {2'b01, newest[KIND_REF]};
    wire [3:0] data_newest = {2'b10, newest[KIND_DATA]};

    // Later of two times, modulo 2^36
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] data_end_diff = data_end - slot_end[data_newest];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [35:0] data_end_late = data_end_diff[35] ? slot_end[data_newest] : data_end;

    // -----------------------------------------------------------------------
    // Slot update
    // -----------------------------------------------------------------------
    integer n;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (n = 0; n < 12; n = n + 1) begin
                slot_valid[n]   <= 1'b0;
                slot_open[n]    <= 1'b0;
                slot_expired[n] <= 1'b0;
                slot_mask[n]    <= 2'b00;
                slot_start[n]   <= 36'd0;
                slot_end[n]     <= 36'd0;
                slot_wait[n]    <= 8'd0;
            end
            newest[0] <= 2'd0;
            newest[1] <= 2'd0;
            newest[2] <= 2'd0;
            birth     <= 12'd0;
        end else begin
            birth <= 12'd0;

            // release progress
            for (n = 0; n < 12; n = n + 1) begin
                if (rebase)
                    slot_wait[n] <= 8'd0;
                else if (marker_sent && slot_wait[n] != 8'd0)
                    slot_wait[n] <= slot_wait[n] - 8'd1;
                if (expire && expire_mask[n] && !slot_open[n])
                    slot_expired[n] <= 1'b1;
            end

            // link loss
            for (n = 0; n < 4; n = n + 1) begin
                if (link_open_onehot[n] && (slot_mask[n] & loss_close) != 2'b00) begin
                    slot_mask[n] <= slot_mask[n] & ~loss_close;
                    if ((slot_mask[n] & ~loss_close) == 2'b00) begin
                        slot_open[n] <= 1'b0;
                        slot_end[n]  <= now_end;
                    end
                end
            end
            if (link_request) begin
                if (free_any[KIND_LINK]) begin
                    slot_valid[link_free]   <= 1'b1;
                    slot_open[link_free]    <= 1'b1;
                    slot_expired[link_free] <= 1'b0;
                    slot_mask[link_free]    <= link_opening;
                    slot_start[link_free]   <= now_start;
                    slot_wait[link_free]    <= wait_new;
                    newest[KIND_LINK]       <= free_slot[KIND_LINK];
                    birth[link_free]        <= 1'b1;
                end else begin
                    slot_open[link_newest]    <= 1'b1;
                    slot_expired[link_newest] <= 1'b0;
                    slot_mask[link_newest]    <= (link_open_onehot[newest[KIND_LINK]] ?
                                                  slot_mask[link_newest] & ~loss_close : 2'b00) |
                                                 link_opening;
                end
            end

            // reference
            if (ref_any_open) begin
                for (n = 0; n < 4; n = n + 1) begin
                    if (ref_open_onehot[n]) begin
                        slot_mask[4+n] <= {1'b0, ref_mask_new};
                        if (!ref_mask_new) begin
                            slot_open[4+n] <= 1'b0;
                            slot_end[4+n]  <= now_end;
                        end
                    end
                end
            end else if (ref_request) begin
                if (free_any[KIND_REF]) begin
                    slot_valid[ref_free]   <= 1'b1;
                    slot_open[ref_free]    <= 1'b1;
                    slot_expired[ref_free] <= 1'b0;
                    slot_mask[ref_free]    <= 2'b01;
                    slot_start[ref_free]   <= now_start;
                    slot_wait[ref_free]    <= wait_new;
                    newest[KIND_REF]                      <= free_slot[KIND_REF];
                    birth[ref_free]        <= 1'b1;
                end else begin
                    slot_open[ref_newest]    <= 1'b1;
                    slot_expired[ref_newest] <= 1'b0;
                    slot_mask[ref_newest]    <= 2'b01;
                end
            end

            // data loss
            if (data_request) begin
                if (free_any[KIND_DATA]) begin
                    slot_valid[data_free]   <= 1'b1;
                    slot_open[data_free]    <= 1'b0;
                    slot_expired[data_free] <= 1'b0;
                    slot_mask[data_free]    <= 2'b00;
                    slot_start[data_free]   <= data_start;
                    slot_end[data_free]     <= data_end;
                    slot_wait[data_free]    <= wait_new;
                    newest[KIND_DATA]                      <= free_slot[KIND_DATA];
                    birth[data_free]        <= 1'b1;
                end else begin
                    slot_end[data_newest]     <= data_end_late;
                    slot_expired[data_newest] <= 1'b0;
                end
            end
        end
    end

endmodule
